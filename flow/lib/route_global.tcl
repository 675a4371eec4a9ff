# Global routing stage
source flow/lib/common.tcl

set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage cts
set_parasitic_estimates global_routing
set_dont_use $dont_use

# Route globally with the kit's layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, then list the clock nets that congestion pushed far from their pins
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
set detours 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / 1000.0}]
  set length 0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set length [expr {$length + max([$guide_box dx], [$guide_box dy]) / 1000.0}]
  }
  if {$length == 0} {
    incr unrouted
  } elseif {$span > 50.0 && $length > $clock_detour_limit * $span} {
    puts [format "route_global: clock net %s has %.0f um of guides over a %.0f um pin box" [$net getName] $length $span]
    incr detours
  }
}
puts "route_global: $detours clock nets with guides over $clock_detour_limit times their pin box, $unrouted without guides"
estimate_parasitics -global_routing
report_timing_summary route_global_before_repair

# Repair slews, loads, setup and hold on routed parasitics, twice, since the first reroute moves some nets
# The nets that func holds constant are released for repair_design, since other modes switch them
for {set round 0} {$round < 2} {incr round} {
  unset_case_analysis [get_ports $held_ports]
  unset_case_analysis [get_pins $held_pins]
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  read_constraints
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  global_route -start_incremental
  fence_port_cells
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}

# Protect gates from long wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
global_connect

save_stage route_global
estimate_parasitics -global_routing
report_hold_buffers
report_clock_arrivals route_global
report_timing_summary route_global
