# Top scan chains
source flow/lib/top_common.tcl

load_stage place_global
set block_db [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# Trace a clock pin back through gates, buffers and inverters to its port
proc clock_domain {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found for [[$iterm getInst] getName]"
}

# Sort the scan flops by domain, falling edges of a clock ahead of its rising edges
set domain_order {tck/fall tck/rise hclk/fall hclk/rise clk/fall clk/rise}
set units {}
set second_stages {}
foreach inst [$block_db getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*sync)/meta\$} $name -> sync]} {
    dict set second_stages $sync $inst
  }
}
set flop_count 0
foreach inst [$block_db getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set name [string map {\\ ""} [$inst getName]]
  lassign [clock_domain [$inst findITerm CLK]] clock edge
  set domain $clock/$edge
  if {[lsearch $domain_order $domain] < 0} {
    error "scan: $name is clocked by $domain"
  }
  lassign [$inst getLocation] x y

  # Keep each synchronizer's first stage directly ahead of its second
  if {[regexp {^(.*sync)/q\$} $name -> sync] && [dict exists $second_stages $sync]} {
    continue
  }
  if {[regexp {^(.*sync)/meta\$} $name -> sync]} {
    set partner "NULL"
    foreach other [$block_db getInsts] {
      if {[string map {\\ ""} [$other getName]] eq "$sync/q\$_DFF_PN0_" || [string match "$sync/q\$*" [string map {\\ ""} [$other getName]]]} {
        set partner $other
      }
    }
    if {$partner eq "NULL"} {
      error "scan: no second stage for $sync"
    }
    dict lappend units $domain [list $x $y $inst $partner]
  } else {
    dict lappend units $domain [list $x $y $inst]
  }
}

# Share the units out into horizontal bands of equal flop count, south to north
set all_units {}
foreach domain $domain_order {
  if {![dict exists $units $domain]} {
    continue
  }
  foreach unit [dict get $units $domain] {
    lappend all_units [list [lindex $unit 0] [lindex $unit 1] $domain [lrange $unit 2 end]]
  }
  puts "scan: [llength [dict get $units $domain]] chain units on $domain"
}
set bands {}
set band {}
set done 0
set remaining [lsort -real -index 1 $all_units]
for {set k 0} {$k < $chain_count} {incr k} {
  set target [expr {round(double($flop_count) * ($k + 1) / $chain_count)}]
  set band {}
  while {$done < $target && [llength $remaining] > 0} {
    set remaining [lassign $remaining unit]
    lappend band $unit
    incr done [llength [lindex $unit 3]]
  }
  lappend bands $band
}

# Walk each band from the east end, where scan_in enters, to the west end beside plane 0
# The tck and hclk units gather in the middle of the strip, and the walk takes each clock's units as
# one detour where it passes their centre, with clk units before and after every detour. A tck
# detour is then entered and left from clk alone, where the crossing bounds apply.
set segments {}
foreach band $bands {
  set clk_units {}
  set detours {}
  foreach unit $band {
    set clock [lindex [split [lindex $unit 2] /] 0]
    if {$clock eq "clk"} {
      lappend clk_units $unit
    } else {
      dict lappend detours $clock $unit
    }
  }
  set clk_units [lsort -real -decreasing -index 0 $clk_units]
  set centres {}
  dict for {clock units} $detours {
    set sum 0.0
    foreach unit $units {
      set sum [expr {$sum + [lindex $unit 0]}]
    }
    lappend centres [list $clock [expr {$sum / [llength $units]}]]
  }
  set segment {}
  set position 0
  foreach centre [lsort -real -decreasing -index 1 $centres] {
    lassign $centre clock x
    set moved 0
    # One clk unit is kept back for the segment's end, which must not be a detour
    while {$position < [llength $clk_units] - 1 && ([lindex $clk_units $position 0] >= $x || $moved == 0)} {
      lappend segment [lrange [lindex $clk_units $position] 2 3]
      incr position
      incr moved
    }
    foreach domain $domain_order {
      foreach unit [lsort -real -decreasing -index 0 [dict get $detours $clock]] {
        if {[lindex $unit 2] eq $domain} {
          lappend segment [lrange $unit 2 3]
        }
      }
    }
  }
  foreach unit [lrange $clk_units $position end] {
    lappend segment [lrange $unit 2 3]
  }
  if {[llength $clk_units] - $position < 1} {
    error "scan: a band ends on a detour, not on clk"
  }
  lappend segments $segment
}

# Add a negative-level lockup latch clocked by a flop's own clock, with its reset tied off
# The latch hangs on the clock's root net rather than the flop's gated branch, so the tree can clock
# it near the mean; in shift every gate is open, so both carry the same edges.
set lockups 0
proc add_lockup {flop net_in name {place ""}} {
  global block_db lockup_master tie_master lockups
  set latch [odb::dbInst_create $block_db $lockup_master $name]
  set tie [odb::dbInst_create $block_db $tie_master ${name}_tie]
  lassign [$flop getLocation] x y
  if {$place ne ""} {
    lassign $place x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$latch findITerm D] connect $net_in
  [$latch findITerm GATE_N] connect [[$block_db findBTerm [lindex [clock_domain [$flop findITerm CLK]] 0]] getNet]
  set tie_net [odb::dbNet_create $block_db ${name}_tie_high]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set out [odb::dbNet_create $block_db ${name}_q]
  [$latch findITerm Q] connect $out
  incr lockups
  return $out
}

# Stitch each segment between scan_in[k] and plane 0's chain k
set plane_in [$block_db findInst [lindex $planes 0]]
set channel [open $build/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance\tclock\tkind"
for {set k 0} {$k < $chain_count} {incr k} {
  set sink [$plane_in findITerm "scan_in\[$k\]"]
  set net [$sink getNet]
  $sink disconnect
  set position 0
  set previous_domain ""
  set previous_flop "NULL"
  foreach unit [lindex $segments $k] {
    lassign $unit domain flops
    if {$previous_domain ne "" && [lindex [split $domain /] 0] ne [lindex [split $previous_domain /] 0]} {
      set name scan_lockup_${k}_$position
      set net [add_lockup $previous_flop $net $name]
      puts $channel "$k\t$position\t$name\t$previous_domain\tlockup"
    }
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
      puts $channel "$k\t[incr position]\t[string map {\\ ""} [$flop getName]]\t$domain\tflop"
      set previous_flop $flop
    }
    set previous_domain $domain
  }
  # Put the last latch beside plane 0's scan input, so the flop before it takes the long wire with a
  # whole cycle and the latch's half-cycle path into the partition stays short
  set name scan_lockup_${k}_end
  lassign [$sink getAvgXY] found pin_x pin_y
  set net [add_lockup $previous_flop $net $name [list [expr {$pin_x - 20000}] $pin_y]]
  $sink connect $net
  puts $channel "$k\tend\t$name\t$previous_domain\tlockup"
  puts $channel "$k\tnext\t[lindex $planes 0]/scan_in\[$k\]\tclk/rise\tpartition"
  puts "scan: chain $k, $position flops from [lindex [lindex $segments $k] 0 0] to $previous_domain"
}

# Retime each chain's end with a rising-edge flop beside its scan_out port
# The last partition's chain ends on its falling-edge lockup latch, which left the port only half a
# cycle against the output budget. The flop hangs on the clk root net, as the lockup latches do.
set retime_master [[ord::get_db] findMaster $scan_retime_cell]
set clock_net [[$block_db findBTerm clk] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block_db findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan: scan_out\[$k\] has no driver"
  }
  set name scan_retime_$k
  set flop [odb::dbInst_create $block_db $retime_master $name]
  set tie [odb::dbInst_create $block_db $tie_master ${name}_tie]
  set chain_end [odb::dbNet_create $block_db ${name}_d]
  $driver disconnect
  $driver connect $chain_end
  [$flop findITerm D] connect $chain_end
  [$flop findITerm Q] connect $port_net
  [$flop findITerm CLK] connect $clock_net
  set tie_net [odb::dbNet_create $block_db ${name}_tie_high]
  [$tie findITerm L_HI] connect $tie_net
  [$flop findITerm RESET_B] connect $tie_net
  set box [$port getBBox]
  set core [$block_db getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10000), [$core yMax] - 20000)}]
  foreach cell [list $flop $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts $channel "$k\tout\t$name\tclk/rise\toutput"
  puts "scan: chain $k leaves [[$driver getInst] getName] through $name"
}
close $channel
puts "scan: $lockups lockup latches and $chain_count retiming flops, chain definition in $build/scan_chains.tsv"

save_stage scan
