# Stomp-ISPP plane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size of one plane: twice the 14,000-instance estimate, as a ceiling
cells = 28000

[limits]
# 2% at 1.25 times the peak load is 1.6% at the peak load; the partition takes 0.6 of it
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
modes = ["func", "capture", "mbist"]
period_ns = 7.5

# Throughput, from the bench's FIGURE line
[[goal]]
figure = "bench_verify_cycles"
max = 266

# Outline at RTL freeze: 1,768.80 x 669.06 um, the partition at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1183500
