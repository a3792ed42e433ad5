# Scan flop swap, run after the floorplan.
# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# The twins have two more pins, so odb cannot swap the master in place: each
# flop is rebuilt under its own name, which keeps the register names that the
# equivalence and RTL checks pair. SI waits on scan_en until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "scan swap: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $enable_net
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 903 "scan swap: $plain flip-flops have no scan twin"
}
utl::info FLW 904 "scan swap: $swapped flip-flops replaced by scan flip-flops"
