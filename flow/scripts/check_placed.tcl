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
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
        lappend failures "timing setup: $message"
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
puts "placed design check: passed ([llength $macros] macros, [llength [get_ports *]] ports)"
