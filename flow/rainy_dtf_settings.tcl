# LIBRARIES
set cell_vts {L SL R}
set library_vts {LVT SLVT RVT}
set hard_blocks {dtf_tile}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQN* DFFL* DHL* DLL*}

# FLOORPLAN
set utilization 0.62
set die_ratio 2.5
set die_ratio_tolerance 0.02
set planned_strip_height 13.5
set channel_x 8.64
set channel_y 9.72
set edge_margin 1.728
set core_margin 1.08
set tile_x_grid 1.728
set tile_y_grid 0.54
set tile_master dtf_tile
set tile_halo 0.54
set tile_columns 4
set pin_layer M5
set pin_edge_margin 4.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set supply_top_layer M9
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m8_width 1.6
set strap_m8_pitch 21.6
set strap_m9_width 1.6
set strap_m9_pitch 21.6

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_time_limit 1200 ;# s

# SCAN
set scan_chains {{scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk} {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] ring_clk}}
set asynchronous_inputs {rst_n ring_rst_n}

# PLACEMENT
set place_density 0.70
set place_seed 1

# SPARE CELLS
# One cluster for every spare_cells_per_cluster cells, and the named units' own clusters
# (doc/floorplan.rst, Spare cells)
set spare_kinds {TIELOx1 TIEHIx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 AOI21x1 AOI22x1 AO22x1 AO22x1 SDFHx1}
set spare_vt R
set spare_cells_per_cluster 2000
set spare_units {input u_input.* 4 feeders g_feeder* 16 collector u_collector.* 4}

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30 ;# ps
# Clock groups (doc/floorplan.rst, Clock trees): the registers ahead of the blocks' flip-flops
# by the lead's delay; those that capture from the blocks, and those of them on port paths, and
# those that launch into the blocks, offset from there at SS in ps
set clock_lead_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_group_offsets {write 6 read 5 read_ports 20}
set clock_offset_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Gate sizes by the number of registers behind a gate: up to 12, 24, 40, and more
set clock_gate_sizes {12 ICGx2_ASAP7_75t_L 24 ICGx3_ASAP7_75t_L 40 ICGx4_ASAP7_75t_L 100000 ICGx5_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 10 ;# ps
set hold_margin 8 ;# ps
set route_entry_slack -50 ;# ps, worst setup slack at SS that detailed routing may start from

# LEAKAGE RECOVERY
set recovery_setup_margin 17 ;# ps at SS: 15 ps kept at sign-off, 1.4 ps taken back after the swaps, 0.2 ps of timers' difference (doc/spec.rst)
set recovery_hold_margin 8 ;# ps at FF
set kept_setup_margin 15.2 ;# ps at SS: 15 ps kept at sign-off, 0.2 ps of timers' difference

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# REPORTS
set report_units {input u_input.* feeder g_feeder* collector u_collector.* ring u_ring.* config u_config.*}
