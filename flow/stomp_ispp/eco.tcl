# Top ECO settings
# The timing margins sit above the sign-off's own extraction, which the stage approximates.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# The buffer for a net whose driver has no larger size
set eco_load_buffer sg13g2_buf_8
set eco_hold_buffer_percent 10
set eco_port_buffer sg13g2_buf_4
# Wire buffers along a route over a partition lie far from a free row
set eco_placement_args {-max_displacement {500 700}}

# New cells join the fence they lie in
proc eco_adopt {} {
  adopt_fenced_cells
}

# Give each output port that a register drives a port buffer beside the port
# The scan stage puts the retiming flops on the scan_out ports after the port buffers, and sign-off
# wants a buffer between every port and its logic.
proc eco_before_repair {} {
  global eco_port_buffer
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
}

