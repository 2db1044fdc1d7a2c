--library mutant
mutant/dtf_collector.sv
