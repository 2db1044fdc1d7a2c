# PARASITICS
# The routed wires are extracted with the kit's rules and cut resistances, from the DEF of a
# stage, as sign-off extracts them. The layout tool's own extraction reads less coupling on
# long clock wires (tools/README.rst, Extraction against sign-off).
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/${level}_settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block $hard_blocks {
    read_lef build/$block/$block.lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances in ohms, as the kit gives them; the technology LEF has none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
