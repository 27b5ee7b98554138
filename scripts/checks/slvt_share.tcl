source [file dirname [info script]]/inputs.tcl
set check "SLVT share"
set limit 32.0
set copies 4

# COUNTS
# Taps, fillers and decaps are no logic and are not counted. Over the engine each lane
# counts four times.
proc count_cells {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    list $cells $slvt
}

# LANE
set lane_def [require_env $check CHECK_LANE_DEF]
set top_def [require_env $check CHECK_TOP_DEF]
set lane_lef [require_env $check CHECK_LANE_LEF]
require_file $check $top_def
require_file $check $lane_lef
set block [read_layout $check $lane_def]
lassign [count_cells $block] lane_cells lane_slvt
odb::dbChip_destroy [[ord::get_db] getChip]

# TOP
set block [read_layout $check $top_def [list $lane_lef]]
lassign [count_cells $block] top_cells top_slvt
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fme_lane"} {
        incr lanes
    }
}
if {$lanes != $copies} {
    check_fail $check "the top holds $lanes lanes, not $copies"
}

# VERDICT
set misses 0
foreach {name cells slvt} [list fme_lane $lane_cells $lane_slvt fme_top $top_cells $top_slvt \
                               engine [expr {$top_cells + $copies * $lane_cells}] [expr {$top_slvt + $copies * $lane_slvt}]] {
    if {!$cells} {
        check_fail $check "$name has no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT share %s: %d of %d cells, %.1f%% (limit %.0f%%)" $name $slvt $cells $share $limit]
    if {$share > $limit} {
        incr misses
    }
}
if {$misses} {
    check_fail $check "$misses of 3 counts over $limit%"
}
puts "PASS $check"
