--library mutant
mutant/dtf_divider.sv
