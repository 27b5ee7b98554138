# PLANE STORE
# The four plane macros form an unrotated 2x2 group at the east end. Each row is a pair
# whose pins face a shared 24 um channel, left column MY and right column R0 above, R180
# and MX below. The rows sit flush with the core's north and south edges, and the word
# data leaves westward through the gap between them. No macro turns by 90 degrees, so
# their M4 supply bars cross the vertical M5 straps.
set channel 24.0

source [file join [file dirname [info script]] .. scripts macro_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set planes [macros_of $block fakeram_256x64]
if {[llength $planes] != 4} {
    error "macros.tcl: expected 4 fakeram_256x64 in the lane, found [llength $planes]"
}
lassign [size_of [lindex $planes 0]] width height
if {$core_top - $core_bottom < 2 * $height + 10} {
    error "macros.tcl: the core is too low for two rows of plane macros and a data gap"
}

set right_x [expr {$core_right - $width}]
set left_x [expr {$right_x - $channel - $width}]
set top_y [expr {$core_top - $height}]
set bottom_y $core_bottom
foreach inst $planes {x y orient} [list \
        $left_x $top_y MY \
        $right_x $top_y R0 \
        $left_x $bottom_y R180 \
        $right_x $bottom_y MX] {
    place_inside $block $inst $x $y $orient
}

# SOURCE STORE
# The source macro stands unrotated against the north edge between the port registers
# and the plane group, with its pins facing west towards the SATD tree.
set sources [macros_of $block fakeram7_128x64]
if {[llength $sources] != 1} {
    error "macros.tcl: expected 1 fakeram7_128x64 in the lane, found [llength $sources]"
}
set source [lindex $sources 0]
lassign [size_of $source] source_width source_height
set source_x [expr {$core_left + 0.45 * ($left_x - $core_left)}]
place_inside $block $source $source_x [expr {$core_top - $source_height}] R0

# PIN CHANNEL AND DATA GAP
# The plane group's pin channel and the gap between its rows carry every word to and
# from the macros. Filled with cells at the density of the rest, they overflowed global
# routing by 1,565 tracks, and emptied by a soft blockage they overflowed more. Global
# placement holds the channel to 40% and the gap to 25%, because the gap is the only
# way west for the words on the horizontal layers.
set channel_left [expr {$left_x + $width}]
set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] [$core yMin] \
                  [expr {round($right_x * $dbu)}] [$core yMax]]
$blockage setMaxDensity 40
set blockage [odb::dbBlockage_create $block [expr {round(($left_x - 2) * $dbu)}] \
                  [expr {round(($bottom_y + $height) * $dbu)}] [expr {round($channel_left * $dbu)}] \
                  [expr {round($top_y * $dbu)}]]
$blockage setMaxDensity 25

# DIE MARGINS OVER THE PLANE GROUP
# The strips between the core and the die above and below the group are two gcells high,
# and the global router sent words west through them and overflowed there. M2 and M4 are
# closed in them, so the words take the gap. They stop a fifth of a row short of the core,
# which keeps the edge rails' vias to the straps.
set die [$block getDieArea]
set tech [$block getTech]
set clearance [expr {round(0.054 * $dbu)}]
foreach layer_name {M2 M4} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {round(($left_x - 2) * $dbu)}] [expr {[$core yMax] + $clearance}] \
        [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer [expr {round(($left_x - 2) * $dbu)}] [$die yMin] \
        [$die xMax] [expr {[$core yMin] - $clearance}]
}

foreach inst [concat $planes $sources] {
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
