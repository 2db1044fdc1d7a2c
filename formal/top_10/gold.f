--library gold
gold/dtf_collector.sv
