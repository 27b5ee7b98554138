# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin taken off before the tree gets a copy of the nearest leaf buffer of
# its own clock that feeds flops alone and lies behind no clock gate. The copy sits
# beside that buffer on the same input net and drives the macro alone, so the macro is
# clocked with its registers. Hung straight on a leaf net, two macros 38 um away came
# 37 ps after the registers. An SRAM with its own clock gate takes the gate in the
# copy's place: the gate moves beside that buffer onto its input net, at a drive of four
# (eight beside a leaf buffer of eight or more) in the buffer's threshold voltage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port that reaches a net through buffers alone, or nothing behind a gate.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    set root [ungated_root $net]
    if {!$flops || $others || $root eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $root [list [$driver getInst] $x $y]
}

# The leaf buffer nearest a macro's clock pin on the ungated tree of the same port.
proc nearest_leaf {leaves root pin} {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf buffer x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

foreach entry $::macro_clock_gates {
    lassign $entry name gate_name old_net
    set root [ungated_root [$block findNet $old_net]]
    if {![dict exists $leaves $root]} {
        error "post_cts.tcl: no ungated leaf buffer on the tree of $name/clk"
    }
    lassign [nearest_leaf $leaves $root [[$block findInst $name] findITerm clk]] best best_distance
    set gate [$block findInst $gate_name]
    set leaf_master [[$best getMaster] getName]
    if {![regexp {^BUFx(\d+)\w*_ASAP7_75t_(\w+)$} $leaf_master -> drive flavour]} {
        error "post_cts.tcl: leaf buffer $leaf_master has no drive and threshold in its name"
    }
    set gate_master [expr {$drive >= 8 ? "ICGx8DC" : "ICGx4"}]_ASAP7_75t_$flavour
    set master [[ord::get_db] findMaster $gate_master]
    if {$master eq "NULL"} {
        error "post_cts.tcl: no master $gate_master"
    }
    $gate swapMaster $master
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    $gate setLocation {*}[$best getLocation]
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts [format "clock: %s/clk through %s (%s) beside %s, %.1f um away" $name $gate_name \
              $gate_master [$best getName] [expr {double($best_distance) / $dbu}]]
}

set number 0
foreach entry $::macro_clock_pins {
    lassign $entry name old_net
    set root [ungated_root [$block findNet $old_net]]
    if {![dict exists $leaves $root]} {
        error "post_cts.tcl: no ungated leaf buffer on the tree of $name/clk"
    }
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf buffer x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set copy [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$number"]
    set net [odb::dbNet_create $block "clknet_macro_$number"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $pin connect $net
    $copy setLocation {*}[$best getLocation]
    $copy setPlacementStatus PLACED
    puts [format "clock: %s/clk on a copy of %s, %.1f um away" $name [$best getName] \
              [expr {double($best_distance) / $dbu}]]
    incr number
}
detailed_placement

# CHAINS BY LEAF CLUSTER
set ::scan_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]

if {$::env(CLOCK_NDR_LAYERS) ne ""} {
    assign_ndr -ndr clock_double -all_clocks
}

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again before timing repair. The flow has unset
# SDC_FILE by then, so it comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD REPAIR
# Most hold ends left after the tree are inputs, whose minimum delay of 0 counts from
# the mean clock arrival, and SRAM inputs, which need 50 ps. The LVT delay cells, barred
# for other steps, are freed for this repair alone, where one stands for two or three
# buffers.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement

# TREE AND TIMING
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
