# Top ECO settings
# The timing margins sit above the sign-off's own extraction, which the stage approximates.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# The buffer for a net whose driver has no larger size
set eco_load_buffer sg13g2_buf_8
set eco_hold_buffer_percent 10
# Wire buffers along a route over a partition lie far from a free row
set eco_placement_args {-max_displacement {500 700}}

# New cells join the fence they lie in
proc eco_adopt {} {
  adopt_fenced_cells
}
