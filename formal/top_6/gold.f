--library gold
gold/dtf_divider.sv
