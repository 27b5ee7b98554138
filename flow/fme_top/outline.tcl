# CELL SELECTION
# The floorplan step resizes cells before any later step bars cells, so the barred
# cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE FROM THE LANE
# Two lane columns flank the spine and two lane rows flank the plain channel. The lanes
# sit flush with the core's edges, and the core sits four rows inside the die.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lane [$db findMaster fme_lane]
if {$lane eq "NULL"} {
    error "outline.tcl: the lane's abstract is not loaded"
}
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

set site NULL
foreach lib [$db getLibs] {
    if {$site eq "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set spine [expr {ceil($::env(SPINE_WIDTH) / $site_width) * $site_width}]
set channel [expr {ceil($::env(CHANNEL_HEIGHT) / $row_height) * $row_height}]
set width [expr {2 * $lane_width + $spine}]
set height [expr {2 * $lane_height + $channel}]
set margin [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: lane %.3f x %.3f um, spine %.3f um, channel %.3f um" $lane_width $lane_height $spine $channel]
puts [format "outline: die %.3f x %.3f um, aspect %.2f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}] \
          [expr {($width + 2 * $margin) / ($height + 2 * $margin)}]]
