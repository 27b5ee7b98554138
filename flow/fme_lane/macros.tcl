# PLANE STORE
# The four plane macros stand as two columns against the north and south edges, with the
# read and write region between them. The east pair (m1 R0 north, m3 MX south) has its
# pins on its west edges, the west pair (m0 MY north, m2 R180 south) on its east edges,
# so every macro's pins face the region, with the read pins on the half of each edge
# nearer the lane's middle row. The region's width follows from the share of the cells
# that it holds (specification, Release 1.2, Lane floorplan). No macro turns by 90
# degrees, so their M4 supply bars cross the vertical M5 straps.
set region 75.0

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

set east_x [expr {$core_right - $width}]
set west_x [expr {$east_x - $region - $width}]
set top_y [expr {$core_top - $height}]
set bottom_y $core_bottom
foreach inst $planes {x y orient} [list \
        $west_x $top_y MY \
        $east_x $top_y R0 \
        $west_x $bottom_y R180 \
        $east_x $bottom_y MX] {
    place_inside $block $inst $x $y $orient
}

# SOURCE STORE
# The source macro stands unrotated against the north edge between the port registers
# and the west pair, with its pins facing west towards the source ports and the SATD tree,
# about 45% of the way from the core's west edge to the west pair. Its west edge is then
# moved to the nearest place a quarter of the strap pitch west of a pair of the lane's
# M5 straps (pdn.tcl: centres 1.5 um from the core's edge and 0.192 um apart, every
# 5.4 um). A strap pair just inside the pin edge puts its vias on the macro's M4 supply
# bars beside the pins' wires, 37 nm from them against the 40 nm rule (M4.S.2). A
# quarter pitch keeps every strap at least 1.2 um from the pin edge and clear of the
# extra strap that pdn.tcl puts outside the macro's halo.
set strap_offset 1.5
set strap_pitch 5.4
set strap_pair_centre 0.096
set sources [macros_of $block fakeram7_128x64]
if {[llength $sources] != 1} {
    error "macros.tcl: expected 1 fakeram7_128x64 in the lane, found [llength $sources]"
}
set source [lindex $sources 0]
lassign [size_of $source] source_width source_height
set source_goal [expr {$core_left + 0.45 * ($west_x - $core_left)}]
set first_place [expr {$core_left + $strap_offset + $strap_pair_centre - $strap_pitch / 4.0}]
set source_x [expr {$first_place + round(($source_goal - $first_place) / $strap_pitch) * $strap_pitch}]
place_inside $block $source $source_x [expr {$core_top - $source_height}] R0

# WEST GAP
# The gap between the west pair's rows is the only way between the two sides of the lane
# on the horizontal layers. Global placement holds it to 25%, as release 1.0 held its
# data gap, so that its tracks stay for the wires.
set blockage [odb::dbBlockage_create $block [expr {round(($west_x - 2) * $dbu)}] \
                  [expr {round(($bottom_y + $height) * $dbu)}] [expr {round(($west_x + $width + 2) * $dbu)}] \
                  [expr {round($top_y * $dbu)}]]
$blockage setMaxDensity 25

# DIE MARGINS OVER THE PLANE MACROS
# The strips between the core and the die above and below the macros are two gcells high,
# and in release 1.0 the global router sent words through them and overflowed there. M2
# and M4 are closed in them from the west pair to the east edge. They stop a fifth of a row short of the core,
# which keeps the edge rails' vias to the straps.
set die [$block getDieArea]
set tech [$block getTech]
set clearance [expr {round(0.054 * $dbu)}]
foreach layer_name {M2 M4} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {round(($west_x - 2) * $dbu)}] [expr {[$core yMax] + $clearance}] \
        [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer [expr {round(($west_x - 2) * $dbu)}] [$die yMin] \
        [$die xMax] [expr {[$core yMin] - $clearance}]
}

foreach inst [concat $planes $sources] {
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
