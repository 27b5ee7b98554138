source [file dirname [info script]]/inputs.tcl
set check "channel width"
set limit 12.0

# LANES AND MACROS
set block [read_layout $check [require_env $check CHECK_TOP_DEF] [list [require_env $check CHECK_LANE_LEF]]]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "fme_lane"} {
        lappend lanes $inst
    } else {
        lappend macros $inst
    }
}
if {[llength $lanes] != 4} {
    check_fail $check "the top holds [llength $lanes] lanes, not 4"
}

# GAPS
# Two lanes face each other where their spans overlap along one axis. The gap is the
# rectangle between their facing edges over that overlap. A gap that holds no macro is
# a plain channel. The spine between the lane columns holds the window store, so it is
# reported and not limited.
proc macros_inside {x0 y0 x1 y1} {
    set count 0
    foreach macro $::macros {
        set box [$macro getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr count
        }
    }
    return $count
}

set gaps {}
foreach first $lanes {
    foreach second $lanes {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {$x1 > $x0 && $y1 <= $y0} {
            lappend gaps [list [$first getName] [$second getName] rows $x0 $y1 $x1 $y0]
        } elseif {$y1 > $y0 && $x1 <= $x0} {
            lappend gaps [list [$first getName] [$second getName] columns $x1 $y0 $x0 $y1]
        } elseif {$x1 > $x0 && $y1 > $y0} {
            check_fail $check "[$first getName] overlaps [$second getName]"
        }
    }
}
if {![llength $gaps]} {
    check_fail $check "no two lanes face each other"
}

# VERDICT
set plain 0
set misses 0
foreach gap $gaps {
    lassign $gap first second between x0 y0 x1 y1
    set width [expr {double($between eq "rows" ? $y1 - $y0 : $x1 - $x0) / $dbu}]
    set inside [macros_inside $x0 $y0 $x1 $y1]
    if {$inside} {
        puts [format "channel width %s to %s: %.2f um between the %s, with %d macros (spine, not limited)" \
                  $first $second $width $between $inside]
        continue
    }
    incr plain
    puts [format "channel width %s to %s: %.2f um between the %s, plain (limit %.0f um)" \
              $first $second $width $between $limit]
    if {$width > $limit} {
        incr misses
    }
}
if {!$plain} {
    check_fail $check "no plain channel between the lanes"
}
if {$misses} {
    check_fail $check "$misses plain channels wider than $limit um"
}
puts "PASS $check"
