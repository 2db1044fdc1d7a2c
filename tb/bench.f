rtl/dtf_pkg.sv
rtl/dtf_clock_gate.sv
rtl/dtf_collector.sv
rtl/dtf_config.sv
rtl/dtf_divider.sv
rtl/dtf_feeder.sv
rtl/dtf_input.sv
rtl/dtf_merge.sv
rtl/dtf_min_tree.sv
rtl/dtf_multiplier.sv
rtl/dtf_pe.sv
rtl/dtf_reset_stretch.sv
rtl/dtf_reset_sync.sv
rtl/dtf_ring.sv
rtl/dtf_sram_64x64.sv
rtl/dtf_sync.sv
rtl/dtf_tests.sv
rtl/dtf_tile.sv
rtl/dtf_tile_config.sv
rtl/dtf_tile_ctrl.sv
rtl/rainy_dtf.sv
tb/models/fakeregfile_64x64.sv
tb/rainy_dtf_tb.sv
