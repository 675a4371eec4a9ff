# Plane partition settings

set design ispp_plane
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# synthesis
set synth_blackboxes {}
set abc_delay_ps 7500

# floorplan
set target_utilization 0.52
set core_margin {4.8 3.78}
set port_band_height 70.0
set inhibit_row_gaps {90.0 170.0 90.0}
set target_row_gaps {60.0 70.0 60.0}
set macro_halo 10.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set lane_pin_spacing 2.4

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.0
set strap_pitch 75.6
set macro_strap_pitch 15.12
set supply_layer TopMetal1
set supply_width 4.0
set supply_pitch 37.8

# wire estimates, scaled to the kit's extraction of P8's long nets (scripts/wire_calibration.tcl)
set wire_cap_calibration {placement 1.34 global_routing 1.26}

# placement and routing layers
set signal_layers Metal2-Metal5
set place_density 0.60
set port_buffer sg13g2_buf_4
set tie_fanout 8
set held_ports {scan_en bist_en}
set held_pins {u_mbist_compare/macro_bist_en*/Q}

# scan
set scan_chain_count 8
set scan_clock clk
set scan_column_width 20.0
set lockup_cell sg13g2_dllrq_1

# clock tree and repair after it
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set clock_max_wire 450
set macro_clock_levels 1
set lockup_clock_lead 0.25
set post_tree_setup_margin 0.3
set post_tree_slew_margin 40
set hold_margin 0.05
set clock_hold_uncertainty 0.05
set port_band_hold_margin 0.3
set hold_buffer_percent 20

# routing
set clock_layers Metal3-Metal5
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.3
set route_hold_margin 0.08
set route_slew_margin 20
set route_cap_margin 20
set clock_detour_limit 3.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
