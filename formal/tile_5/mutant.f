--library mutant
mutant/dtf_clock_gate.sv
mutant/dtf_multiplier.sv
mutant/dtf_pe.sv
