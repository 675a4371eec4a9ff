include = "signoff/stomp_ispp.limits.toml"
design = "designs/stomp_ispp.json"

# hclk is clk divided by two outside the block, with its rising edges on clk edges
related_clocks = [["clk", "hclk"]]

# The flat top holds four partitions and sixteen macros, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/stomp_ispp/synth.v"
odb = "build/stomp_ispp/final.odb"
gds = "build/stomp_ispp/final.gds"

# Supply taps, six a rail on TopMetal2 at the north edge, each fed a micron inside the edge
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal2", 614.7, 841.94], ["TopMetal2", 1819.1, 841.94], ["TopMetal2", 3023.5, 841.94], ["TopMetal2", 4227.9, 841.94], ["TopMetal2", 5432.3, 841.94], ["TopMetal2", 6636.7, 841.94]]
sources.VSS = [["TopMetal2", 589.7, 841.94], ["TopMetal2", 1794.1, 841.94], ["TopMetal2", 2998.5, 841.94], ["TopMetal2", 4202.9, 841.94], ["TopMetal2", 5407.3, 841.94], ["TopMetal2", 6611.7, 841.94]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ispp_plane"
lef = "build/ispp_plane/ispp_plane.lef"
gds = "build/ispp_plane/final.gds"
lib = { slow = "build/ispp_plane/ispp_plane_slow.lib", typical = "build/ispp_plane/ispp_plane_typ.lib", fast = "build/ispp_plane/ispp_plane_fast.lib" }

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["flow/stomp_ispp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/stomp_ispp/shift.sdc", "flow/stomp_ispp/shift_exceptions.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/stomp_ispp/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/stomp_ispp/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/stomp_ispp/tap.sdc"]

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the clk reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "sampled by three clk flip-flops, whose last stage is the clk domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["pump_ready"]
reason = "the pumps' ready is asynchronous and is sampled by two clk flip-flops in the arbiter"

# Scan, which the flow adds after synthesis
[[inserted]]
hold = { scan_en = 0, "u_plane0/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains by placement, and each chain leaves through a retiming flop beside its scan_out port, so equivalence compares function with the scan enable low; plane 0's scan inputs then come from the top segments' end lockup latches instead of the scan_in ports, and with scan_en low they reach only the partition's scan mux inputs, which its own run proves unused"

# TAP crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_start_ctrl.tap_acknowledge", "u_tap.mbist_request", "u_tap.status_request", "u_tap.status_acknowledge"]
reason = "the MBIST start request and its acknowledge, and the status word's request and acknowledge, each cross through two flip-flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_snapshot"]
to = ["u_tap.status_word"]
reason = "the TAP copies the clk status snapshot only once its synchronized acknowledge equals its request, and clk changes the snapshot only on the edge that changes that acknowledge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and is released with tms at 1, when Test-Logic-Reset holds every TAP register, so no register can capture its release mid-change"

# Scan lockup latches, which the flow adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top scan segment ends in a negative-level lockup latch ahead of plane 0's chain, and one sits at every change between clk, hclk and tck, so the next flop sees the launching flop's value held through the high phase"

# AHB-Lite inputs and read bits that no register uses
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the interface specification leaves hburst and hprot unused, the slave tells a transfer from idle by htrans[1] alone, and no writable field reaches above bit 14"

[[allow]]
what = "constant_output"
names = ["hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[26]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register uses these bits and the ID value 0x49535050 has them at 0, so they read 0 as unused bits must"
