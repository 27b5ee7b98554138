# WEST EDGE PINS
# Every port sits on the west edge, which faces the spine once the lane is placed. The
# clock pin is at the south end, next to the hub, followed by the decision crossing and
# the other interfaces in order of their distance from the hub. Scan is at the north end.
set groups {
    {core_clk}
    {rst_n}
    {cand_valid cand_index* cand_satd*}
    {pick_valid pick_index*}
    {blk_valid blk_ready blk_loaded blk_start blk_data*}
    {res_valid res_ready res_data*}
    {src_valid src_ready src_data*}
    {win_valid win_data*}
    {scan_en scan_in* scan_out*}
}
set layer_name M4
set group_gap 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set layer [[$block getTech] findLayer $layer_name]
set track [expr {double([$layer getPitchY]) / $dbu}]

# PORTS BY GROUP
set ordered {}
set placed {}
foreach group $groups {
    set names {}
    foreach pattern $group {
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            if {$name ni $placed} {
                lappend names $name
                lappend placed $name
            }
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port matches $group"
    }
    lappend ordered [lsort -dictionary $names]
}
set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {[llength $placed] != $port_count} {
    error "pins.tcl: the groups hold [llength $placed] of $port_count ports"
}

# SPACING
# Pins are spread over the core's height on a whole number of tracks, with a gap
# between groups.
set span [expr {$core_top - $core_bottom - $group_gap * ([llength $ordered] - 1)}]
set pitch [expr {floor($span / [llength $placed] / $track) * $track}]
if {$pitch < 2 * $track} {
    error "pins.tcl: $port_count pins need more than [format %.1f $span] um of west edge"
}

set y [expr {$core_bottom + $pitch / 2}]
foreach names $ordered {
    foreach name $names {
        place_pin -pin_name $name -layer $layer_name -location [list $die_left $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    set y [expr {$y + $group_gap}]
}
puts "pins: $port_count on the west edge at [format %.3f $pitch] um"
