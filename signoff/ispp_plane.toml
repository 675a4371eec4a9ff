include = "signoff/ispp_plane.limits.toml"
design = "designs/ispp_plane.json"

[files]
synth = "build/ispp_plane/synth.v"
odb = "build/ispp_plane/final.odb"
gds = "build/ispp_plane/final.gds"

# The partition carries the whole south-going drop, so it is fed only where the top's grid lands, at the
# north end of each TopMetal1 strap (scripts/supply_sources.tcl writes these lines from the routed database).
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal1", 33.15, 668.06], ["TopMetal1", 70.95, 668.06], ["TopMetal1", 108.75, 668.06], ["TopMetal1", 146.55, 668.06], ["TopMetal1", 184.35, 668.06], ["TopMetal1", 222.15, 668.06], ["TopMetal1", 259.95, 668.06], ["TopMetal1", 297.75, 668.06], ["TopMetal1", 335.55, 668.06], ["TopMetal1", 373.35, 668.06], ["TopMetal1", 411.15, 668.06], ["TopMetal1", 448.95, 668.06], ["TopMetal1", 486.75, 668.06], ["TopMetal1", 524.55, 668.06], ["TopMetal1", 562.35, 668.06], ["TopMetal1", 600.15, 668.06], ["TopMetal1", 637.95, 668.06], ["TopMetal1", 675.75, 668.06], ["TopMetal1", 713.55, 668.06], ["TopMetal1", 751.35, 668.06], ["TopMetal1", 789.15, 668.06], ["TopMetal1", 826.95, 668.06], ["TopMetal1", 864.75, 668.06], ["TopMetal1", 902.55, 668.06], ["TopMetal1", 940.35, 668.06], ["TopMetal1", 978.15, 668.06], ["TopMetal1", 1015.95, 668.06], ["TopMetal1", 1053.75, 668.06], ["TopMetal1", 1091.55, 668.06], ["TopMetal1", 1129.35, 668.06], ["TopMetal1", 1167.15, 668.06], ["TopMetal1", 1204.95, 668.06], ["TopMetal1", 1242.75, 668.06], ["TopMetal1", 1280.55, 668.06], ["TopMetal1", 1318.35, 668.06], ["TopMetal1", 1356.15, 668.06], ["TopMetal1", 1393.95, 668.06], ["TopMetal1", 1431.75, 668.06], ["TopMetal1", 1469.55, 668.06], ["TopMetal1", 1507.35, 668.06], ["TopMetal1", 1545.15, 668.06], ["TopMetal1", 1582.95, 668.06], ["TopMetal1", 1620.75, 668.06], ["TopMetal1", 1658.55, 668.06], ["TopMetal1", 1696.35, 668.06], ["TopMetal1", 1734.15, 668.06]]
sources.VSS = [["TopMetal1", 14.25, 668.06], ["TopMetal1", 52.05, 668.06], ["TopMetal1", 89.85, 668.06], ["TopMetal1", 127.65, 668.06], ["TopMetal1", 165.45, 668.06], ["TopMetal1", 203.25, 668.06], ["TopMetal1", 241.05, 668.06], ["TopMetal1", 278.85, 668.06], ["TopMetal1", 316.65, 668.06], ["TopMetal1", 354.45, 668.06], ["TopMetal1", 392.25, 668.06], ["TopMetal1", 430.05, 668.06], ["TopMetal1", 467.85, 668.06], ["TopMetal1", 505.65, 668.06], ["TopMetal1", 543.45, 668.06], ["TopMetal1", 581.25, 668.06], ["TopMetal1", 619.05, 668.06], ["TopMetal1", 656.85, 668.06], ["TopMetal1", 694.65, 668.06], ["TopMetal1", 732.45, 668.06], ["TopMetal1", 770.25, 668.06], ["TopMetal1", 808.05, 668.06], ["TopMetal1", 845.85, 668.06], ["TopMetal1", 883.65, 668.06], ["TopMetal1", 921.45, 668.06], ["TopMetal1", 959.25, 668.06], ["TopMetal1", 997.05, 668.06], ["TopMetal1", 1034.85, 668.06], ["TopMetal1", 1072.65, 668.06], ["TopMetal1", 1110.45, 668.06], ["TopMetal1", 1148.25, 668.06], ["TopMetal1", 1186.05, 668.06], ["TopMetal1", 1223.85, 668.06], ["TopMetal1", 1261.65, 668.06], ["TopMetal1", 1299.45, 668.06], ["TopMetal1", 1337.25, 668.06], ["TopMetal1", 1375.05, 668.06], ["TopMetal1", 1412.85, 668.06], ["TopMetal1", 1450.65, 668.06], ["TopMetal1", 1488.45, 668.06], ["TopMetal1", 1526.25, 668.06], ["TopMetal1", 1564.05, 668.06], ["TopMetal1", 1601.85, 668.06], ["TopMetal1", 1639.65, 668.06], ["TopMetal1", 1677.45, 668.06], ["TopMetal1", 1715.25, 668.06], ["TopMetal1", 1753.05, 668.06]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["flow/ispp_plane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ispp_plane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/ispp_plane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/ispp_plane/mbist.sdc"]

# Page buffer ports: the top's budgets, less 0.4 ns for the top's port buffer and wire
[[timing.port]]
name = "pb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

# North-edge ports, flop to flop with the top: 3.0 ns inside the plane, 4.5 ns in the top
[[timing.port]]
name = ["cfg_*", "op_*", "pump_*", "bist_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Synchronized reset from the top: 4.5 ns inside the plane for its reset tree
[[timing.port]]
name = "rst_n"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.0]

# Scan and test ports in every mode, and every port in shift: 40% of the clock
[[timing.port]]
name = ["scan_in", "scan_out", "test_mode", "scan_en"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a negative-level lockup latch at scan_out, which gives the next segment half a cycle of hold across the partition edge"

# Scan, which the flow adds after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains by placement, so equivalence compares function with the scan enable low"
