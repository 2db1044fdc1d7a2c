set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# LIBRARIES
# LVT first, so it sets the units, then SLVT and RVT, macros last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)

# DESIGN
# Registers stay as written, under their own names and polarity, until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
    set boxes $env(SYNTH_BLACKBOX)
}
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

# Clock gates that the RTL instantiates must survive even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# LEAKAGE
# The leakiest twin of a cell counts as twice its area, so RVT is taken wherever the clock
# leaves room and SLVT only where it must.
set_layout_estimate -figures {leak_price 1.0}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort medium

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area >> $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
