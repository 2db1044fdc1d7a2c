source flow/setup.tcl
read_db build/$level/floorplan.odb
source flow/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# SCAN FLIP-FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, which keeps D, CLK and QN.
# SE joins scan_en now, and SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flip-flops have no scan twin"
}
puts "scan: $swapped flip-flops swapped"
global_connect

write_db build/$level/scan.odb
write_def build/$level/scan.def
write_verilog build/$level/scan.v
