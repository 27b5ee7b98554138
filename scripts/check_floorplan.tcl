# TARGETS
set targets {
    fme_lane {
        utilization 53 top_layer M5 supply_layer M5 pair_channel 75
        pins {west *}
        first_pin {core_clk south}
        chains {core_clk {0 7}}
    }
    fme_top {
        top_layer M7 supply_layer M9 pair_channel 24 row_channel 12 aspect {1.5 1.7}
        pins {west {cmd_* src_* core_rst_n} east {res_*} north {core_clk fabric_clk fabric_rst_n ref_*}
              south {scan_*}}
        orients {u_lane0 MY u_lane1 R0 u_lane2 R180 u_lane3 MX}
        chains {core_clk {32 37} fabric_clk {38 39}}
    }
}

# DESIGN
# CHECK_STAGE names a database of the flow. CHECK_DEF with CHECK_LEFS reads a DEF
# instead, for a session without the layout tool's database reader.
if {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
}
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
    puts "FAIL no targets for $design"
    exit 1
}
set target [dict get $targets $design]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set notes {}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc fail {text} {
    global failures
    lappend failures $text
}

# UTILIZATION
# Cells, taps and macros over the core. The layout must not exceed the target, and the
# outline must have been sized for it.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
                   $utilization $cell_area $macro_area $core_area]
if {[dict exists $target utilization]} {
    set planned [dict get $target utilization]
    if {$utilization > $planned + 0.5} {
        fail [format "utilization %.1f%% is over the %s%% target" $utilization $planned]
    }
    if {![info exists ::env(PLANNED_UTILIZATION)] || $::env(PLANNED_UTILIZATION) != $planned} {
        fail "the outline is not sized for $planned% utilization (PLANNED_UTILIZATION)"
    }
}
if {[dict exists $target aspect]} {
    lassign [dict get $target aspect] low high
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lappend notes [format "aspect %.2f" $aspect]
    if {$aspect < $low || $aspect > $high} {
        fail [format "aspect %.2f outside %s to %s" $aspect $low $high]
    }
}

# KEEP-OUTS
# No cell may enter a macro's halo, and the pin channel between the columns of a macro
# pair must keep its width.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# SRAM PAIRS
# Two SRAMs in one row whose pin edges face each other form a pair; the gap between
# them is the pin channel. Every SRAM of a pair-channel target must have its partner.
set srams {}
foreach macro $macros {
    if {[string match fakeram* [[$macro getMaster] getName]]} {
        lappend srams $macro
    }
}
proc pin_side {orient} {
    expr {$orient in {R0 MX} ? "west" : "east"}
}
if {[dict exists $target pair_channel]} {
    set wanted [dict get $target pair_channel]
    foreach sram $srams {
        if {[[$sram getMaster] getName] ne "fakeram_256x64"} continue
        set box [$sram getBBox]
        set partner ""
        foreach other $srams {
            if {$other eq $sram || [[$other getMaster] getName] ne "fakeram_256x64"} continue
            set other_box [$other getBBox]
            if {abs([$other_box yMin] - [$box yMin]) > $dbu} continue
            if {[pin_side [$sram getOrient]] eq "east" && [pin_side [$other getOrient]] eq "west" && [$other_box xMin] > [$box xMax]} {
                set partner [um [expr {[$other_box xMin] - [$box xMax]}]]
            }
            if {[pin_side [$sram getOrient]] eq "west" && [pin_side [$other getOrient]] eq "east" && [$other_box xMax] < [$box xMin]} {
                set partner [um [expr {[$box xMin] - [$other_box xMax]}]]
            }
        }
        if {$partner eq ""} {
            fail "[$sram getName] ([$sram getOrient]) has no partner facing its pins"
        } elseif {abs($partner - $wanted) > 1.0} {
            fail [format "[$sram getName] faces its partner across %.2f um, not about %s" $partner $wanted]
        }
    }
}

# MACRO ORIENTATION
foreach macro $macros {
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        fail "[$macro getName] is turned by 90 degrees ([$macro getOrient])"
    }
}
if {[dict exists $target orients]} {
    dict for {name orient} [dict get $target orients] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no instance $name"
        } elseif {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        }
    }
}

# ROW CHANNEL
# The plain channel between the lane rows: its height, and no cell or row beside the
# spine.
if {[dict exists $target row_channel]} {
    set lanes [lmap macro $macros { expr {[[$macro getMaster] getName] eq "fme_lane" ? $macro : [continue]} }]
    set lows {}
    set highs {}
    foreach lane $lanes {
        set box [$lane getBBox]
        if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
            lappend highs [$box yMin]
        } else {
            lappend lows [$box yMax]
        }
    }
    if {[llength $lows] != 2 || [llength $highs] != 2} {
        fail "the lanes do not form two rows"
    } else {
        set channel [um [expr {[tcl::mathfunc::min {*}$highs] - [tcl::mathfunc::max {*}$lows]}]]
        lappend notes [format "row channel %.2f um" $channel]
        if {$channel > [dict get $target row_channel]} {
            fail [format "row channel %.2f um is wider than %s um" $channel [dict get $target row_channel]]
        }
    }
}

# PIN SIDES
proc side_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr placed_pins
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        fail "port $name has no pin"
        continue
    }
    set side [side_of $bterm]
    set wanted ""
    dict for {edge patterns} [dict get $target pins] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$wanted eq ""} {
        fail "port $name has no edge in the targets"
    } elseif {$side ne $wanted} {
        fail "port $name is on the $side edge, not $wanted"
    }
}
if {[dict exists $target first_pin]} {
    lassign [dict get $target first_pin] name end
    set lowest ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
        set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
        if {$lowest eq "" || $y < $lowest_y} {
            set lowest [$bterm getName]
            set lowest_y $y
        }
    }
    if {$lowest ne $name} {
        fail "the pin at the $end end is $lowest, not $name"
    }
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
        }
    }
    dict for {layer level} $layers {
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne [dict get $target supply_layer]} {
                fail "supply pin [$bterm getName] on $layer, not [dict get $target supply_layer]"
            }
        } elseif {$level > $top_level} {
            fail "pin [$bterm getName] on $layer, above $top_layer"
        }
    }
}

# SCAN CHAINS
# Each chain is traced from scan_in[n] through the scan flops' SI and QN pins, across
# buffers, to scan_out[n].
proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# The pins and ports that a net reaches, through buffers and inverters.
proc reached_from {net} {
    set pins {}
    set ports {}
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach port [$net getBTerms] {
                lappend ports [$port getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend pins $iterm
                }
            }
        }
        set pending $next
    }
    list $pins $ports
}

# The scan flop whose SI a net reaches.
proc next_flop {net} {
    lassign [reached_from $net] pins ports
    foreach iterm $pins {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc reaches_port {net name} {
    lassign [reached_from $net] pins ports
    expr {$name in $ports}
}

# The scan set is every SDFH but the spare flops. A spare is an SDFH by master and sits
# in no chain, because its clock and scan pins are tied low until a change uses it, so
# counting it here would report it as an unstitched functional flop.
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SPARE_* [$inst getName]]} continue
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^DFFH} $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flip-flops without an asynchronous reset are not scan flops"
}
dict for {clock range} [dict get $target chains] {
    lassign $range first last
    for {set number $first} {$number <= $last} {incr number} {
        set port [$block findBTerm "scan_in\[$number\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "scan_in\[$number\] drives nothing"
            continue
        }
        set net [$port getNet]
        set length 0
        set tail ""
        while {[set flop [next_flop $net]] ne ""} {
            set name [$flop getName]
            if {![dict exists $scan_flops $name]} {
                fail "chain $number reaches $name twice or reaches a flop outside the scan set"
                break
            }
            if {[dict get $scan_flops $name]} {
                fail "$name sits in two chains"
                break
            }
            dict set scan_flops $name 1
            if {[clock_of [$flop findITerm CLK]] ne $clock} {
                fail "chain $number ($clock) holds $name on [clock_of [$flop findITerm CLK]]"
            }
            incr length
            set tail $name
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        if {!$length} {
            fail "chain $number holds no flop"
        } elseif {$net eq "NULL" || ![reaches_port $net "scan_out\[$number\]"]} {
            fail "chain $number does not end at scan_out\[$number\]"
        } elseif {[string match *stage1* $tail]} {
            fail "chain $number ends on the synchronizer stage $tail"
        }
        lappend notes "chain $number on $clock: $length flops"
    }
}
set loose [llength [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]]
if {$loose} {
    fail "$loose scan flops sit in no chain"
}

# VERDICT
foreach note $notes {
    puts "note: $note"
}
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "floorplan and scan check of $design: [llength $failures] misses"
    exit 1
}
puts "floorplan and scan check of $design: passed"
