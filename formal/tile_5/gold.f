--library gold
gold/dtf_pkg.sv
gold/dtf_clock_gate.sv
gold/dtf_multiplier.sv
gold/dtf_pe.sv
gold/dtf_tile_ctrl.sv
gold/dtf_feeder.sv
