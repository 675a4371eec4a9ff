# Stomp-ISPP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top logic: twice the 13,000-instance estimate, as a ceiling
cells = 26000

[limits]
# 2% at 1.25 times the peak load is 1.6% at the peak load; the top takes 1.0 of it
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# Crossings from tck and asynchronous inputs are bounded by one clk period
max_delay_ns = 7.5

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 7.5

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 15.0

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 50.0

# Page buffer interface of the four planes
[[timing.port]]
name = "pb*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

# Pumps at the die corner
[[timing.port]]
name = "pump_*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 4.1]

# AHB-Lite on hclk, with its reset, which the fabric releases on an hclk edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# TAP on tck
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in every mode, and every port in shift: 40% of the clock, as the TAP at 20 MHz
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["clk", "hclk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_verify_cycles"
max = 266

[[goal]]
figure = "bench_loop_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 2999

# Outline at RTL freeze: 7,226.40 x 842.94 um, four partitions with 30.24 um channels and the top strip
[[goal]]
figure = "die_area_um2"
max = 6091500
