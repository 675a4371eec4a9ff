# Top level settings

set design stomp_ispp
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition ispp_plane
set planes {u_plane0 u_plane1 u_plane2 u_plane3}

# synthesis
set synth_blackboxes {ispp_plane}
set abc_delay_ps 7500

# floorplan
set target_utilization 0.52
set channel_width 30.0
set side_margin 9.6
set port_strip_rows 4
set top_margin 3.78
set partition_halo 4.8
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set north_pin_pitch 4.8
set arbiter_width 240.0
set decision_width 300.0
set fence_share 0.6
set pump_port_fence_width 20.0

# Horizontal signal tracks per um in the strip for the crossing nets: a third of Metal3 and Metal5
# at 0.42 um, which leaves the rest to the logic's own nets in the middle of the strip
set strip_tracks_per_um [expr {2 / 0.42 / 3}]

# power grid
set rail_width 0.44
set strip_strap_layer TopMetal1
set strip_strap_width 4.0
set gap_strap_width 4.0
set mesh_layer TopMetal2
set mesh_width 10.0
set mesh_pitch 30.0
set tap_count 6
set tap_width 20.0
# The kit's space beside TopMetal2 wider than 5 um over a run of more than 50 um (rule TM2.bR)
set wide_width 5.0
set wide_space 5.0
set wide_run 50.0

# wire estimates, scaled to the kit's extraction of T4's long nets (scripts/wire_calibration.tcl)
set wire_cap_calibration {placement 1.13 global_routing 1.23}

# placement
set place_density 0.55
# Repeater spacing on long nets (um): the pump outputs and the planes' requests cross up to 2.7 mm
# of strip, where the resizer's own spacing left a 0.25 pF first segment on a NOR2 (T11 at global route)
set max_wire_length 500.0
set pin_buffer_cell sg13g2_buf_4
set lockup_cell sg13g2_dllrq_1
set scan_retime_cell sg13g2_dfrbpq_2
set chain_count 8
set held_ports {scan_en test_mode}
set held_pins {u_mbist_seq/bist_en*/Q}

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_fanout 8
set clock_buffer_distance 50
set clock_leaf_diameter 30
set hold_buffer_percent 40
# T5 missed hold by 0.072 ns on scan hops between gated registers after a 0.05 ns margin here
set hold_margin 0.12
# A clock net whose pins span more than this (um) is a trunk, and registers leave it
set clock_trunk_span 200.0
set clock_trunk_buffer sg13g2_buf_4
set hclk_delay_cell sg13g2_dlygate4sd3_1
set partition_delay_cell sg13g2_dlygate4sd1_1
set partition_delay_step 0.15
# Stop adding hclk delay cells within half a cell's delay at the slow corner
set hclk_delay_step 0.3

# routing
set signal_layers Metal2-TopMetal1
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
