# Instances of one master, in dictionary order of their names.
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# Width and height of an instance's master in microns.
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# place_macro puts an SRAM's pins on the M4 tracks, which can push it one track past the
# core's edge. A macro that lands outside is placed again one track further in.
proc place_inside {block inst x y orient} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {double([[[$block getTech] findLayer M4] getPitchY]) / $dbu}]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $step}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $step}]
        } else {
            return
        }
    }
    error "[$inst getName] does not fit inside the core"
}
