# SPARE CELL GROUPS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach $::env(SPARE_REACH)
set pitch $::env(SPARE_PITCH)
set row_distance 10.0
set sample_step 2.0

set full_mix {
    INVx2 4 BUFx2 4 BUFx4 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2
    AOI22x1 2 OAI22x1 2 XOR2x1 2 AO22x1 2 SDFHx1 2
}
switch -- $::env(SPARE_MIX) {
    full {
        set mix $full_mix
        set tie_count 4
    }
    half {
        set mix [dict map {type count} $full_mix { expr {$count / 2} }]
        set tie_count 2
    }
    default {
        error "spare_cells.tcl: SPARE_MIX is '$::env(SPARE_MIX)', not full or half"
    }
}
set suffix _ASAP7_75t_L
set tie_master [$db findMaster TIELOx1$suffix]

# Group contents in placing order
# Each tie drives a run of consecutive inputs and stands just ahead of the cells that
# take them, so its net stays within a few micrometres.
set cells {}
set input_total 0
dict for {type count} $mix {
    set master [$db findMaster $type$suffix]
    if {$master eq "NULL"} {
        error "spare_cells.tcl: no master $type$suffix"
    }
    set inputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
    }]
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $type $index $master $inputs]
        incr input_total [llength $inputs]
    }
}
set sequence {}
set input_index 0
set next_tie 0
foreach cell $cells {
    lassign $cell type index master inputs
    set pins {}
    foreach pin $inputs {
        set tie [expr {$input_index * $tie_count / $input_total}]
        while {$next_tie <= $tie} {
            lappend sequence [list tie $next_tie $tie_master {}]
            incr next_tie
        }
        lappend pins [list $pin $tie]
        incr input_index
    }
    lappend sequence [list $type $index $master $pins]
}
set group_width 0
foreach item $sequence {
    incr group_width [[lindex $item 2] getWidth]
}

# Split the sequence over two rows of about equal width
set lower_items {}
set upper_items {}
set width 0
foreach item $sequence {
    if {$width < $group_width / 2} {
        lappend lower_items $item
    } else {
        lappend upper_items $item
    }
    incr width [[lindex $item 2] getWidth]
}
set lower_widths [lmap item $lower_items { [lindex $item 2] getWidth }]
set upper_widths [lmap item $upper_items { [lindex $item 2] getWidth }]

# ROWS
# Rows that share a y form one line of segments, each segment with its own site grid.
set lines {}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x
    dict set lines $y orient [$row getOrient]
    dict set lines $y height [$box dy]
    dict lappend segments $y [list [$box xMin] [$box xMax] $origin_x [$site getWidth]]
}
if {![dict size $lines]} {
    error "spare_cells.tcl: the block has no rows"
}
set ::spare_line_ys [lsort -integer [dict keys $lines]]
set ::spare_row_height [dict get $lines [lindex $::spare_line_ys 0] height]

# Free intervals {low high origin site_width} of every line
set ::spare_free {}
foreach y $::spare_line_ys {
    dict set ::spare_free $y [lsort -integer -index 0 [dict get $segments $y]]
}

proc subtract_interval {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end origin site
        if {$end <= $low || $start >= $high} {
            lappend result $interval
            continue
        }
        if {$start < $low} {
            lappend result [list $start $low $origin $site]
        }
        if {$end > $high} {
            lappend result [list $high $end $origin $site]
        }
    }
    return $result
}

proc block_area {xmin ymin xmax ymax} {
    set first [lsearch -sorted -integer -bisect $::spare_line_ys [expr {$ymin - $::spare_row_height}]]
    foreach y [lrange $::spare_line_ys [expr {max($first, 0)}] end] {
        if {$y >= $ymax} break
        if {$y + $::spare_row_height <= $ymin} continue
        dict set ::spare_free $y [subtract_interval [dict get $::spare_free $y] $xmin $xmax]
    }
}

# OBSTACLES
# Placed cells (taps among them), macros with their halos and hard placement blockages.
# A blockage with a density limit of 25% or less marks a gap that is kept for wires, such
# as the lane's west gap, and takes no spares either; one with a higher limit still takes
# cells, so spares may stand in it.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        block_area [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    } else {
        block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 25} continue
    set box [$blockage getBBox]
    block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Positions of cells of the given widths packed from start along one line, or an
# empty list where they do not fit.
proc pack_line {intervals start widths} {
    set positions {}
    set cursor $start
    foreach width $widths {
        set found 0
        foreach interval $intervals {
            lassign $interval low high origin site
            if {$high < $cursor + $width} continue
            set x [expr {max($cursor, $low)}]
            set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
            if {$x + $width > $high} continue
            lappend positions $x
            set cursor [expr {$x + $width}]
            set found 1
            break
        }
        if {!$found} {
            return {}
        }
    }
    return $positions
}

# The free place nearest a target {x y} in dbu for a group on two adjacent lines, as
# {lower_y lower_positions upper_positions centre_x centre_y}, or an empty list.
# Each line's cells may spread over at most 2 um more than their width, enough to step
# over a tap cell.
proc find_place {target lower_widths upper_widths search dbu} {
    lassign $target target_x target_y
    set row_height $::spare_row_height
    set lower_width [tcl::mathop::+ {*}$lower_widths]
    set upper_width [tcl::mathop::+ {*}$upper_widths]
    set slack [expr {round(2.0 * $dbu)}]
    set step [expr {round(0.54 * $dbu)}]
    set pairs {}
    foreach y $::spare_line_ys {
        if {![dict exists $::spare_free [expr {$y + $row_height}]]} continue
        set distance [expr {abs($y + $row_height - $target_y)}]
        if {$distance <= $search} {
            lappend pairs [list $y $distance]
        }
    }
    set best {}
    set best_cost Inf
    foreach pair [lsort -real -index 1 $pairs] {
        lassign $pair y distance
        if {$distance >= $best_cost} break
        set lower [dict get $::spare_free $y]
        set upper [dict get $::spare_free [expr {$y + $row_height}]]
        for {set shift 0} {$shift <= $search} {incr shift $step} {
            if {hypot($distance, $shift) >= $best_cost} break
            set found 0
            foreach offset [lsort -unique [list $shift [expr {-$shift}]]] {
                set centre [expr {$target_x + $offset}]
                set lower_at [pack_line $lower [expr {round($centre - $lower_width / 2.0)}] $lower_widths]
                if {![llength $lower_at]} continue
                set lower_end [expr {[lindex $lower_at end] + [lindex $lower_widths end]}]
                if {$lower_end - [lindex $lower_at 0] > $lower_width + $slack} continue
                set upper_at [pack_line $upper [expr {round($centre - $upper_width / 2.0)}] $upper_widths]
                if {![llength $upper_at]} continue
                set upper_end [expr {[lindex $upper_at end] + [lindex $upper_widths end]}]
                if {$upper_end - [lindex $upper_at 0] > $upper_width + $slack} continue
                set left [expr {min([lindex $lower_at 0], [lindex $upper_at 0])}]
                set right [expr {max($lower_end, $upper_end)}]
                set centre_x [expr {($left + $right) / 2.0}]
                set centre_y [expr {$y + $row_height}]
                set cost [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $y $lower_at $upper_at $centre_x $centre_y]
                }
                set found 1
            }
            if {$found} break
        }
    }
    return $best
}

# Creates a group at a place from find_place. Each tie comes ahead of the cells that
# its net reaches, so the net exists when they are connected.
proc make_group {block number place lines lower_items upper_items} {
    lassign $place y lower_at upper_at
    set nets {}
    set insts {}
    foreach line_y [list $y [expr {$y + $::spare_row_height}]] items [list $lower_items $upper_items] \
            positions [list $lower_at $upper_at] {
        set orient [dict get $lines $line_y orient]
        foreach item $items x $positions {
            lassign $item type index master pins
            if {$type eq "tie"} {
                set inst [odb::dbInst_create $block $master "SPARE_g${number}_tie$index"]
                set net [odb::dbNet_create $block "SPARE_g${number}_lo$index"]
                [$inst findITerm L] connect $net
                dict set nets $index $net
            } else {
                set inst [odb::dbInst_create $block $master "SPARE_g${number}_${type}_$index"]
                foreach pin $pins {
                    lassign $pin pin_name tie
                    [$inst findITerm $pin_name] connect [dict get $nets $tie]
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $line_y
            $inst setPlacementStatus FIRM
            lappend insts $inst
            set box [$inst getBBox]
            block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    # Kept from every later step only once they are wired, since a dont_touch instance
    # refuses new connections.
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    dict for {index net} $nets {
        $net setDoNotTouch 1
    }
    return [llength $insts]
}

# ROW SAMPLES
# A point every 2 um along the middle of every row, with its distance to the nearest
# group so far.
set ::spare_samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set step [expr {$sample_step * $dbu}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
        lappend ::spare_samples [list $x $y Inf]
    }
    lappend ::spare_samples [list [$box xMax] $y Inf]
}

proc cover_samples {centre_x centre_y} {
    set ::spare_samples [lmap sample $::spare_samples {
        lassign $sample x y nearest
        list $x $y [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }]
}

proc worst_sample {} {
    set worst {0 0 0}
    foreach sample $::spare_samples {
        if {[lindex $sample 2] > [lindex $worst 2]} {
            set worst $sample
        }
    }
    return $worst
}

# GRID GROUPS
# Grid points sit at the centres of the largest tiles of at most SPARE_PITCH a side that
# divide the core evenly. A point with no row within 10 um lies over a macro or a
# channel without rows and is dropped.
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($core_width / $pitch))}]
set grid_rows [expr {int(ceil($core_height / $pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]
puts [format "spares: grid of %d x %d points, pitch %.2f x %.2f um, mix %s, %d cells a group" \
          $columns $grid_rows $pitch_x $pitch_y $::env(SPARE_MIX) [llength $sequence]]

set search [expr {$reach * $dbu}]
set groups {}
set dropped 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set point_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x * $dbu}]
        set point_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y * $dbu}]
        set nearest_row Inf
        foreach row [$block getRows] {
            set box [$row getBBox]
            set dx [expr {max([$box xMin] - $point_x, 0, $point_x - [$box xMax])}]
            set dy [expr {max([$box yMin] - $point_y, 0, $point_y - [$box yMax])}]
            set nearest_row [expr {min($nearest_row, hypot($dx, $dy) / $dbu)}]
        }
        if {$nearest_row > $row_distance} {
            incr dropped
            continue
        }
        set place [find_place [list $point_x $point_y] $lower_widths $upper_widths $search $dbu]
        if {![llength $place]} {
            error [format "spare_cells.tcl: no free place within %s um of grid point (%.1f, %.1f) um" \
                       $reach [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
        }
        set number [llength $groups]
        set count [make_group $block $number $place $lines $lower_items $upper_items]
        lassign [lrange $place 3 4] centre_x centre_y
        cover_samples $centre_x $centre_y
        lappend groups [list $number $centre_x $centre_y $count grid]
    }
}

puts "spares: $dropped grid points dropped with no row within $row_distance um"

# FILL GROUPS
# The sample farthest from every group seeds the next group, which is placed at the
# centre of the samples still out of reach around the seed, so that it covers the most
# of them rather than sitting on a row end.
set limit [expr {$reach * $dbu}]
for {set round 0} {$round < 1000} {incr round} {
    lassign [worst_sample] seed_x seed_y worst
    if {$worst <= $limit} break
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach sample $::spare_samples {
        lassign $sample x y nearest
        if {$nearest > $limit && hypot($x - $seed_x, $y - $seed_y) <= $limit} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set place [find_place $target $lower_widths $upper_widths $search $dbu]
    if {![llength $place] || hypot([lindex $place 3] - $seed_x, [lindex $place 4] - $seed_y) > $limit} {
        set place [find_place [list $seed_x $seed_y] $lower_widths $upper_widths $search $dbu]
    }
    if {![llength $place] || hypot([lindex $place 3] - $seed_x, [lindex $place 4] - $seed_y) > $limit} {
        error [format "spare_cells.tcl: no free place for a group within %s um of the row at (%.1f, %.1f) um" \
                   $reach [expr {$seed_x / $dbu}] [expr {$seed_y / $dbu}]]
    }
    set number [llength $groups]
    set count [make_group $block $number $place $lines $lower_items $upper_items]
    lassign [lrange $place 3 4] centre_x centre_y
    cover_samples $centre_x $centre_y
    lappend groups [list $number $centre_x $centre_y $count fill]
}

# Supply pins
global_connect

# REPORT
foreach group $groups {
    lassign $group number centre_x centre_y count origin
    puts [format "spares: SPARE_g%d at (%.2f, %.2f) um, %d cells, %s" \
              $number [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $count $origin]
}
set level_cells 0
foreach inst [$block getInsts] {
    if {[string match SPARE_* [$inst getName]]} continue
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr level_cells
    }
}
set by_type {}
set spare_count 0
dict for {type count} $mix {
    lappend by_type "$type [expr {$count * [llength $groups]}]"
    incr spare_count [expr {$count * [llength $groups]}]
}
set worst_reach [expr {[lindex [worst_sample] 2] / $dbu}]
puts [format "spares: %d groups, %d spares (%s) and %d ties, %.2f%% of %d cells, worst reach %.1f um" \
          [llength $groups] $spare_count [join $by_type ", "] [expr {$tie_count * [llength $groups]}] \
          [expr {100.0 * $spare_count / $level_cells}] $level_cells $worst_reach]
if {$worst_reach > $reach} {
    error [format "spare_cells.tcl: a row lies %.1f um from the nearest group, over %s um" $worst_reach $reach]
}
