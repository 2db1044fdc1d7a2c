source flow/setup.tcl
read_db build/$level/place.odb
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file delete -force build/$level/congestion_overflow.rpt
global_route -allow_congestion -verbose -guide_file build/$level/route.guide \
    -congestion_report_file build/$level/congestion_overflow.rpt
