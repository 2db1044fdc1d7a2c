# LIBRARIES
set cell_vts {L SL R}
set library_vts {LVT SLVT RVT}
set hard_blocks {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQN* DFFL* DHL* DLL*}

# FLOORPLAN
set utilization 0.68
set core_margin 1.08
set sram_master fakeregfile_64x64
set sram_halo 1.08
set hold_room_width 6.0
set hold_room_density 50
set pin_layer M5
set pin_edge_margin 4.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set supply_top_layer M6
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_time_limit 600 ;# s

# SCAN
set scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
set asynchronous_inputs {}

# PLACEMENT
set place_density 0.75
set place_seed 1

# SPARE CELLS
# One cluster for every spare_cells_per_cluster cells, and the named units' own clusters
# (doc/floorplan.rst, Spare cells)
set spare_kinds {TIELOx1 TIEHIx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 AOI21x1 AOI22x1 AO22x1 XOR2x2 SDFHx1}
set spare_vt R
set spare_cells_per_cluster 2000
set spare_units {control control.* 7 tests tests.* 8}

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30 ;# ps
set clock_group_offsets {}
# Gate sizes by the number of registers behind a gate: up to 12, 24, 40, and more
set clock_gate_sizes {12 ICGx2_ASAP7_75t_L 24 ICGx3_ASAP7_75t_L 40 ICGx4_ASAP7_75t_L 100000 ICGx5_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 10 ;# ps
set hold_margin 8 ;# ps
set route_entry_slack -50 ;# ps, worst setup slack at SS that detailed routing may start from

# LEAKAGE RECOVERY
set recovery_setup_margin 15 ;# ps at SS: 10 ps kept at sign-off, 4.0 ps taken back after the swaps, 0.2 ps of timers' difference (doc/spec.rst)
set recovery_hold_margin 8 ;# ps at FF
set kept_setup_margin 10.2 ;# ps at SS: 10 ps kept at sign-off, 0.2 ps of timers' difference

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# REPORTS
set report_units {min_tree tree.* distance elements*element.* merge merge.* tests tests.* control control.*}
