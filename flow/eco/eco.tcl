# LOAD
# The start is a copy of the release top's final database and SDC, with the tree built.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

proc eco_error {text} {
    error "eco: $text"
}

# START STATE
# Timing on the sign-off run's extraction of the start, for the record.
foreach corner {slow fast} spef [list $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
    if {![file exists $spef]} {
        eco_error "no parasitics at $spef"
    }
    read_spef -corner $corner $spef
}
puts "eco: start state on the sign-off extraction"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set fill_patterns $::env(FILL_CELLS)
proc is_fill {master} {
    foreach pattern $::fill_patterns {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Each start net's pins, so that the nets whose pins change lose their wires.
array set start_cell {}
array set start_place {}
array set start_pins {}
array set start_orient {}
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [$inst getLocation]
    set start_orient([$inst getName]) [$inst getOrient]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    set start_pins([$net getName]) [net_pins $net]
}

# SPARE CELLS
# The base's spare cells are for later metal-only changes, and this change leaves them as
# they are: their places, masters and tie nets are recorded here and checked at the end.
set spares {}
foreach inst [$block getInsts] {
    if {[string match SPARE_* [$inst getName]]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                set net [$iterm getNet]
                lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
            }
        }
        dict set spares [$inst getName] $pins
    }
}
puts "eco: [dict size $spares] spare cells in the start"

# FILL
# Fill comes out, and goes back unchanged wherever no new cell took its sites.
set fill_cells {}
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} {
        lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fill_cells] fill cells taken out"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EDITS
# The database keeps the brackets of register names escaped, as read from Verilog.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        eco_error "no instance $name"
    }
    return $inst
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# A net named in the edits: new:NET for a net of the new cells, pin:INSTANCE/PIN for the
# start's net on that pin, port:NAME for an input port, taken behind its port buffer.
proc edit_net {reference} {
    regexp {^([a-z]+):(.*)$} $reference -> kind name
    switch -- $kind {
        new {
            set net [$::block findNet "eco_$name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_$name"]
            }
            return $net
        }
        pin {
            set split [string last / $name]
            set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
            set net [[find_iterm $inst [string range $name [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL"} {
                eco_error "$name drives no net in the start"
            }
            return $net
        }
        port {
            set port [$::block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                eco_error "no input port $name"
            }
            set net [$port getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[find_iterm $buffer Y] getNet]
                }
            }
            return $net
        }
    }
    eco_error "cannot read the net reference $reference"
}

set new_cells {}
set new_flops {}
set data_nets {}
set clock_siblings [dict create]
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            # New flops are scan flops, as the layout flow makes every flop.
            if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
                set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
                set inst_name [db_name $name]
                lappend new_flops $name
            } else {
                set master [$db findMaster $master_name]
                set inst_name "eco_$name"
            }
            if {$master eq "NULL"} {
                eco_error "no master for $master_name"
            }
            if {[$block findInst $inst_name] ne "NULL"} {
                eco_error "$inst_name is already in the start"
            }
            dict set cell_name $name $inst_name
            lappend new_cells [odb::dbInst_create $block $master $inst_name]
        }
        pin {
            lassign $fields - name pin reference
            [find_iterm [find_inst [dict get $cell_name $name]] $pin] connect [edit_net $reference]
        }
        data {
            lassign $fields - name pin reference
            set iterm [find_iterm [find_inst $name] $pin]
            lappend data_nets [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [edit_net $reference]
        }
        clock {
            dict set clock_siblings [lindex $fields 1] [lrange $fields 2 end]
        }
        default {
            eco_error "cannot read the edit line: $line"
        }
    }
}
close $edits
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops, [llength $data_nets] start flops take new data"

# SWEEP
# Gates whose outputs lost every load go, and so do the gates behind them.
set removed {}
set queue $data_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential]} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set busy 1
        }
    }
    if {$busy || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates removed: $removed"

# PLACEMENT
# Each new cell starts at the centre of the placed pins that it connects to, found over
# a few rounds, since new cells also connect among themselves.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set placed {}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [expr {[$inst isPlaced]}]
}
foreach inst $new_cells {
    set placed([$inst getName]) 0
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && $placed([$other_inst getName])} {
                    lassign [inst_centre $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            set placed([$inst getName]) 1
        }
    }
}
foreach inst $new_cells {
    if {!$placed([$inst getName])} {
        eco_error "[$inst getName] connects to nothing placed"
    }
}

# CLOCK AND SCAN
# A new flop takes the leaf clock net and the scan enable of the nearest start flop of
# its clock, and joins that flop's chain just ahead of it.
set chained {}
foreach name $new_flops {
    set flop [find_inst $name]
    lassign [inst_centre $flop] x y
    set nearest ""
    set best 0
    foreach sibling_name [dict get $clock_siblings $name] {
        set sibling [find_inst $sibling_name]
        lassign [inst_centre $sibling] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sibling
            set best $distance
        }
    }
    if {![string match SDFH* [[$nearest getMaster] getName]]} {
        eco_error "$name: nearest flop [$nearest getName] of its clock is no scan flop"
    }
    [find_iterm $flop CLK] connect [[find_iterm $nearest CLK] getNet]
    [find_iterm $flop SE] connect [[find_iterm $nearest SE] getNet]
    set chain_in [find_iterm $nearest SI]
    set chain_net [$chain_in getNet]
    $chain_in disconnect
    [find_iterm $flop SI] connect $chain_net
    $chain_in connect [[find_iterm $flop QN] getNet]
    lappend chained "$name ahead of [$nearest getName]"
}
puts "eco: chains: [join $chained {; }]"

# LEGALIZATION AND REPAIR
# The start's cells are locked and dont_touch, so that legalization and repair move and
# size only new cells and add buffers. The start's nets whose pins did not change are
# dont_touch as well: on placement estimates the repair had buffered long nets of the
# release that its sign-off passed, a port net among them.
set start_status {}
set start_dont_touch {}
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        dict set start_dont_touch [$inst getName] [$inst isDoNotTouch]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![$net isDoNotTouch] && [info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: [llength $held_nets] start nets held as they are"
# A site of padding on each side of a new cell spreads their pins over the hub's M3
# tracks, where without it the incremental global route left one edge a track over.
# The setup margin, in ps, covers the gap between placement estimates and the sign-off
# extraction on the new paths from the decoder's word register, whose start flops drive
# the copied cones: with 10 ps they came out at +11.8 ps at SS in sign-off.
set_placement_padding -instances [lmap inst $new_cells {$inst getName}] -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 40
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement
check_placement -verbose
puts "eco: after repair, on parasitics estimated from placement"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach net $held_nets {
    $net setDoNotTouch 0
}

# ROUTING
# Every net whose pins changed loses its wires, and the incremental global route gives
# the detailed router new guides for them. A port net must keep its pins, so that every
# port keeps its buffer.
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]} {
        if {[llength [$net getBTerms]]} {
            eco_error "port net $name gained or lost a pin: [net_pins $net], at the start $start_pins($name)"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets with new pins"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

set route_args [list -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# FILL AND SUPPLIES
# Cells are one row high, so a fill cell can only meet a new cell in its own row.
set fresh [dict create]
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])] && ![is_fill [$inst getMaster]]} {
        set box [$inst getBBox]
        dict lappend fresh [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped {}
foreach entry $fill_cells {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $fresh $y]} {
        foreach span [dict get $fresh $y] {
            lassign $span low high
            if {$low < $x_max && $high > $x} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILL_ $fill_patterns
global_connect
puts "eco: $restored fill cells back in place, [llength $dropped] dropped under new cells: $dropped"

# START STATE BACK
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
        $inst setDoNotTouch [dict get $start_dont_touch $name]
    }
}

# The start's cells are checked against their start masters and places.
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_cell($name)] && ![is_fill [$inst getMaster]]} {
        if {[[$inst getMaster] getName] ne $start_cell($name)} {
            lappend resized $name
        }
        if {[$inst getLocation] ne $start_place($name)} {
            lappend moved $name
        }
    }
}
puts "eco: [llength $resized] start cells resized: $resized"
puts "eco: [llength $moved] start cells moved: $moved"

set spare_changes {}
dict for {name pins} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend spare_changes "$name removed"
        continue
    }
    if {[[$inst getMaster] getName] ne $start_cell($name) || [$inst getLocation] ne $start_place($name)
        || [$inst getOrient] ne $start_orient($name) || ![$inst isDoNotTouch]} {
        lappend spare_changes "$name resized, moved, turned or released"
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set now [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {$now ne $net} {
            lappend spare_changes "$name/$pin on '$now', was '$net'"
        }
    }
}
if {[llength $spare_changes]} {
    eco_error "spare cells changed: [join $spare_changes {; }]"
}
puts "eco: [dict size $spares] spare cells unchanged"

set added 0
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])] && ![is_fill [$inst getMaster]]} {
        incr added
    }
}
puts "eco: $added cells added with repair, [llength $removed] removed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
