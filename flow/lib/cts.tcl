# Clock tree stage
source flow/lib/common.tcl

set timing_corners {slow fast}
load_stage place
set_parasitic_estimates
set_dont_use $dont_use

# Build the tree, leaves of eight sinks at most for the kit's fanout limit
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
puts "clock: [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]] buffers after the tree"

# Reference port budgets to the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals clock_built

# Repair setup, then hold at both corners, with slews kept well inside the limit for the clock gates' early enables
unset_case_analysis [get_ports $held_ports]
unset_case_analysis [get_pins $held_pins]
repair_design -slew_margin $post_tree_slew_margin
read_constraints
repair_timing -setup -setup_margin $post_tree_setup_margin -repair_tns 100
# Allow at the page-buffer input registers for the clock's detour under the inhibit macros, which only routing shows
foreach name [port_register_names pb_* INPUT] {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $port_band_hold_margin}] [get_pins -quiet "$name/CLK"]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
fence_port_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_hold_buffers

save_stage cts
report_clock_arrivals cts
report_timing_summary cts
