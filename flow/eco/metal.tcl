# LOAD
# The router can't be kept off held wiring in the release database, so this session reads
# the release top's DEF, holds every other net as special wiring, routes only the nets
# whose pins change, and writes them out to be spliced into that DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(METAL_START_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc metal_error {text} {
    error "metal: $text"
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        metal_error "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        metal_error "no cell $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    metal_error "[$net getName] has no driver"
}

# The highest metal that a net's wiring reaches, so that only nets whose wiring lies
# within the opened masks are taken up and rerouted.
proc top_metal {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1
    }
    set highest 1
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    return $highest
}
set open_top [[[ord::get_db_tech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]

# NETS FROM THE NETLIST
set found [dict create {*}[read [open $::env(METAL_NETS)]]]
set register [find_inst [dict get $found register]]
set tie_net [find_net [dict get $found tie_net]]
set register_at [centre $register]

# The inverted last-word net nearest the register, then the free spare NOR2 with the
# shortest sum of its three wires: to that net's driver, to the nearest pin of an
# active-high core reset net, and to the register.
set not_last ""
foreach name [dict get $found not_last_nets] {
    set net [find_net $name]
    if {[top_metal $net] > $open_top} {
        continue
    }
    set gap [distance [centre [driver_of $net]] $register_at]
    if {$not_last eq "" || $gap < $not_last_gap} {
        set not_last $net
        set not_last_gap $gap
    }
}
if {$not_last eq ""} {
    metal_error "no inverted last-word net within $::env(METAL_TOP_LAYER)"
}
set not_last_at [centre [driver_of $not_last]]

set reset_pins {}
foreach name [dict get $found reset_nets] {
    set net [find_net $name]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [top_metal $net] > $open_top} {
        continue
    }
    foreach iterm [$net getITerms] {
        lappend reset_pins [list $net [centre [$iterm getInst]]]
    }
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match SPARE_* [$net getName]])} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_reset {at} {
    set best ""
    foreach pin $::reset_pins {
        lassign $pin net pin_at
        set gap [distance $pin_at $at]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    return $best
}

set spare ""
foreach inst [$block getInsts] {
    if {![string match SPARE_g*_NOR2x1_* [$inst getName]] || ![spare_free $inst]} {
        continue
    }
    set at [centre $inst]
    lassign [nearest_reset $at] net gap
    set cost [expr {[distance $at $not_last_at] + $gap + [distance $at $register_at]}]
    if {$spare eq "" || $cost < $spare_cost} {
        set spare $inst
        set spare_cost $cost
        set reset $net
        set reset_gap $gap
    }
}
if {$spare eq ""} {
    metal_error "no free spare NOR2"
}
set spare_at [centre $spare]
puts [format "metal: spare %s at (%.2f, %.2f) um, register %s, last word inverted on %s, reset %s %.1f um away" \
    [$spare getName] [expr {[lindex $spare_at 0] / double($dbu)}] [expr {[lindex $spare_at 1] / double($dbu)}] \
    [$register getName] [$not_last getName] [$reset getName] [expr {$reset_gap / double($dbu)}]]

# EDITS
# The register's D leaves its tie for the new data net, NOR2(reset, not last), which is
# the last-word flag with the register's synchronous reset. The tie keeps its place and
# its net, which is left with the tie's output alone.
set spare_tie [[$spare findITerm A] getNet]
set data_net [odb::dbNet_create $block last_word_data]
[$register findITerm D] disconnect
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
[$spare findITerm A] connect $reset
[$spare findITerm B] connect $not_last
[$spare findITerm Y] connect $data_net
[$register findITerm D] connect $data_net
if {[llength [$tie_net getITerms]] != 1} {
    metal_error "[$tie_net getName] still has [llength [$tie_net getITerms]] pins"
}
foreach net [list $tie_net $spare_tie] {
    if {[top_metal $net] > $open_top} {
        metal_error "[$net getName] has wiring above $::env(METAL_TOP_LAYER)"
    }
}

set rerouted [list [$tie_net getName] [$spare_tie getName] [$data_net getName] [$reset getName] [$not_last getName]]
puts "metal: nets with new pins [join $rerouted {, }]"

# HELD WIRING
# Every other net becomes special, with its wires and vias as special shapes, so that the
# router treats them as fixed and reroutes none of them.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $rerouted} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: $held nets held as special wiring"

# ROUTE
set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -allow_congestion -verbose
set drc_report $::env(METAL_REPORTS)/metal_route_drc.rpt
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
    -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    metal_error "the router left violations in $drc_report"
}

set lengths {}
foreach net [$block getNets] {
    if {[$net getName] in $rerouted && [llength [$net getITerms]] > 1} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            metal_error "[$net getName] has no route"
        }
        lappend lengths "[$net getName] [format %.1f [expr {[$wire getLength] / double($dbu)}]] um"
    }
}
puts "metal: routed [join $lengths {, }]"

# SPLICE LIST
set out [open $::env(METAL_SPLICE) w]
foreach name $rerouted {
    puts $out "replace $name"
}
close $out
write_def $::env(METAL_ROUTED_DEF)
