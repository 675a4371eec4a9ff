# Flat timing session, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set planes {u_plane0 u_plane1 u_plane2 u_plane3}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
sta::set_thread_count $::env(THREADS)

# Read cells and macros at the corner
# LIBRARY=signoff reads the Liberty files that the signoff command times with: the flow platform's copies
# of the kit's views (standard cells of revision 0.1.3), and the kit's own where the platform has none.
# LIBRARY=kit reads the kit's libs.ref files (standard cells of revision 0.1.4, with wider pin
# capacitance ranges), which the flow's own stages use.
set corner_files {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_files $corner] cell_corner macro_corner
set library $::env(LIBRARY)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
proc view_file {library platform kit_file} {
  set platform_file $platform/[file tail $kit_file]
  if {$library eq "signoff" && [file exists $platform_file]} {
    return $platform_file
  } elseif {$library ni {signoff kit}} {
    error "flat_timing: unknown library set $library"
  }
  return $kit_file
}
set views [list [view_file $library $platform $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend views [view_file $library $platform $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib]
}
foreach view $views {
  read_liberty $view
  puts "flat_timing: library $view"
}

# Link the top with the partition's own netlist inside every copy
read_verilog $::env(PLANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design stomp_ispp
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  puts "flat_timing: top parasitics from $::env(TOP_SPEF)"
} else {
  puts "flat_timing: note: no top parasitics, its wires are ideal"
}
if {$::env(PLANE_SPEF) ne ""} {
  foreach plane $planes {
    read_spef -path $plane $::env(PLANE_SPEF)
  }
  puts "flat_timing: plane parasitics from $::env(PLANE_SPEF) in each copy"
} else {
  puts "flat_timing: note: no plane parasitics, its wires are ideal"
}

# Count the loaded drivers left without parasitics
# Unused inputs and the unread port A outputs of the two-port macros drive no net, so they are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr loaded
      if {$loaded <= 5} {
        puts "flat_timing: no parasitics on [get_full_name $net], driven by $name"
      }
    }
  }
}
puts "flat_timing: unannotated $loaded partial $partial of $unannotated"

# Read the top's constraints for the mode with the built tree, the files that its sign-off reads, in order
set ::clock_tree_built 1
foreach sdc_file $::env(TOP_SDC_FILES) {
  read_sdc $sdc_file
  puts "flat_timing: read $sdc_file"
}
set_propagated_clock [all_clocks]

# Apply the partition's own case analysis of this mode inside every copy
set plane_sdc flow/ispp_plane/$mode.sdc
if {[file exists $plane_sdc]} {
  set channel [open $plane_sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_case_analysis (\d) \[get_pins \{?([^\]\}]+)\}?\]} $line -> value pattern]} {
      foreach plane $planes {
        set pins [get_pins $plane/$pattern]
        if {[llength $pins] == 0} {
          error "flat_timing: $plane/$pattern matches nothing"
        }
        set_case_analysis $value $pins
      }
      puts "flat_timing: case analysis $value on $pattern in every plane"
    }
  }
  close $channel
}

# Hold the specification's margins whatever the SDC says
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Report the worst paths and slacks
report_checks -path_delay max -group_path_count 1 -format end > $::env(REPORTS)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end > $::env(REPORTS)/${mode}_${corner}_hold.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 >> $::env(REPORTS)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 >> $::env(REPORTS)/${mode}_${corner}_hold.rpt
puts "flat_timing: result $mode $corner setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# Report each check's total negative slack, failing endpoints and worst path
foreach {check kind} {setup max hold min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  set from none
  set to none
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
  }
  puts "flat_timing: detail $mode $corner $check tns [format %.3f [total_negative_slack -$kind]] failing [sta::endpoint_violation_count $kind] from $from to $to"
}

# Clock arrival at the registers of each level and inside each partition's clk pin
# Each pin counts with the midpoint of its early and late arrival, so the derates do not widen the spread.
proc midpoints {pins} {
  set times {}
  foreach pin $pins {
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return $times
}
proc span {times} {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  return "[llength $times] [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$times]]"
}
if {$mode eq "func"} {
  foreach plane $planes {
    set loads [get_pins -of_objects [get_nets $plane/clk] -filter "direction == input"]
    puts "flat_timing: latency $corner $plane/clk [span [midpoints $loads]]"
  }
  set groups [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set level [expr {[regexp {^(u_plane\d)/} [get_full_name $pin] -> plane] ? $plane : "top"}]
    dict lappend groups $level $pin
  }
  dict for {level pins} $groups {
    puts "flat_timing: registers $corner $level [span [midpoints $pins]]"
  }
}
puts "flat_timing: session done"
