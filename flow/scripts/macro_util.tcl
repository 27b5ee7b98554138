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

# place_macro puts a macro's pins on the routing tracks, which can push it one track past
# the core's edge. A macro that lands outside is placed again one track further in.
proc place_inside {block inst x y orient} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set tech [$block getTech]
    set step_x [expr {double([[$tech findLayer M5] getPitchX]) / $dbu}]
    set step_y [expr {double([[$tech findLayer M4] getPitchY]) / $dbu}]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        set inside 1
        if {[$box xMax] > [$core xMax]} {
            set x [expr {$x - $step_x}]
            set inside 0
        } elseif {[$box xMin] < [$core xMin]} {
            set x [expr {$x + $step_x}]
            set inside 0
        }
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $step_y}]
            set inside 0
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $step_y}]
            set inside 0
        }
        if {$inside} {
            return
        }
    }
    error "[$inst getName] does not fit inside the core"
}
