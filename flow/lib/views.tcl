# Hand-off views
source flow/lib/common.tcl

# Read one stage's database, with one corner or none per session
set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
puts "views: reading $build/$stage.odb for the $view view"
read_db $build/$stage.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "views: wrote $build/$design.lef"
  exit
}

# Read the corner's cells and macros alone, since several corners in one session give every view the slow clock-to-output
set timing_corners [list $view]
read_timing_views

# Read the mode's constraints, leaving out the clock port's driving cell, which the top's own tree replaces
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# Annotate the stage's parasitics, scaled to the view's corner where the stage wrote them
set spef $build/${stage}_$view.spef
if {![file exists $spef]} {
  set spef $build/$stage.spef
}
if {[file exists $spef]} {
  read_spef $spef
  puts "views: read $spef"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  puts "views: no extracted parasitics at $stage, placement estimates used"
}

# Write the timing model without the clock source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
puts "views: wrote $build/${design}_$view.lib"
