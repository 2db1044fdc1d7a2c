--library gold
gold/dtf_clock_gate.sv
gold/dtf_multiplier.sv
gold/dtf_divider.sv
gold/dtf_merge.sv
