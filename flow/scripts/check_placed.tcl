# DESIGN AND CONSTRAINTS
# The SDC is read afresh as sign-off reads it, with scan_en held, because the flow's own
# copy leaves scan_en free and has dropped any name that matched nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# QUERIES THAT MATCH NOTHING
# Each object query of the SDC is wrapped, so that an empty answer is recorded with the
# query that gave it.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
    rename $query ::checked_$query
    proc $query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $query]
}
unset -nocomplain ::env(FME_SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
foreach query $::empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_report
set handle [open $setup_report]
set text [read $handle]
close $handle

# Each warning lists its pins on the lines below it. The spare flops are unclocked on
# purpose: their clock pins stay on a tie until a change joins one to a leaf of the
# tree, because a flop that the tree builder may not touch would stop it. A warning
# is therefore dropped only when every pin it lists is a SPARE_ pin.
set warnings {}
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
        lappend warnings [list $message {}]
    } elseif {[regexp {^\s+(\S+)} $line -> pin] && [llength $warnings]} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
    }
}
foreach warning $warnings {
    lassign $warning message pins
    set others [lmap pin $pins { expr {[string match SPARE_* $pin] ? [continue] : $pin} }]
    if {![llength $pins] || [llength $others]} {
        lappend failures "timing setup: $message ([llength $others] of them not spare cells)"
    }
}

# MACROS
set tech [$block getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLIES
# Every supply pin is on its net, and each net's grid is one piece that reaches every
# macro. Cells are judged on the grid once they are legal, so a stage before detailed
# placement checks the grid alone.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
set legal [expr {[string match 3_5* $::env(CHECK_STAGE)] || [string match 3_place $::env(CHECK_STAGE)]}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set grid_args [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
        lappend failures "supply [$net getName]: $message"
    }
}

# SPARE CELLS
# Groups are told apart by name, SPARE_g<group>_<type>_<n> for a spare and
# SPARE_g<group>_tie<n> for a tie. A full group and its half at the top:
set full_mix {
    INVx2 4 BUFx2 4 BUFx4 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2
    AOI22x1 2 OAI22x1 2 XOR2x1 2 AO22x1 2 SDFHx1 2
}
set suffix _ASAP7_75t_L
set spare_groups {}
set spare_mix [expr {[info exists ::env(SPARE_MIX)] ? $::env(SPARE_MIX) : ""}]
switch -- $spare_mix {
    full {
        set mix $full_mix
        set tie_count 4
    }
    half {
        set mix [dict map {type count} $full_mix { expr {$count / 2} }]
        set tie_count 2
    }
    default {
        lappend failures "spares: SPARE_MIX is '$spare_mix', not full or half"
        set mix {}
        set tie_count 0
    }
}
foreach variable {SPARE_PITCH SPARE_REACH} {
    if {![info exists ::env($variable)]} {
        lappend failures "spares: $variable is not set"
        set ::env($variable) 0
    }
}
set reach $::env(SPARE_REACH)
set pitch $::env(SPARE_PITCH)

# Names, masters, status and dont_touch
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SPARE_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^SPARE_g([0-9]+)_tie[0-9]+$} $name -> group]} {
        set type tie
        if {$master ne "TIELOx1$suffix"} {
            lappend failures "spares: tie $name is a $master"
        }
    } elseif {[regexp {^SPARE_g([0-9]+)_([A-Za-z0-9]+)_[0-9]+$} $name -> group type]} {
        if {$master ne "$type$suffix"} {
            lappend failures "spares: $name is a $master, not $type$suffix"
        }
    } else {
        lappend failures "spares: $name does not follow SPARE_g<group>_<type>_<n> or SPARE_g<group>_tie<n>"
        continue
    }
    dict lappend spare_groups $group $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "spares: $name is [$inst getPlacementStatus], not FIRM or LOCKED"
    }
    if {![$inst isDoNotTouch]} {
        lappend failures "spares: $name is not dont_touch"
    }
}

# Mix and ties of each group
# Every spare input sits on a net of its own group that one SPARE_ tie drives and that
# reaches nothing but spare inputs, and every output is open.
set centres {}
dict for {group insts} $spare_groups {
    set counts {}
    set loads {}
    set xmin Inf
    set ymin Inf
    set xmax -Inf
    set ymax -Inf
    foreach inst $insts {
        set name [$inst getName]
        set box [$inst getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
        set master [[$inst getMaster] getName]
        dict incr counts [expr {[string match *_tie* $name] ? "tie" : [string map [list $suffix ""] $master]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin $name/[$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT" && ![string match *_tie* $name]} {
                if {$net ne "NULL"} {
                    lappend failures "spares: output $pin is on [$net getName], not open"
                }
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net eq "NULL"} {
                    lappend failures "spares: tie $pin drives nothing"
                    continue
                }
                if {![$net isDoNotTouch]} {
                    lappend failures "spares: tie net [$net getName] is not dont_touch"
                }
                set count 0
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    if {![regexp "^SPARE_g${group}_" [[$load getInst] getName]]} {
                        lappend failures "spares: tie net [$net getName] reaches [[$load getInst] getName], outside its group"
                    }
                    incr count
                }
                if {[llength [$net getBTerms]]} {
                    lappend failures "spares: tie net [$net getName] reaches a port"
                }
                lappend loads $count
                continue
            }
            if {$net eq "NULL"} {
                lappend failures "spares: input $pin is open"
                continue
            }
            set drivers [lmap driver [$net getITerms] { expr {[$driver isOutputSignal] ? $driver : [continue]} }]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] ||
                ![regexp "^SPARE_g${group}_tie\[0-9\]+$" [[[lindex $drivers 0] getInst] getName]]} {
                lappend failures "spares: input $pin is on [$net getName], which no single tie of SPARE_g$group drives"
            }
        }
    }
    dict for {type count} [dict merge $mix [list tie $tie_count]] {
        set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        if {$found != $count} {
            lappend failures "spares: SPARE_g$group has $found $type, not $count"
        }
    }
    foreach type [dict keys $counts] {
        if {$type ne "tie" && ![dict exists $mix $type]} {
            lappend failures "spares: SPARE_g$group holds [dict get $counts $type] $type, outside the mix"
        }
    }
    if {[llength $loads] && [tcl::mathfunc::max {*}$loads] - [tcl::mathfunc::min {*}$loads] > 1} {
        lappend failures "spares: the ties of SPARE_g$group drive [join $loads {, }] inputs, not an even share"
    }
    if {$ymax - $ymin > 2 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
        lappend failures "spares: SPARE_g$group spreads over more than two rows"
    }
    lappend centres [list [expr {($xmin + $xmax) / 2.0}] [expr {($ymin + $ymax) / 2.0}]]
}

# Group count against the grid
# The grid's tiles are the largest of at most SPARE_PITCH a side that divide the core,
# and a tile centre with a row within 10 um must have had its group.
set columns [expr {int(ceil(double([$core dx]) / ($pitch * $dbu)))}]
set grid_rows [expr {int(ceil(double([$core dy]) / ($pitch * $dbu)))}]
set grid_points 0
for {set row_index 0} {$pitch > 0 && $row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set point_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($columns)}]
        set point_y [expr {[$core yMin] + ($row_index + 0.5) * [$core dy] / double($grid_rows)}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set dx [expr {max([$box xMin] - $point_x, 0, $point_x - [$box xMax])}]
            set dy [expr {max([$box yMin] - $point_y, 0, $point_y - [$box yMax])}]
            if {hypot($dx, $dy) <= 10.0 * $dbu} {
                incr grid_points
                break
            }
        }
    }
}
if {[dict size $spare_groups] < $grid_points} {
    lappend failures "spares: [dict size $spare_groups] groups, fewer than the $grid_points grid points with rows"
}

# Reach from every row, sampled every 2 um
set worst_reach 0.0
set worst_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + 2 * $dbu}]} {
        lappend xs $x
    }
    lappend xs [$box xMax]
    foreach x $xs {
        set nearest Inf
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
        }
        if {$nearest > $worst_reach} {
            set worst_reach $nearest
            set worst_at [list $x $y]
        }
    }
}
set worst_reach [expr {$worst_reach / $dbu}]
if {$worst_reach > $reach} {
    lassign $worst_at x y
    lappend failures [format "spares: the row at (%.1f, %.1f) um is %.1f um from the nearest group, over %s um" \
                          [expr {$x / $dbu}] [expr {$y / $dbu}] $worst_reach $reach]
}
set spare_note [format "%d spare groups, worst reach %.1f um" [dict size $spare_groups] $worst_reach]

# VERDICT
set count [llength $failures]
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {$count > 50} {
    puts "FAIL and [expr {$count - 50}] more"
}
if {$count} {
    puts "placed design check: $count failures"
    exit 1
}
puts "placed design check: passed ([llength $macros] macros, [llength [get_ports *]] ports, $spare_note)"
