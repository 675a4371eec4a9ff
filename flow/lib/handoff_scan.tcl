# Hand-off scan chains
source flow/lib/common.tcl

set handoff $::env(HANDOFF)
set flow_chains $::env(FLOW_CHAINS)
set output $handoff/${design}_scan.txt
puts "handoff: reading $build/final.odb"
read_db $build/final.odb
set block_db [ord::get_db_block]

# Strip the escapes from a name
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Find the pin that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Trace a clock pin back to its port, through the tree's buffers, inverters, delay cells and clock gates
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "handoff: no clock port found for [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Read the partition's own chains, which the top's crossings take in
set partition_chains {}
if {[info exists partition]} {
  set channel [open $handoff/${partition}_scan.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) } $line -> k]} {
      dict set partition_chains $k {}
    } elseif {[regexp {^(flop|retime|lockup) (\d+) \d+ (\S+) (\S+) (\S+)$} $line -> kind k name clock edge]} {
      dict lappend partition_chains $k [list $kind $name $clock $edge]
    }
  }
  close $channel
  dict for {k cells} $partition_chains {
    lappend lengths [llength [lsearch -all -regexp -index 0 $cells {^(flop|retime)$}]]
  }
  puts "handoff: $partition chain lengths $lengths"
}

# Trace chain k back from scan_out[k] to scan_in[k], through a retiming flop's D where the chain has one
# Each element is {kind instance clock edge owner}, where a crossing's marker holds its pins and length
# in place of the owner. A crossing enters the partition's own chain,
# whose cells follow its marker with the partition's name in front and their clocks traced to the top.
proc trace_chain {k} {
  global block_db lockup_cell partition_chains
  set net [[$block_db findBTerm "scan_out\[$k\]"] getNet]
  set elements {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      error "handoff: chain $k is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$k\]"} {
        return [lreverse $elements]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      error "handoff: chain $k has an undriven net [$net getName]"
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      if {![dict exists $partition_chains $index]} {
        error "handoff: no chain $index in the definition of [$master getName]"
      }
      foreach cell [lreverse [dict get $partition_chains $index]] {
        lassign $cell kind cell_name cell_clock cell_edge
        lassign [clock_source [$inst findITerm $cell_clock]] clock inversions
        if {$inversions % 2} {
          set cell_edge [dict get {rise fall fall rise low high high low} $cell_edge]
        }
        lappend elements [list $kind $name/$cell_name $clock $cell_edge $name]
      }
      lassign [clock_source [$inst findITerm clk]] clock inversions
      set length [llength [lsearch -all -regexp -index 0 [dict get $partition_chains $index] {^(flop|retime)$}]]
      lappend elements [list partition $name $clock [expr {$inversions % 2 ? "fall" : "rise"}] \
        "scan_in\[$index\] scan_out\[$index\] $length"]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[string match sg13g2_sdf* [$master getName]] && $pin eq "Q"} {
      lassign [clock_source [$inst findITerm CLK]] clock inversions
      lappend elements [list flop $name $clock [expr {$inversions % 2 ? "fall" : "rise"}] ""]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dfr* [$master getName]] && $pin eq "Q"} {
      lassign [clock_source [$inst findITerm CLK]] clock inversions
      lappend elements [list retime $name $clock [expr {$inversions % 2 ? "fall" : "rise"}] ""]
      set net [[$inst findITerm D] getNet]
    } elseif {[$master getName] eq $lockup_cell && $pin eq "Q"} {
      lassign [clock_source [$inst findITerm GATE_N]] clock inversions
      lappend elements [list lockup $name $clock [expr {$inversions % 2 ? "high" : "low"}] ""]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "handoff: chain $k passes through $name/$pin ([$master getName])"
    }
  }
  error "handoff: chain $k does not end"
}

# Trace every chain the layout has
set chains {}
for {set k 0} {[$block_db findBTerm "scan_out\[$k\]"] ne "NULL"} {incr k} {
  dict set chains $k [trace_chain $k]
}
puts "handoff: traced [dict size $chains] chains"

# Compare with the flow's own chain file, as far as it describes the chain
proc compare {k traced expected} {
  set faults 0
  foreach want $expected have [lrange $traced 0 [expr {[llength $expected] - 1}]] {
    lassign $want kind name clock
    if {$kind ne [lindex $have 0] || $name ne [lindex $have 1] || ($clock ne "" && $clock ne [lindex $have 2])} {
      puts "handoff: chain $k differs from the flow's file: flow has '$want', trace has '[lrange $have 0 2]'"
      incr faults
      break
    }
  }
  return $faults
}

set channel [open $flow_chains]
set lines [split [read $channel] "\n"]
close $channel
set faults 0
if {[string match *.tsv $flow_chains]} {
  # Top: segment flops and latches, then the crossing into plane 0 and the retiming flop after the last plane
  set expected {}
  set after {}
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] k position name domain kind
    set clock [lindex [split $domain /] 0]
    switch $kind {
      flop {dict lappend expected $k [list flop $name $domain]}
      lockup {dict lappend expected $k [list lockup $name $clock]}
      partition {dict lappend expected $k [list partition [lindex [split $name /] 0] ""]}
      output {dict lappend after $k [list retime $name $domain]}
      default {error "handoff: unknown kind $kind in $flow_chains"}
    }
  }
  dict for {k traced} $chains {
    set rows {}
    set own {}
    foreach element $traced {
      lassign $element kind name clock edge owner
      set row [list $kind $name [expr {$kind in {flop retime} ? "$clock/$edge" : $clock}]]
      lappend rows $row
      if {$owner eq "" || $kind eq "partition"} {
        lappend own $row
      }
    }
    if {![dict exists $expected $k]} {
      puts "handoff: chain $k is missing from $flow_chains"
      incr faults
      continue
    }
    incr faults [compare $k $rows [dict get $expected $k]]
    if {[dict exists $after $k]} {
      set last [lindex [lsearch -all -index 0 $own partition] end]
      incr faults [compare $k [lrange $own [expr {$last + 1}] end] [dict get $after $k]]
    }
  }
} else {
  # Partition: each chain's flops, then its lockup latch
  set expected {}
  foreach line $lines {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+) (\S+)} $line -> k length latch]} {
      set current $k
      dict set expected $k {}
      dict set latches $k $latch
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend expected $current [list flop [plain $name] ""]
    }
  }
  dict for {k latch} $latches {
    dict lappend expected $k [list lockup $latch ""]
  }
  dict for {k traced} $chains {
    if {![dict exists $expected $k]} {
      puts "handoff: chain $k is missing from $flow_chains"
      incr faults
    } elseif {[llength $traced] != [llength [dict get $expected $k]]} {
      puts "handoff: chain $k has [llength $traced] elements, the flow's file [llength [dict get $expected $k]]"
      incr faults
    } else {
      incr faults [compare $k $traced [dict get $expected $k]]
    }
  }
}
if {[dict size $expected] != [dict size $chains]} {
  puts "handoff: $flow_chains has [dict size $expected] chains, the layout [dict size $chains]"
  incr faults
}
if {$faults > 0} {
  error "handoff: the traced chains disagree with $flow_chains, see above"
}
puts "handoff: the traced chains agree with $flow_chains"

# Read the clock periods and case analysis of each mode from its hand-off SDC
proc mode_settings {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set periods {}
  foreach {line clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $text] {
    dict set periods $clock $period
  }
  set holds {}
  foreach {line value kind name} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_(ports|pins) \{([^\}]+)\}\]} $text] {
    dict set holds $name $value
  }
  return [list $periods $holds]
}
set modes {shift capture}
foreach mode [concat $modes func mbist] {
  lassign [mode_settings $handoff/${design}_$mode.sdc] periods($mode) holds($mode)
}

# Take test_mode, scan_en and every MBIST enable, which func holds at 0 and mbist at 1
set held {test_mode scan_en}
dict for {name value} $holds(func) {
  if {$value eq "0" && [dict exists $holds(mbist) $name] && [dict get $holds(mbist) $name] eq "1"} {
    lappend held $name
  }
}

# Read the slow views, whose cell functions carry the case analysis through the netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists partition]} {
  read_liberty $handoff/${partition}_slow.lib
}

# Find the pump, pulse and sense-request outputs, which test_mode must hold at 0
set quiet_outputs {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(pump_req|pb[0-3]?_pulse|pb[0-3]?_sense_req)(\[\d+\])?$} [$bterm getName]]} {
    lappend quiet_outputs [$bterm getName]
  }
}
if {[llength $quiet_outputs] == 0} {
  error "handoff: no pump, pulse or sense-request output found"
}
set quiet_outputs [lsort -dictionary $quiet_outputs]

# Find the partition pin behind a top output, through port buffers
proc partition_pin {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list [plain [$inst getName]] [[$iterm getMTerm] getName]]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Read what the partition's own definition expects at its outputs
set partition_expects {}
if {[info exists partition]} {
  set channel [open $handoff/${partition}_scan.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^expect (\S+) shift (\S+) capture (\S+)} $line -> name shift capture]} {
      dict set partition_expects $name [list $shift $capture]
    }
  }
  close $channel
}

# Find a port, or a pin where the name has a hierarchy
proc design_object {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

# Find the inputs that reach a register's reset or set, back through the reset trees and the test bypass
set reset_pins {}
set queue {}
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      lappend reset_pins [get_pins -quiet "[plain [$inst getName]]/$pin"]
      lappend queue [$iterm getNet]
    }
  }
}
set visited {}
set reset_inputs {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {test_mode scan_en}} {
      dict set reset_inputs [$bterm getName] 1
    }
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(sdf|dfr|dll|dlh|tie)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [$iterm getNet]
    }
  }
}
if {[lsearch $reset_pins ""] >= 0} {
  error "handoff: a reset pin is missing from the timing network"
}

# Apply each mode's case analysis and read the outputs
set expects {}
foreach mode $modes {
  set resets($mode) {}
  dict for {name value} $holds($mode) {
    set_case_analysis $value [design_object $name]
  }

  # Hold at 1 every input whose 0 clears registers in this mode, since it would clear the pattern
  foreach name [lsort [dict keys $reset_inputs]] {
    set_case_analysis 0 [get_ports $name]
    set cleared 0
    foreach pin $reset_pins {
      if {[sta::pin_sim_logic_value $pin] eq "0"} {
        incr cleared
      }
    }
    unset_case_analysis [get_ports $name]
    if {$cleared > 0} {
      dict set resets($mode) $name 1
      puts "handoff: $name clears $cleared registers in $mode"
    }
  }

  foreach name $quiet_outputs {
    set value [sta::pin_sim_logic_value [sta::find_pin $name]]
    set via ""
    if {$value eq "X"} {
      lassign [partition_pin $name] inst pin
      if {$inst ne "" && [dict exists $partition_expects $pin]} {
        set value [lindex [dict get $partition_expects $pin] [lsearch $modes $mode]]
        set via "$inst/$pin"
      }
    }
    dict set expects $name $mode $value
    dict set expects $name via $via
  }
  dict for {name value} $holds($mode) {
    unset_case_analysis [design_object $name]
  }
  set holds($mode) [dict merge $holds($mode) $resets($mode)]
}
lappend held {*}[lsort -unique [concat [dict keys $resets(shift)] [dict keys $resets(capture)]]]
dict for {name values} $expects {
  foreach mode $modes {
    if {[dict get $values $mode] ne "0"} {
      incr faults
      puts "handoff: $name is [dict get $values $mode] in $mode, not held at 0"
    }
  }
}
if {$faults > 0} {
  error "handoff: test outputs are not held at 0, see above"
}

# Write the definition
set channel [open $output w]
puts $channel "# $design scan chains, traced from final.odb"
puts $channel "design $design"
dict for {clock period} $periods(shift) {
  puts $channel [format "clock %s shift %.3f capture %.3f" $clock $period [dict get $periods(capture) $clock]]
}
foreach name $held {
  set values {}
  foreach mode $modes {
    lappend values $mode [expr {[dict exists $holds($mode) $name] ? [dict get $holds($mode) $name] : "free"}]
  }
  puts $channel "hold $name $values"
}
dict for {name values} $expects {
  set line "expect $name shift [dict get $values shift] capture [dict get $values capture]"
  if {[dict get $values via] ne ""} {
    append line " via [dict get $values via]"
  }
  puts $channel $line
}
dict for {k elements} $chains {
  set length [llength [lsearch -all -regexp -index 0 $elements {^(flop|retime)$}]]
  set clocks [lsort -unique [lsearch -all -inline -index 2 -subindices $elements *]]
  puts $channel "chain $k scan_in\[$k\] scan_out\[$k\] length $length clocks [join $clocks ,]"
  set position 0
  foreach element $elements {
    lassign $element kind name clock edge detail
    switch $kind {
      flop -
      retime {
        puts $channel "$kind $k [incr position] $name $clock $edge"
      }
      lockup {
        puts $channel "lockup $k $position $name $clock $edge"
      }
      partition {
        puts $channel "partition $k [expr {$position + 1}] $name $clock $edge $detail"
      }
    }
  }
  set crossings [llength [lsearch -all -index 0 $elements partition]]
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  puts "handoff: chain $k, length $length, $lockups lockup latches, $crossings partition crossings, clocks $clocks"
}
close $channel
puts "handoff: wrote $output"
