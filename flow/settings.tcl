# Floorplan, scan and placement settings of serpa_sch

# floorplan
set target_utilization 0.52
set aspect_ratio 1.8
set core_margin_y 2.16
set core_width 0
set core_height 0

# macros
set spine_order {u_track_ram u_read_payload u_write_payload u_bank_ram0 u_bank_ram1 u_bank_ram2 u_bank_ram3}
set spine_shift_y 0
set spine_gap 0.864
set pin_side_keepout 8.0
set macro_row_halo 1.08

# pins
set pin_layer_north_south M5
set pin_layer_west M4
set dfi_pin_pitch 0.288
set dfi_corner_offset 5.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32
set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L
set async_reset_ports {rst_n ring_rst_n}
set sync_first_stage {*.first *.first$* *.first\[*}

# Repair keeps the flops LVT and may use LVT or SLVT elsewhere. The
# fractional drives stay usable, since synthesis maps to them and many of
# their kinds have no larger drive to size up to. The hold buffers are
# released only for hold repair.
set dont_use {*_ASAP7_75t_R HB* SDFH*_SL DFF* ICG*}

# global placement
set synthesis_buffer BUFx2_ASAP7_75t_L
set place_density 0.62
set place_timing_driven 1
set place_routability_driven 1
set dfi_flop_box {14 12 0.6}

# detailed placement
set place_setup_margin 0
set place_repair_iterations 1500

# routing
set route_min_layer M2
set route_max_layer M7
