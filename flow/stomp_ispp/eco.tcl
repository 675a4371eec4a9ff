# Top ECO settings
# The timing margins sit above the sign-off's own extraction, which the stage approximates.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# The buffer for a net whose driver has no larger size
set eco_load_buffer sg13g2_buf_8
set eco_hold_buffer_percent 10
# Wire buffers along a route over a partition lie far from a free row
set eco_placement_args {-max_displacement {500 700}}
# A clock net whose pins span more than this (um) is a trunk, and registers leave it
set eco_trunk_span 200.0
set eco_trunk_buffer sg13g2_buf_4

# New cells join the fence they lie in
proc eco_adopt {} {
  adopt_fenced_cells
}

# Give each register that CTS left on a long trunk net of the tree (a net that also feeds leaf
# buffers across the strip, with up to 268 ps of clock slew at typical against 150 at its far end) a
# clock buffer of its own beside it. The repair that follows sees the changed arrivals.
proc eco_before_repair {} {
  global eco_trunk_span eco_trunk_buffer
  set block_db [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_trunk_buffer]
  set added 0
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
    if {!$buffered || $leaves == 0 || [llength $sinks] == 0 || ([$box dx] + [$box dy]) / 1000.0 < $eco_trunk_span} {
      continue
    }
    foreach iterm $sinks {
      set buffer [odb::dbInst_create $block_db $master eco_clock_buffer_$added]
      set out [odb::dbNet_create $block_db eco_clock_net_$added]
      $out setSigType CLOCK
      $iterm disconnect
      $iterm connect $out
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on trunk net [$net getName] gets clock buffer [$buffer getName]"
      incr added
    }
  }
  puts "eco: $added clock buffers for registers on trunk nets"
}
