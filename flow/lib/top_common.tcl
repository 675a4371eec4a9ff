# Top session setup
source flow/lib/common.tcl

# Synchronizer inputs bounded by a set_max_delay alone count as constrained
set bounded_endpoints 1

set corners {slow fast}
set timing_corners $corners
set cell_corner [dict create]
dict for {name files} $corner_files {
  dict set cell_corner $name [lindex $files 0]
}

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

# Mean rising clock arrival over a set of clock pins at one corner (slow unless given), in ns
proc mean_arrival {clock pins {corner slow}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $times $clock $corner]} {
      set sum [expr {$sum + [dict get $times $clock $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no $clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count * 1e9}]
}

# The partitions' internal clock latency at slow, midway between the bounds that their slow view gives, in ns
proc partition_internal_latency {} {
  set channel [open $::env(PLANE_LIB_SLOW)]
  set view [read $channel]
  close $channel
  set bounds {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $view -> value]} {
      error "clock: no $kind clock tree path in $::env(PLANE_LIB_SLOW)"
    }
    lappend bounds $value
  }
  return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
}

# Insert a cell ahead of one load pin, in odb, placed a halo and a micron north of the load's instance
proc insert_ahead {iterm master name} {
  set block_db [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block_db $master $name]
  set out [odb::dbNet_create $block_db ${name}_out]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  lassign [$iterm getAvgXY] found x y
  set inst_box [[$iterm getInst] getBBox]
  $cell setLocation $x [expr {[$inst_box yMax] + round($::partition_halo * 1000) + 1000}]
  $cell setPlacementStatus PLACED
}

# Remove a buffer or delay cell from a clock net, its loads moved to the net that drives it
proc remove_clock_cell {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  foreach bterm [$out getBTerms] {
    error "clock: [$inst getName] drives port [$bterm getName]"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# The partitions' mean register clock latency at slow behind their clk pin, from the partition's own
# report on its extracted final database, in ns. Flat timing counts port budgets from the mean over
# every register, and the mean lies 0.19 ns after the midpoint of the view's bounds (P14: 2.336
# against 2.148 ns).
proc partition_register_latency {} {
  set report $::env(PLANE_CLOCK_REPORT)
  if {![file exists $report]} {
    error "clock: no partition clock report $report; the partition's final stage writes it"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^clock: clk at slow, \d+ registers, mean ([0-9.]+) ns} $text -> mean]} {
    error "clock: no mean clk latency at slow in $report"
  }
  return $mean
}
