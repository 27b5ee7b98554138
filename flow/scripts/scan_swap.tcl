# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, with its scan enable on
# scan_en. Until the chains are stitched after global placement, each scan input reads
# its own flop's output, so that no chain net pulls cells apart.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap.tcl: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ODB swaps masters only between cells with the same pins, so each flop is rebuilt
# under its own name with the scan master and the same connections.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
        if {[string match DFFHQN* $master_name]} {
            error "scan_swap.tcl: $master_name at [$inst getName] has no scan twin in LVT or SLVT"
        }
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH; other sequential cells: $kept"
if {!$swapped} {
    error "scan_swap.tcl: no DFFHQN to swap"
}
