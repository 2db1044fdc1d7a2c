# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the tile's supply pins, which the top joins through M7.
define_pdn_grid -name core -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's supply runs on M4 across its width, reached by M5 straps over it.
define_pdn_grid -name sram -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
