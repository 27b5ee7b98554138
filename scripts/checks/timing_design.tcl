source [file dirname [info script]]/inputs.tcl

# INPUTS
# One corner a session, as the sign-off times each level.
set level [require_env $check CHECK_LEVEL]
set corner [require_env $check CHECK_CORNER]
set mode [require_env $check CHECK_MODE]
set lane_netlist [require_env $check CHECK_LANE_NETLIST]
set lane_spef [require_env $check CHECK_LANE_SPEF]
set sdc [require_env $check CHECK_SDC]
set inputs [list $lane_netlist $lane_spef $sdc]
if {$level eq "top"} {
    set top_netlist [require_env $check CHECK_TOP_NETLIST]
    set top_spef [require_env $check CHECK_TOP_SPEF]
    lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
    require_file $check $file
}
read_corner_libraries $check $corner

# NETLISTS
# At the top the four lanes' netlists are linked in, and each lane's parasitics are read
# under its instance.
if {$level eq "top"} {
    read_verilog $top_netlist
    read_verilog $lane_netlist
    link_design fme_top
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == fme_lane" *] { get_full_name $cell }]]
    if {[llength $lanes] != 4} {
        check_fail $check "the top holds [llength $lanes] lanes, not 4"
    }
} else {
    read_verilog $lane_netlist
    link_design fme_lane
    set lanes {}
}

# PARASITICS
if {$level eq "top"} {
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
} else {
    read_spef $lane_spef
}

# A driver without parasitics is allowed only where its net reaches nothing else, such
# as an adder's unused carry.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^Found} $line]} {
        set listing 0
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pattern]
    }
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    set ports [llength [get_ports -quiet -of_objects $net]]
    if {$others > 0 || $ports > 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    check_fail $check "[llength $missing] nets without parasitics, first [lindex $missing 0]"
}

# CONSTRAINTS
# The SDC reads its port budgets against the mean clock arrival once a tree exists.
set clock_tree [expr {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE)}]
if {$clock_tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# The top's constraints derate only the window macros. The lanes' 128x64 source macro
# has a typical view too, so it takes the lane constraints' 10% here.
if {$level eq "top"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]
}
set clocks_text [expr {$clock_tree ? "propagated clocks" : "ideal clocks"}]
