# LANES
# The lanes form a 2x2 array flush with the core's corners, each with its pin edge
# facing the spine and its clock pin next to the hub: u_lane0 MY (NW), u_lane1 R0 (NE),
# u_lane2 R180 (SW) and u_lane3 MX (SE). Placed exactly at the corners, their M4 pins
# missed the top's tracks and the router found no access to 1,732 of them, so each lane
# is snapped to the tracks and kept inside the core.
source [file join [file dirname [info script]] .. scripts macro_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set lanes [macros_of $block fme_lane]
if {[llength $lanes] != 4} {
    error "macros.tcl: expected 4 lanes, found [llength $lanes]"
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set east_x [expr {$core_right - $lane_width}]
set north_y [expr {$core_top - $lane_height}]
foreach inst $lanes {x y orient} [list \
        $core_left $north_y MY \
        $east_x $north_y R0 \
        $core_left $core_bottom R180 \
        $east_x $core_bottom MX] {
    place_inside $block $inst $x $y $orient
}

# PLAIN CHANNEL
# The channel between the lane rows carries wires only. Its rows are cut back to the
# spine, so that neither cells nor taps land beside the lanes.
set spine_left [expr {$core_left + $lane_width}]
set spine_right [expr {$core_right - $lane_width}]
set channel_bottom [expr {round(($core_bottom + $lane_height) * $dbu)}]
set channel_top [expr {round(($core_top - $lane_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} continue
    set site [$row getSite]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set first [expr {int(ceil(($spine_left * $dbu - [$box xMin]) / double($site_width)))}]
    set last [expr {int(floor(($spine_right * $dbu - [$box xMin]) / double($site_width)))}]
    set x [expr {[$box xMin] + $first * $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {$last - $first}] $site_width
}

# WINDOW STORE
# The window macros are taken in name order, which is the RTL's macro number m: window
# m / 4 (A north, B south), pair (m / 2) mod 2 (upper, lower row) and column m mod 2.
# In each window the left column is MY and the right R0, so both face a 24 um channel
# where each pair's word joins. Window A sits under the FIFO band at the north pins and
# window B against the core's south edge, with the hub between them.
set channel 24.0
set windows [macros_of $block fakeram_256x64]
if {[llength $windows] != 8} {
    error "macros.tcl: expected 8 fakeram_256x64 at the top, found [llength $windows]"
}
lassign [size_of [lindex $windows 0]] macro_width macro_height
set middle [expr {($spine_left + $spine_right) / 2}]
set left_x [expr {$middle - $channel / 2 - $macro_width}]
set right_x [expr {$middle + $channel / 2}]
# The two rows of a window stand 2 um apart, because abutted rows break the M4 spacing
# between the pins at their corners.
set row_gap 2.0
set a_top [expr {$core_top - $::env(FIFO_BAND)}]
set row_y [list [expr {$a_top - $macro_height}] [expr {$a_top - 2 * $macro_height - $row_gap}] \
               [expr {$core_bottom + $macro_height + $row_gap}] $core_bottom]
set number 0
foreach inst $windows {
    set y [lindex $row_y [expr {2 * ($number / 4) + ($number / 2) % 2}]]
    if {$number % 2} {
        place_inside $block $inst $right_x $y R0
    } else {
        place_inside $block $inst $left_x $y MY
    }
    incr number
}

# SPINE STRIPS
# Beside the windows, the strips between the lanes' and the macros' halos hold 2.3 um of
# rows and are the only vertical ways between the hub and the lane pins and source wires
# south and north of it. Filled with the source router's registers, they overflowed
# global routing where they open into the hub at the windows' corners. Their rows are
# cut back to the window columns, so that they carry wires only.
set strip_left [expr {round(($left_x - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set strip_right [expr {round(($right_x + $macro_width + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set hub_bottom [expr {round(([lindex $row_y 2] + $macro_height) * $dbu)}]
set hub_top [expr {round([lindex $row_y 1] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $hub_bottom && [$box yMin] < $hub_top} continue
    set site [$row getSite]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set first [expr {int(ceil(($strip_left - [$box xMin]) / double($site_width)))}]
    set last [expr {int(floor(($strip_right - [$box xMin]) / double($site_width)))}]
    set x [expr {[$box xMin] + $first * $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {$last - $first}] $site_width
}

foreach inst [concat $lanes $windows] {
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
