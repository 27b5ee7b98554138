# TOP PINS
# Command, source and the core reset spread over the west edge, results over the east
# edge, both reaching the hub over the lanes on M6 and M7. Clocks, the fabric reset and
# the reference stream enter the north edge at the spine, and scan leaves the south
# edge at the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set lane [[ord::get_db] findMaster fme_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set spine_left [expr {double([$core xMin]) / $dbu + $lane_width}]
set spine_right [expr {double([$core xMax]) / $dbu - $lane_width}]

set placed {}

# Ports matching the patterns, in order, each bus from bit 0 up.
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        if {![llength $group]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spreads the pins evenly over one edge between two coordinates along it.
proc place_along {names edge layer from to} {
    upvar placed placed
    upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
    set step [expr {($to - $from) / [llength $names]}]
    set along [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list $die_left $along] }
            east  { set location [list $die_right $along] }
            north { set location [list $along $die_top] }
            south { set location [list $along $die_bottom] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        set along [expr {$along + $step}]
    }
}

# WEST EDGE
# From north to south: command, core reset at the hub's height, source.
set west [ports_of {src_data* src_ready src_valid core_rst_n cmd_data* cmd_ready cmd_valid}]
place_along $west west M4 [expr {$die_bottom + 2}] [expr {$die_top - 2}]

# EAST EDGE
place_along [ports_of {res_data* res_ready res_valid}] east M4 [expr {$die_bottom + 2}] [expr {$die_top - 2}]

# NORTH EDGE
# The clocks and the fabric reset sit mid-spine between the two halves of the stream.
set stream [ports_of {ref_tvalid ref_tready ref_tlast ref_tdata*}]
set half [expr {[llength $stream] / 2}]
set north [concat [lrange $stream 0 [expr {$half - 1}]] [ports_of {fabric_rst_n fabric_clk core_clk}] [lrange $stream $half end]]
place_along $north north M5 $spine_left $spine_right

# SOUTH EDGE
place_along [ports_of {scan_in* scan_en scan_out*}] south M5 $spine_left $spine_right

set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {[llength [lsort -unique $placed]] != $port_count} {
    error "pins.tcl: placed [llength [lsort -unique $placed]] of $port_count ports"
}
puts "pins: $port_count placed"
