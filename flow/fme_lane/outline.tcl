# CELL SELECTION
# The floorplan step resizes cells before any later step bars cells, so the barred
# cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE FROM THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flop_count
    }
}

# The scan step swaps each DFFHQN for the larger SDFH of the same size.
set scan_growth [expr {$flop_count * ([master_area [$db findMaster SDFHx1_ASAP7_75t_L] $dbu]
                                      - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L] $dbu])}]
set planned_area [expr {$macro_area + ($cell_area + $scan_growth) * $::env(PLANNED_GROWTH)}]
set core_area [expr {$planned_area * 100.0 / $::env(PLANNED_UTILIZATION)}]

# Width snaps to the placement site and height to whole rows.
set site NULL
foreach lib [$db getLibs] {
    if {$site eq "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {sqrt($core_area / $::env(PLANNED_ASPECT))}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# A held core size keeps an earlier release's outline, so that the top's floorplan and
# the chip's abstract of the top stay as they were. The netlist's own size must fit it.
if {[info exists ::env(HELD_CORE_SIZE)] && $::env(HELD_CORE_SIZE) ne ""} {
    lassign $::env(HELD_CORE_SIZE) held_width held_height
    puts [format "outline: the netlist gives %.3f x %.3f um, held at %.3f x %.3f um" \
              $width $height $held_width $held_height]
    if {$held_width * $held_height < $core_area} {
        error "outline.tcl: the held core of $held_width x $held_height um is below the planned [format %.0f $core_area] um2"
    }
    set width $held_width
    set height $held_height
}

# The core sits four rows inside the die on every side.
set margin [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, planned %.0f um2" \
          $cell_area $scan_growth $macro_area $planned_area]
puts [format "outline: core %.3f x %.3f um at %s%% planned utilization" $width $height $::env(PLANNED_UTILIZATION)]
