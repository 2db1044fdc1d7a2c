# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 to M7 straps feed the strip's cells. The M8 and M9 mesh spans the die and is
# the top's own supply. M6 to M7 cuts at the default pitch stand 34 nm apart, under the
# 45 nm that the rules ask, and M8 to M9 cuts at the default pitch break the GDS check.
define_pdn_grid -name core -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing 0.4 -pitch $strap_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing 1.0 -pitch $strap_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing 1.0 -pitch $strap_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# M7 straps over each tile join its M6 pins to the M8 mesh.
define_pdn_grid -name tiles -macro -cells $tile_master -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width $strap_m7_width -spacing 0.4 -pitch $strap_m7_pitch -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
