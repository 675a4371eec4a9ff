# Plane ECO settings
# The timing margins sit above the sign-off's own extraction, which the stage approximates.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# The buffer for a net whose driver has no larger size
set eco_load_buffer sg13g2_buf_8
set eco_hold_buffer_percent 10
set eco_placement_args {}
set antenna_cell sg13g2_antennanp

# New buffers on page-buffer port nets join the port band's fence
proc eco_adopt {} {
  fence_port_cells
}

# Nothing to change ahead of the repair
proc eco_before_repair {} {
}
