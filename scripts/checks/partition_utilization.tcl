source [file dirname [info script]]/inputs.tcl
set check "partition utilization"

# BAND
# The lane's outline is sized for 53% once the tree, repair and hold buffers are in. The
# band is 3 points either way. The macros are fixed, so the tolerance falls on the
# cells, where 3 points are about 8% of their planned area, half the 15% that the plan
# sets aside for that growth. A database from before the tree can lie under the band.
set planned 53.0
set tolerance 3.0
set low [expr {$planned - $tolerance}]
set high [expr {$planned + $tolerance}]

# AREA
# Standard cells with taps, and macros, over the core, as the floorplan counts them.
set block [read_layout $check [require_env $check CHECK_LANE_DEF]]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    check_fail $check "[$block getName] has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# VERDICT
puts [format "partition utilization %s: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.0f%% to %.0f%%" \
          [$block getName] $utilization $cell_area $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
    check_fail $check [format "%.1f%% lies outside %.0f%% to %.0f%%" $utilization $low $high]
}
puts "PASS $check"
