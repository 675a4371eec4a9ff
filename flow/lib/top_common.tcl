# Top session setup
source flow/lib/common.tcl

set corners {slow fast}
set timing_corners $corners
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

# Read the kit and the partition abstract
proc read_physical_views {} {
  global platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  puts "views: partition abstract $::env(PLANE_LEF)"
  read_lef $::env(PLANE_LEF)
}

# Read both corners, the partition by its timing views
proc read_timing_views {} {
  global kit corners cell_corner
  define_corners {*}$corners
  foreach name $corners {
    read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $name].lib
    set view $::env(PLANE_LIB_[string toupper $name])
    puts "views: partition $name view $view"
    read_liberty -corner $name $view
  }
}

# Load a stage after the clock tree, with port budgets against the built tree
proc load_built_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  set_propagated_clock [all_clocks]
}

proc report_top_summary {name} {
  global build
  set report $build/reports/$name.rpt
  tee -file $report {report_worst_slack -max -digits 3}
  tee -append -file $report {report_tns -digits 3}
  tee -append -file $report {report_worst_slack -min -digits 3}
  tee -append -file $report {report_design_area}
  tee -append -file $report {report_checks -path_delay max -group_path_count 10 -format end}
  tee -quiet -append -file $report {report_checks -path_delay max -fields {fanout cap slew} -digits 3}
  tee -quiet -append -file $report {report_checks -path_delay min -fields {fanout cap slew} -digits 3}
  puts "stage: timing summary in $report"
}

# Read the SDC and stop on a constraint that matches nothing or an unconstrained endpoint
# check_setup also lists synchronizer inputs that only a set_max_delay from an asynchronous port
# bounds, so an endpoint is let through when a timed path reaches it.
proc read_constraints {} {
  global build
  puts "constraints: $::env(SDC)"
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched nothing|no matches)} $sdc_log]
  if {$misses > 0} {
    error "constraints: $misses SDC lines match nothing"
  }

  tee -file $build/reports/check_setup.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set channel [open $build/reports/check_setup.rpt]
  set lines [split [read $channel] "\n"]
  close $channel

  set waiting 0
  set bounded 0
  set faults 0
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set section $line
      continue
    }
    if {![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    if {[string match "*unconstrained endpoints*" $section]} {
      if {[string match "*/SCD" $name] || [string match "*/scan_in*" $name]} {
        incr waiting
        continue
      }
      if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0} {
        incr bounded
        continue
      }
    }
    puts "constraints: $section $name"
    incr faults
  }
  if {$faults > 0} {
    error "constraints: check_setup found $faults faults, see $build/reports/check_setup.rpt"
  }
  puts "constraints: every endpoint constrained, $bounded by a path delay alone, $waiting scan inputs left for the chains"
}

# Add every new cell that lies inside a fence to that fence's group
# Repair and hold buffers join no group, and the legalizer cannot move them out of a fence that
# fills its rows' height, such as the port strip.
proc adopt_fenced_cells {} {
  set block_db [ord::get_db_block]
  set adopted 0
  foreach region [$block_db getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block_db getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "fences: $adopted new cells joined the fence they lie in"
}

# Remove chains of three or more rebuffer cells that setup repair strings on side paths
proc remove_rebuffer_chains {} {
  set block_db [ord::get_db_block]
  set chained {}
  foreach inst [$block_db getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set depth 0
    set current $inst
    while {$depth < 3} {
      set driver "NULL"
      foreach iterm [[[$current findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match *rebuffer* [$driver getName]]} {
        break
      }
      set current $driver
      incr depth
    }
    if {$depth >= 2} {
      lappend chained [$inst getName]
    }
  }
  puts "repair: [llength $chained] rebuffer cells in chains removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}
