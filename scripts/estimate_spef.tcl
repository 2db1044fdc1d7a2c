source flow/setup.tcl
read_db $::env(SPEF_DATABASE)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
