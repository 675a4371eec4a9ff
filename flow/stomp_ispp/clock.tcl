# Top clock trees
source flow/lib/top_common.tcl

load_stage place
set_parasitic_estimates
set_dont_use $dont_use
set block_db [ord::get_db_block]

# Build the trees, leaves of eight sinks at most for the kit's fanout limit
# The partitions' clk pins are macro sinks, and the tree allows for the insertion delay that their
# timing views give, so the top's registers are clocked that much later than the partition pins.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $clock_leaf_fanout \
  -sink_clustering_max_diameter $clock_leaf_diameter -distance_between_buffers $clock_buffer_distance \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
adopt_fenced_cells
detailed_placement
puts "clock: [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]] buffers after the tree"

# Give each register left on a trunk net its own clock buffer
# The tree leaves a few registers on nets that also feed leaf buffers across the strip, where the
# clock slew reached 268 ps at typical against 150 ps.
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_buffers 0
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffered 0
  set leaves 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set buffered [string match sg13g2_buf_* $name]
    } elseif {[string match sg13g2_buf_* $name]} {
      incr leaves
    } elseif {[regexp {^sg13g2_(sdf|dfr|dllr|dlh)} $name]} {
      lappend sinks $iterm
    }
  }
  set box [$net getTermBBox]
  if {!$buffered || $leaves == 0 || [llength $sinks] == 0 || ([$box dx] + [$box dy]) / 1000.0 < $clock_trunk_span} {
    continue
  }
  foreach iterm $sinks {
    set buffer [odb::dbInst_create $block_db $trunk_master clock_trunk_buffer_$trunk_buffers]
    set out [odb::dbNet_create $block_db clock_trunk_net_$trunk_buffers]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "clock: [[$iterm getInst] getName] on trunk net [$net getName] gets [$buffer getName]"
    incr trunk_buffers
  }
}
puts "clock: $trunk_buffers clock buffers for registers on trunk nets"
adopt_fenced_cells
detailed_placement

# Compare the registers with the partitions' clk pins plus their internal latency
set clock_sinks [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk hclk} {
  set ${clock}_registers {}
  foreach pin [dict keys [dict get $clock_sinks $clock]] {
    lappend ${clock}_registers [get_full_name $pin]
  }
}
set internal [partition_internal_latency]

# Delay each partition's clk pin until its registers meet the top's registers
# The tree allows only roughly for the views' insertion delay, so each pin is brought to within half a
# delay cell of the top's mean, which the port budgets count from. This is on placement estimates,
# which read the partitions' long branch slower than its extraction; the ECO stage balances again on
# the extracted routes (flow/stomp_ispp/eco.tcl).
# Each pin is driven by a clock buffer of its own, and the delay cells go ahead of that buffer. The
# views' clk-to-output arcs assume a sharp edge at the pin; with the last delay cell's 0.50 ns slew
# there, the flat arbiter path from a partition's op_busy was 0.2 ns slower than the view said (T8).
set partition_clock_buffer sg13g2_buf_8
set delay_master [[ord::get_db] findMaster $partition_delay_cell]
set pin_buffer_master [[ord::get_db] findMaster $partition_clock_buffer]
set register_mean [mean_arrival clk $clk_registers]
foreach name $planes {
  insert_ahead [[[ord::get_db_block] findInst $name] findITerm clk] $pin_buffer_master ${name}_clock_pin_buffer
  set iterm [[[ord::get_db_block] findInst ${name}_clock_pin_buffer] findITerm A]
  for {set added 0} {$added < 12} {incr added} {
    estimate_parasitics -placement
    set early [expr {$register_mean - [mean_arrival clk [list $name/clk]] - $internal}]
    if {$early < $partition_delay_step} {
      break
    }
    insert_ahead $iterm $delay_master ${name}_clock_delay_$added
  }
  puts [format "clock: %s registers %.3f ns from the top's mean %.3f ns after %d delay cells" \
    $name [expr {-$early}] $register_mean $added]
}

adopt_fenced_cells
detailed_placement

# Clock the end latches of the top's segments from plane 0's own branch
# On the register tree the latches were clocked 1.45 ns after plane 0's clk pin, while the partition's
# first flops capture 2.29 ns after it, so the half cycle from a latch into plane 0 ran short (T13:
# -0.130 ns at slow on scan_in[4] with the kit's Liberty). A buffer beside plane 0's pin buffer, on the
# net ahead of it, clocks them about as early as that pin, and each latch still holds the top's last
# flop until the falling edge, long after plane 0's first flops have captured. The one buffer drives
# the 0.9 mm to the latches: T14, with a second buffer among them at the die's west edge, stayed in one
# detailed routing iteration for over 30 minutes, where T13 with nothing added there did not. Clocked so
# early, the latches open before the top's last scan flops reach them (T16: up to 1.8 ns borrowed), and
# the ECO stage puts delay cells ahead of this buffer, as many as even out the slack into the latches
# and the half cycle from them into plane 0 on the extracted routes.
set pin_buffer [$block_db findInst [lindex $planes 0]_clock_pin_buffer]
set pin_net [[$pin_buffer findITerm A] getNet]
set latch_buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $clock_root_buffer] scan_lockup_clock_buffer]
set latch_net [odb::dbNet_create $block_db scan_lockup_clock]
$latch_net setSigType CLOCK
[$latch_buffer findITerm A] connect $pin_net
[$latch_buffer findITerm X] connect $latch_net
$latch_buffer setLocation {*}[$pin_buffer getLocation]
$latch_buffer setPlacementStatus PLACED
set latches 0
foreach inst [$block_db getInsts] {
  if {![regexp {^scan_lockup_\d+_end$} [$inst getName]]} {
    continue
  }
  set gate [$inst findITerm GATE_N]
  $gate disconnect
  $gate connect $latch_net
  incr latches
}
if {$latches == 0} {
  error "clock: no segment end latches found"
}
puts "clock: $latches segment end latches clocked from [$pin_net getName] through [$latch_buffer getName]"

# Remove the tree's buffers that the move left without a load
for {set round 0} {$round < 8} {incr round} {
  set idle {}
  foreach inst [$block_db getInsts] {
    set output [$inst findITerm X]
    if {![string match clkbuf_* [$inst getName]] || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm X] getNet]
    puts "clock: [$inst getName] drives nothing after the move and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
adopt_fenced_cells
detailed_placement

# Balance hclk to clk at the bridge's crossing registers with delay cells at the hclk root
set bridge_clk {}
foreach pin $clk_registers {
  if {[string match u_clk_bridge/* $pin]} {
    lappend bridge_clk $pin
  }
}
set root_net [[[$block_db findBTerm hclk] getNet] getName]
set added 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set offset [expr {[mean_arrival clk $bridge_clk] - [mean_arrival hclk $hclk_registers]}]
  puts [format "clock: hclk %.3f ns behind clk at the bridge" $offset]
  if {$offset < $hclk_delay_step} {
    break
  }
  insert_buffer -buffer_cell $hclk_delay_cell -net $root_net -buffer_name hclk_delay_$added
  incr added
}
puts "clock: $added delay cells at the hclk root"
adopt_fenced_cells
detailed_placement

# Reference port budgets to the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt

# Repair setup, then hold at both corners
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.1 -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
adopt_fenced_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_timing_summary cts
