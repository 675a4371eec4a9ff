# Top hand-off views
source flow/lib/top_common.tcl

set view $::env(VIEW)
set handoff $::env(HANDOFF)
puts "handoff: reading $build/final.odb for the $view view"
read_db $build/final.odb

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "handoff: wrote $handoff/$design.lef"
  exit
}

# Read the corner's cells and partition view alone, since several corners in one session give every view the slow clock-to-output
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $view].lib
read_liberty $handoff/${partition}_$view.lib

# Read the functional constraints, leaving out the clock ports' driving cells, which the chip's own tree replaces
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
set sdc flow/$design/func.sdc
tee -variable sdc_log [list read_sdc $sdc]
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $sdc_log]
if {$warnings > 0} {
  error "handoff: $sdc gave $warnings warnings"
}

# Annotate the corner's extraction
read_spef $handoff/${design}_$view.spef
puts "handoff: read $handoff/${design}_$view.spef"

# Write the timing model without the clock source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
puts "handoff: wrote $handoff/${design}_$view.lib"
