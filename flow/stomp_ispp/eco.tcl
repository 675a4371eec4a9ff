# Top ECO settings
# The timing margins sit above the sign-off's own extraction, which the stage approximates.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# The buffer for a net whose driver has no larger size
set eco_load_buffer sg13g2_buf_8
set eco_hold_buffer_percent 10
set eco_port_buffer sg13g2_buf_4
# The delay on each scan input, for the flat check's hold
set hold_delay_cell sg13g2_dlygate4sd3_1
# Wire buffers along a route over a partition lie far from a free row
set eco_placement_args {-max_displacement {500 700}}
# The delay cell that sets the segment end latches' clock, the hclk root's own (whose delay is measured
# there), and the hold at fast that the latches keep in the flow's extraction
set latch_delay_cell $hclk_delay_cell
set latch_hold_keep 0.25
# The most that a register on a port path may lie after the top's mean clock arrival at slow, before the
# stage gives it a new leaf of the tree; sign-off allows 0.5 ns with macros in the block. The radius in
# which the stage looks for a leaf to copy, in um.
set port_skew_keep 0.35
set port_leaf_radius 250
# Where the stage aims such a register: no nearer the mean than needed, since the pump outputs'
# registers capture the planes' requests from up to 2.7 mm away, and an earlier clock there costs setup
# on that path what it gives the output (a first try that aimed at the mean cost 0.33 ns on the path
# from u_plane3 into pump_dac[3]). Sign-off allows a fanout of 8 on clock nets too.
set port_skew_target 0.25
set clock_fanout_limit 8

# New cells join the fence they lie in
proc eco_adopt {} {
  adopt_fenced_cells
}

# Give each output port that a register drives a port buffer beside the port
# The scan stage puts the retiming flops on the scan_out ports after the port buffers, and sign-off
# wants a buffer between every port and its logic.
proc eco_before_repair {} {
  global eco_port_buffer
  eco_balance_clock
  set block_db [ord::get_db_block]
  set added 0
  foreach bterm [$block_db getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] || [$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      set box [$bterm getBBox]
      set core [$block_db getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000) / 1000.0}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 10000) / 1000.0}]
      set name [$bterm getName]
      insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name eco_port_buffer_$added -net_name eco_port_net_$added
      puts "eco: port $name, driven by [[$iterm getInst] getName], gets eco_port_buffer_$added"
      incr added
    }
  }
  puts "eco: $added port buffers added"

  # Delay each scan input behind its first cell, a port buffer or an earlier hold buffer
  # The flat check takes the port budgets from the mean clock arrival over every register, the
  # partitions' included, and at fast that mean lies about 0.18 ns before the top's own, because the
  # partitions' registers run early. There the path from scan_in[7] to the top's first scan flop missed
  # hold (T13: -0.079 ns with the kit's Liberty, -0.006 ns with the sign-off's), while the top alone
  # met it. The scan inputs' setup has more room than a delay cell takes, in every mode.
  global hold_delay_cell
  set delayed 0
  foreach bterm [$block_db getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
      continue
    }
    set port_buffer "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer eq "NULL"} {
      error "eco: [$bterm getName] drives no buffer"
    }
    lassign [$port_buffer getLocation] x y
    insert_buffer -buffer_cell $hold_delay_cell -net [get_nets [[[$port_buffer findITerm X] getNet] getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_scan_in_$delayed -net_name hold_scan_in_net_$delayed
    incr delayed
  }
  puts "eco: $delayed scan inputs delayed by a $hold_delay_cell each"
}


# Mean delay of clock cells at one corner (slow unless given), from the arrivals at their input and
# output, in ns
proc clock_cell_delay {clock insts {corner slow}} {
  set sum 0.0
  foreach inst $insts {
    set name [$inst getName]
    set sum [expr {$sum + [mean_arrival $clock [list $name/X] $corner] - [mean_arrival $clock [list $name/A] $corner]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# The tree builder's delay chains on clk, each as a list of cells from the root's side, with a flag
# that says whether a partition's clk pin lies below it
proc clock_delay_chains {} {
  set block_db [ord::get_db_block]
  set pattern {^delaybuf_\d+_clk$}
  set chains {}
  foreach inst [$block_db getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set driver "NULL"
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [regexp $pattern [$driver getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set next "NULL"
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp $pattern [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      lappend chain $next
      set current $next
    }
    # Walk the tree below the chain through buffers, delay cells and clock gates
    set partition 0
    set nets [list [[$current findITerm X] getNet]]
    while {[llength $nets] > 0 && !$partition} {
      set next_nets {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[[$load getMaster] isBlock]} {
            set partition 1
            break
          }
          foreach output {X GCLK} {
            set out [$load findITerm $output]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              lappend next_nets [$out getNet]
            }
          }
        }
      }
      set nets $next_nets
    }
    lappend chains [list $chain $partition]
  }
  return $chains
}

# The worst setup path at slow into each endpoint from one clock to another, each as its slack in ns,
# whether it runs from hclk to clk, and the partitions that launch and capture it (or none)
proc crossing_paths {from to} {
  set found {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner slow \
      -group_path_count 2000 -endpoint_path_count 1] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      lappend ends [expr {[regexp {^(u_plane\d+)/} [get_full_name $pin] -> plane] ? $plane : ""}]
    }
    lappend found [list [get_property $path slack] [expr {$from eq "hclk"}] {*}$ends]
  }
  if {[llength $found] == 0} {
    error "eco: no path from $from to $to"
  }
  return $found
}

# The setup slack at a latch's data pin as if the latch borrowed no time, in ns
proc latch_open_slack {latch} {
  tee -quiet -variable text [list report_checks -to [get_pins $latch/D] -path_delay max -corner slow -digits 4]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "eco: no setup slack reported at $latch/D"
  }
  set borrowed 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+time borrowed from endpoint} $text -> borrowed
  return [expr {$slack - $borrowed}]
}

# Balance the clock trees on the extracted routes
# The tree stage times the clock with placement estimates, which read the long wires of the partitions'
# branch 0.6 to 1.25 ns slower than their extraction, and the top's register tree 0.35 ns slower (T16,
# eco.odb). So the partitions' registers came out 0.3 to 0.8 ns before the top's at slow, and the
# segment end latches, clocked from plane 0's branch, opened before the top's last scan flops reached
# them (time borrowed, up to 1.8 ns). Here, with the extracted wires:
# - the top's delay chains lose as many buffers as bring the top's registers to the partitions' mean;
# - each partition's clk pin gains or loses delay cells to within half a cell of the top's new mean;
# - the hclk root gains or loses delay cells until the crossing paths' setup slack is about equal both ways;
# - the latches' clock gains delay cells until the slack into the latches (without borrowing) and the
#   half cycle from them into plane 0 are about equal.
proc eco_balance_clock {} {
  global planes partition_delay_cell latch_delay_cell hclk_delay_cell latch_hold_keep
  set block_db [ord::get_db_block]
  set internal [partition_register_latency]
  set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
  set registers {}
  foreach pin [dict keys [dict get $sinks clk]] {
    set name [get_full_name $pin]
    if {![string match scan_lockup_*_end/* $name]} {
      lappend registers $name
    }
  }
  set latches {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^scan_lockup_\d+_end$} [$inst getName]]} {
      lappend latches [$inst getName]
    }
  }
  if {[llength $latches] == 0} {
    error "eco: no segment end latches found"
  }

  # Measure everything first, on the extracted wires
  set top_mean [mean_arrival clk $registers]
  set plane_sum 0.0
  foreach plane $planes {
    dict set plane_registers $plane [expr {[mean_arrival clk [list $plane/clk]] + $internal}]
    set plane_sum [expr {$plane_sum + [dict get $plane_registers $plane]}]
  }
  set plane_mean [expr {$plane_sum / [llength $planes]}]
  set crossings [concat [crossing_paths hclk clk] [crossing_paths clk hclk]]
  set open_slack {}
  set hop_slack {}
  foreach latch $latches {
    lappend open_slack [latch_open_slack $latch]
    set path [lindex [find_timing_paths -from [get_pins $latch/GATE_N] -path_delay max -corner slow] 0]
    if {$path eq ""} {
      error "eco: no path from $latch"
    }
    lappend hop_slack [get_property $path slack]
  }
  set open_slack [tcl::mathfunc::min {*}$open_slack]
  set hop_slack [tcl::mathfunc::min {*}$hop_slack]
  set latch_hold [get_property [lindex [find_timing_paths -to [get_pins scan_lockup_*_end/D] -path_delay min -corner fast] 0] slack]
  set late_ports [late_port_registers $registers $top_mean]
  set leaves [register_leaves]
  set measured_mean $top_mean
  set chains [clock_delay_chains]
  set top_chains {}
  foreach entry $chains {
    lassign $entry chain partition
    if {!$partition} {
      lappend top_chains $chain
    }
  }
  if {[llength $top_chains] == 0} {
    error "eco: no delay chain on clk that leads to the top's registers alone"
  }
  set chain_delay [clock_cell_delay clk [lrange [lindex $top_chains 0] 0 3]]
  set chain_master [[[lindex $top_chains 0 0] getMaster] getName]
  set chain_delay_fast [clock_cell_delay clk [lrange [lindex $top_chains 0] 0 3] fast]
  set plane_delay_cells {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^u_plane\d+_clock_delay_\d+$} [$inst getName]]} {
      lappend plane_delay_cells $inst
    }
  }
  set plane_delay [clock_cell_delay clk $plane_delay_cells]
  set plane_delay_fast [clock_cell_delay clk $plane_delay_cells fast]
  set hclk_cells {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^hclk_delay_\d+$} [$inst getName]]} {
      lappend hclk_cells $inst
    }
  }
  if {[llength $hclk_cells] == 0} {
    error "eco: no hclk delay cells, whose delay the latches' clock cells take"
  }
  set hclk_delay [clock_cell_delay hclk $hclk_cells]
  set hclk_delay_fast [clock_cell_delay hclk $hclk_cells fast]
  puts [format "eco: clock at slow: top's registers %.3f ns, partitions' registers %.3f ns (clk pin plus %.3f ns inside)" \
    $top_mean $plane_mean $internal]
  puts [format "eco: latches: slack into them without borrowing %.3f ns, from them into plane 0 %.3f ns, hold into them at fast %.3f ns" \
    $open_slack $hop_slack $latch_hold]
  puts [format "eco: delays at slow: chain buffer %.3f ns, partition delay cell %.3f ns, hclk delay cell %.3f ns" \
    $chain_delay $plane_delay $hclk_delay]

  # Shorten the top's chains
  set trim [expr {max(0, int(round(($top_mean - $plane_mean) / $chain_delay)))}]
  foreach chain $top_chains {
    set count [expr {min($trim, [llength $chain])}]
    if {$count < $trim} {
      puts "eco: chain from [[lindex $chain 0] getName] has only $count buffers"
    }
    foreach inst [lrange [lreverse $chain] 0 [expr {$count - 1}]] {
      remove_clock_cell $inst
    }
  }
  set shift [expr {$trim * $chain_delay}]
  set top_mean [expr {$top_mean - $shift}]
  puts [format "eco: %d buffers taken from each of %d delay chains that lead to the top's registers alone, %.3f ns earlier" \
    $trim [llength $top_chains] $shift]

  # Bring each partition to the top's new mean
  set delay_master [[ord::get_db] findMaster $partition_delay_cell]
  set plane0_capture 0.0
  set latch_tap 0.0
  set latch_tap_fast 0.0
  foreach plane $planes {
    set cells [expr {int(round(($top_mean - [dict get $plane_registers $plane]) / $plane_delay))}]
    set pin_buffer [$block_db findInst ${plane}_clock_pin_buffer]
    if {$pin_buffer eq "NULL"} {
      error "eco: no clock pin buffer for $plane"
    }
    if {$cells > 0} {
      for {set added 0} {$added < $cells} {incr added} {
        insert_ahead [$pin_buffer findITerm A] $delay_master ${plane}_clock_balance_$added
      }
    } elseif {$cells < 0} {
      set existing {}
      foreach inst $plane_delay_cells {
        if {[string match ${plane}_clock_delay_* [$inst getName]]} {
          lappend existing $inst
        }
      }
      set existing [lsort -decreasing -command {apply {{a b} {
        regexp {_(\d+)$} [$a getName] -> x
        regexp {_(\d+)$} [$b getName] -> y
        expr {$x - $y}
      }}} $existing]
      set cells [expr {-min(-$cells, [llength $existing])}]
      foreach inst [lrange $existing 0 [expr {-$cells - 1}]] {
        remove_clock_cell $inst
      }
    }
    dict set plane_shift $plane [expr {$cells * $plane_delay}]
    if {$plane eq [lindex $planes 0]} {
      set plane0_capture [expr {$cells * $plane_delay}]
      # The latches hang on the net ahead of the pin buffer: cells removed there clock them earlier too
      if {$cells < 0} {
        set latch_tap [expr {$cells * $plane_delay}]
        set latch_tap_fast [expr {$cells * $plane_delay_fast}]
      }
    }
    puts [format "eco: %s registers %+.3f ns from the top's mean, %+d delay cells at its clk pin" \
      $plane [expr {[dict get $plane_registers $plane] - $top_mean}] $cells]
  }

  # Share the setup margin between the clock domains' crossing paths at the hclk root
  # The tree stage balances the bridge's registers on estimates; on the extraction hclk ran 0.75 ns
  # behind clk there (T16), and taking out the delay cells for that cost the status reads from the
  # partitions into hrdata 1.2 ns (a first try here: -0.133 ns). So the cells come and go until the
  # worst setup slack from hclk to clk and from clk to hclk are about equal.
  # Each crossing path's clk end moves with the top's chains or with its partition's delay cells
  set hclk_to_clk 1e9
  set clk_to_hclk 1e9
  foreach entry $crossings {
    lassign $entry slack to_clk launch capture
    set clk_end [expr {$to_clk ? $capture : $launch}]
    set moved [expr {$clk_end eq "" ? -$shift : [dict get $plane_shift $clk_end]}]
    if {$to_clk} {
      set hclk_to_clk [expr {min($hclk_to_clk, $slack + $moved)}]
    } else {
      set clk_to_hclk [expr {min($clk_to_hclk, $slack - $moved)}]
    }
  }
  # The shift is made of hclk delay cells taken out and partition delay cells and chain buffers put in,
  # since one hclk delay cell alone (0.6 ns) is coarser than the margin to share (T16: 0.62 ns)
  set wanted [expr {($clk_to_hclk - $hclk_to_clk) / 2}]
  set best {0 0 0}
  set best_error [expr {abs($wanted)}]
  for {set removed -4} {$removed <= [llength $hclk_cells]} {incr removed} {
    for {set slow_cells 0} {$slow_cells <= 3} {incr slow_cells} {
      for {set buffers 0} {$buffers <= 3} {incr buffers} {
        set error [expr {abs($removed * $hclk_delay - $slow_cells * $plane_delay - $buffers * $chain_delay - $wanted)}]
        if {$error < $best_error - 0.001} {
          set best [list $removed $slow_cells $buffers]
          set best_error $error
        }
      }
    }
  }
  lassign $best removed slow_cells buffers
  set moved [expr {$removed * $hclk_delay - $slow_cells * $plane_delay - $buffers * $chain_delay}]
  foreach inst [lrange $hclk_cells 0 [expr {$removed - 1}]] {
    remove_clock_cell $inst
  }
  set root_net [[[$block_db findBTerm hclk] getNet] getName]
  set added 0
  foreach {count master} [list [expr {max(0, -$removed)}] $hclk_delay_cell $slow_cells $partition_delay_cell \
      $buffers $chain_master] {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $master -net $root_net -buffer_name hclk_balance_$added
      incr added
    }
  }
  puts [format "eco: hclk %.3f ns earlier (%d delay cells out, %d in): about %.3f ns of setup from hclk to clk and %.3f ns from clk to hclk" \
    $moved [expr {max(0, $removed)}] $added [expr {$hclk_to_clk + $moved}] [expr {$clk_to_hclk - $moved}]]

  # Clock the latches between the top's last scan flops and plane 0's first
  # A buffer among the latches drives them, one chain buffer's delay later: from plane 0's pin the one
  # buffer drove 0.88 mm to them, and their clock pins' slew read 184 ps at typical in sign-off, over
  # the 150 ps that it allows (T19).
  set open_slack [expr {$open_slack + $shift + $latch_tap + $chain_delay}]
  set hop_slack [expr {$hop_slack + $plane0_capture - $latch_tap - $chain_delay}]
  set latch_buffer [$block_db findInst scan_lockup_clock_buffer]
  if {$latch_buffer eq "NULL"} {
    error "eco: no scan_lockup_clock_buffer"
  }
  set latch_master [[ord::get_db] findMaster $latch_delay_cell]
  # Each cell also takes hold margin at the latches at fast, where the top's flops launch on the
  # latches' closing edge: the count stops short of the hold that the stage keeps there. With one cell
  # more, the flat check read +0.005 ns of hold there with the kit's Liberty (T17).
  set latch_hold [expr {$latch_hold - $trim * $chain_delay_fast - $latch_tap_fast - $chain_delay_fast}]
  set setup_cells [expr {int(round(($hop_slack - $open_slack) / 2 / $hclk_delay))}]
  set hold_cells [expr {int(floor(($latch_hold - $latch_hold_keep) / $hclk_delay_fast))}]
  set cells [expr {max(0, min($setup_cells, $hold_cells))}]
  puts [format "eco: latches' clock: %d cells would even out the setup, %d keep %.3f ns of hold" $setup_cells $hold_cells $latch_hold_keep]
  for {set added 0} {$added < $cells} {incr added} {
    insert_ahead [$latch_buffer findITerm A] $latch_master scan_lockup_clock_delay_$added
  }
  puts [format "eco: latches' clock %d %s later: about %.3f ns into them and %.3f ns from them into plane 0 at slow, %.3f ns of hold into them at fast" \
    $cells $latch_delay_cell [expr {$open_slack + $cells * $hclk_delay}] [expr {$hop_slack - $cells * $hclk_delay}] \
    [expr {$latch_hold - $cells * $hclk_delay_fast}]]
  latch_leaf_buffer $latch_buffer $chain_master

  # Give the registers on port paths that lie far after the top's mean new leaves
  move_late_port_registers $late_ports $leaves $measured_mean
}

# A buffer among the segment end latches that drives their clock pins, fed by the latches' clock buffer
proc latch_leaf_buffer {latch_buffer master} {
  set block_db [ord::get_db_block]
  set latch_net [[$latch_buffer findITerm X] getNet]
  set gates {}
  set x_max 0
  set y_sum 0
  foreach iterm [$latch_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gates $iterm
      lassign [$iterm getAvgXY] found x y
      set x_max [expr {max($x_max, $x)}]
      set y_sum [expr {$y_sum + $y}]
    }
  }
  if {[llength $gates] == 0} {
    error "eco: the latches' clock net drives nothing"
  }
  set leaf [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] scan_lockup_clock_leaf]
  set leaf_net [odb::dbNet_create $block_db scan_lockup_clock_leaf_net]
  $leaf_net setSigType CLOCK
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $latch_net
  [$leaf findITerm X] connect $leaf_net
  # East of the latches, clear of the die's edge, where a cell among them stalled the router (T14)
  set y [expr {$y_sum / [llength $gates]}]
  $leaf setLocation [expr {$x_max + 20000}] $y
  $leaf setPlacementStatus PLACED
  puts [format "eco: %d latch clock pins driven by scan_lockup_clock_leaf (%s) at %.1f um, %.1f um" \
    [llength $gates] $master [expr {($x_max + 20000) / 1000.0}] [expr {$y / 1000.0}]]
}

# The top's registers on clk that lie on a port path, each with its clock arrival at slow, where that
# is more than port_skew_keep after the top's mean: a register whose data pin an input port reaches, or
# whose output reaches an output port, through logic alone
proc late_port_registers {registers top_mean} {
  global port_skew_keep
  set late {}
  foreach pin $registers {
    if {[string match u_plane* $pin] || ![regexp {^(.*)/CLK$} $pin -> reg]} {
      continue
    }
    set arrival [mean_arrival clk [list $pin]]
    if {$arrival - $top_mean <= $port_skew_keep} {
      continue
    }
    set on_port 0
    foreach data [get_pins -quiet $reg/D] {
      foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_property $start is_port]} {
          set on_port 1
        }
      }
    }
    foreach out [get_pins -quiet [list $reg/Q $reg/Q_N]] {
      foreach end [get_fanout -from $out -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          set on_port 1
        }
      }
    }
    if {$on_port} {
      lappend late [list $pin $arrival]
    }
  }
  return $late
}

# The leaves of the register tree on clk, each as its buffer, its net, its
# loads' mean arrival at slow and their count
proc register_leaves {} {
  set block_db [ord::get_db_block]
  set leaves {}
  foreach inst [$block_db getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_clk} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    lappend leaves [list $inst $net [mean_arrival clk $pins] [llength $pins]]
  }
  return $leaves
}

# Give the late port registers new leaves of the register tree, up to the fanout limit each, each a
# copy of the leaf buffer within port_leaf_radius whose registers' mean arrival lies nearest
# port_skew_target after the top's mean, no later than port_skew_keep less 0.05 ns and at least 0.1 ns
# before the registers' own, and fed from the same net, so that it reaches them about as that leaf
# reaches its own. The tree builder clusters sinks by distance over the whole strip: one leaf served
# the pump arbiter's output registers and two of the pass decision's 0.8 mm away, behind a wire buffer,
# and reached them 0.51 ns after the mean at slow, over sign-off's 0.5 ns for registers on port paths
# (T19). Moving them onto existing leaves passed that but broke the fanout limit (a first try).
# Leaves and arrivals are those measured before the stage changed the tree, like the mean given.
proc move_late_port_registers {late leaves top_mean} {
  global port_leaf_radius port_skew_keep port_skew_target clock_fanout_limit
  set block_db [ord::get_db_block]
  if {[llength $late] == 0} {
    puts "eco: no register on a port path lies more than the kept skew after the top's mean"
    return
  }
  # Groups of at most the fanout limit, in order along the row
  set late [lsort -real -command {apply {{a b} {
    expr {[lindex [[sta::sta_to_db_pin [get_pins [lindex $a 0]]] getAvgXY] 1] - [lindex [[sta::sta_to_db_pin [get_pins [lindex $b 0]]] getAvgXY] 1]}
  }}} $late]
  set groups [expr {([llength $late] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set size [expr {([llength $late] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $late [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x_sum 0
    set y_sum 0
    set latest -1e9
    set iterms {}
    foreach entry $members {
      lassign $entry pin arrival
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lappend iterms $iterm
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      set latest [expr {max($latest, $arrival)}]
    }
    set x [expr {$x_sum / [llength $members]}]
    set y [expr {$y_sum / [llength $members]}]
    set best ""
    set best_error 1e9
    foreach leaf $leaves {
      lassign $leaf inst net mean count
      lassign [$inst getLocation] lx ly
      set feed [[$inst findITerm A] getNet]
      if {hypot($lx - $x, $ly - $y) > $port_leaf_radius * 1000 || $mean > $latest - 0.1
          || $mean - $top_mean > $port_skew_keep - 0.05 || [llength [$feed getITerms]] > $clock_fanout_limit} {
        continue
      }
      set error [expr {abs($mean - $top_mean - $port_skew_target)}]
      if {$error < $best_error} {
        set best $leaf
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "eco: %d port registers lie up to %.3f ns after the top's mean, with no leaf to copy within %d um" \
        [llength $members] [expr {$latest - $top_mean}] $port_leaf_radius]
      continue
    }
    lassign $best inst net mean count
    set copy [odb::dbInst_create $block_db [$inst getMaster] eco_port_leaf_$group]
    set copy_net [odb::dbNet_create $block_db eco_port_leaf_net_$group]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    puts [format "eco: %d port registers from up to %.3f ns after the top's mean to about %.3f ns, on eco_port_leaf_%d beside %s" \
      [llength $members] [expr {$latest - $top_mean}] [expr {$mean - $top_mean}] $group [$inst getName]]
    foreach entry $members {
      puts "eco:   [lindex $entry 0]"
    }
  }
}
