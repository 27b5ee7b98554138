# CHAINS BY LOCATION
# SCAN_CHAINS lists each clock with its chain numbers, such as core_clk:0-7. The scan
# flops of each clock are ordered along bands of two rows in alternating directions and
# cut into chains of equal length, each from scan_in[n] to scan_out[n]. After global
# placement the order follows location alone. Once the tree is built the hook runs again
# with ::scan_by_leaf set, and the chains are stitched anew leaf cluster by leaf cluster,
# so that neighbours in a chain share their last clock buffer and the shift paths see
# almost no skew. Grouping by clock gate alone stretched the chain wires across the lane.
set block [ord::get_db_block]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cluster_band [expr {20 * [$block getDbUnitsPerMicron]}]
set by_leaf [expr {[info exists ::scan_by_leaf] && $::scan_by_leaf}]

# The clock port that reaches an instance's clock pin through clock gates and buffers.
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

# Entries {item band x}, ordered by band and alternately by x within each band.
proc serpentine {entries} {
    set rows {}
    foreach entry $entries {
        dict lappend rows [lindex $entry 1] $entry
    }
    set ordered {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 2 [dict get $rows $row]]
        if {$reverse} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend ordered [lindex $entry 0]
        }
        set reverse [expr {!$reverse}]
    }
    return $ordered
}

# SCAN FLOPS BY CLOCK
# Spare flops are SDFH too but stay out of the chains, with every input on their
# group's tie, until a change puts one to use.
set flops {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match SPARE_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock [clock_port_of $clock_pin]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$y / $band}] $x]
    dict lappend leaves [[$clock_pin getNet] getName] [list $inst $x $y]
}

# Flops of one clock in leaf cluster order. The clusters follow their centres along
# 20 um bands, and each cluster's flops follow their own rows.
proc leaf_order {members leaves band cluster_band} {
    set clusters {}
    foreach entry $members {
        set inst [lindex $entry 0]
        dict set clusters [[[$inst findITerm CLK] getNet] getName] 1
    }
    set centres {}
    foreach leaf [dict keys $clusters] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach flop [dict get $leaves $leaf] {
            lassign $flop inst x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        lappend centres [list $leaf [expr {int($sum_y / $count / $cluster_band)}] [expr {$sum_x / $count}]]
    }
    set ordered {}
    foreach leaf [serpentine $centres] {
        set entries {}
        foreach flop [dict get $leaves $leaf] {
            lassign $flop inst x y
            lappend entries [list $inst [expr {$y / $band}] $x]
        }
        lappend ordered {*}[serpentine $entries]
    }
    return $ordered
}

foreach spec $::env(SCAN_CHAINS) {
    if {![regexp {^(\w+):([0-9]+)-([0-9]+)$} $spec -> clock first last]} {
        error "scan_stitch.tcl: SCAN_CHAINS entry '$spec' is not CLOCK:FIRST-LAST"
    }
    if {![dict exists $flops $clock]} {
        error "scan_stitch.tcl: no scan flop on $clock"
    }
    if {$by_leaf} {
        set ordered [leaf_order [dict get $flops $clock] $leaves $band $cluster_band]
    } else {
        set ordered [serpentine [dict get $flops $clock]]
    }

    set chain_count [expr {$last - $first + 1}]
    set total [llength $ordered]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set start [expr {$chain * $total / $chain_count}]
        set end [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [lrange $ordered $start $end]

        # A chain never ends on a synchronizer's first stage.
        set tail [expr {[llength $members] - 1}]
        while {$tail > 0 && [string match *stage1* [[lindex $members $tail] getName]]} {
            incr tail -1
        }
        set moved [lindex $members $tail]
        set members [concat [lreplace $members $tail $tail] [list $moved]]

        set number [expr {$first + $chain}]
        set previous [port_net $block "scan_in\[$number\]"]

        # SCAN INPUT
        # Once the tree is built each scan input also gets a buffer of its own at the port,
        # kept from repair with the port's net, so that the port meets one small pin and the
        # wire to the chain's first flop, with any hold cells on it, lies behind a driver of
        # the level's own. Without it the hold cells stood up to 110 um into the lane on the
        # port's own net, and the lane's timing view lumped that wire (up to 23 fF) into the
        # pin, which made the top's model 10.3 ps slower than flat timing on one scan input.
        # A port that already meets a buffer kept from repair (the top's input port buffers)
        # keeps it, and the chain starts behind it. The port's other loads, cells that repair
        # put there after global placement, move behind the buffer.
        if {$by_leaf} {
            set in_buffer ""
            foreach iterm [$previous getITerms] {
                set inst [$iterm getInst]
                if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "A"} {
                    set in_buffer $inst
                }
            }
            if {$in_buffer eq ""} {
                set in_name "scan_in_buffer_$number"
                if {[$block findInst $in_name] ne "NULL"} {
                    error "scan_stitch.tcl: $in_name exists already"
                }
                set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $in_name]
                set chain_net [odb::dbNet_create $block "${in_name}_out"]
                [$in_buffer findITerm Y] connect $chain_net
                set in_box [[$block findBTerm "scan_in\[$number\]"] getBBox]
                set core [$block getCoreArea]
                set in_x [expr {min(max([$in_box xMin], [$core xMin]), [$core xMax] - [[$in_buffer getMaster] getWidth])}]
                set in_y [expr {min(max([$in_box yMin], [$core yMin]), [$core yMax] - [[$in_buffer getMaster] getHeight])}]
                $in_buffer setLocation $in_x $in_y
                $in_buffer setPlacementStatus PLACED
            }
            set chain_net [[$in_buffer findITerm Y] getNet]
            foreach iterm [$previous getITerms] {
                if {[$iterm getInst] eq $in_buffer} continue
                $iterm disconnect
                $iterm connect $chain_net
            }
            if {[[$in_buffer findITerm A] getNet] eq "NULL"} {
                [$in_buffer findITerm A] connect $previous
            }
            $in_buffer setDoNotTouch 1
            $previous setDoNotTouch 1
            puts "scan: chain $number enters behind [$in_buffer getName]"
            set previous $chain_net
        }

        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # SCAN OUTPUT
        # A port must not meet logic directly, so each scan output gets a buffer of its own on
        # the last flop's output. The old driver and any chain of buffers, inverters or ties
        # that fed only the port are taken out. Once the tree is built the buffer is kept
        # from repair, which otherwise folded it into an inverter chain that also fed logic.
        set out_port [$block findBTerm "scan_out\[$number\]"]
        set net [$out_port getNet]
        if {$net ne "NULL"} {
            $out_port disconnect
        }
        while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                odb::dbNet_destroy $net
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $next
        }
        # A chain that ends far from its port gets a stronger buffer, since the leaf
        # buffer is kept from repair and drives the whole wire to the edge.
        set name "scan_out_buffer_$number"
        if {[$block findInst $name] ne "NULL"} {
            set name "scan_out_leaf_buffer_$number"
        }
        lassign [[lindex $members end] getLocation] last_x last_y
        set port_box [$out_port getBBox]
        set reach [expr {double(abs([$port_box xMin] - $last_x) + abs([$port_box yMin] - $last_y)) / [$block getDbUnitsPerMicron]}]
        set buffer_master [expr {$reach > 100.0 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
        set port_net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        if {$by_leaf} {
            $buffer setDoNotTouch 1
        }
        # A chain that ends more than 100 um from its port also gets a buffer at the port.
        # Without it the port's own drive is the far buffer through the whole wire: a lane
        # chain that ended 130 um from its west pin gave the lane's timing view a 240 ps
        # output transition at no load, and the top's wire took it over the 320 ps limit.
        if {$reach > 100.0} {
            set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
                                 "${name}_port"]
            set far_net $port_net
            set port_net [odb::dbNet_create $block "${name}_port_out"]
            [$port_buffer findITerm A] connect $far_net
            [$port_buffer findITerm Y] connect $port_net
            set core [$block getCoreArea]
            set port_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
            set port_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
            $port_buffer setLocation $port_x $port_y
            $port_buffer setPlacementStatus PLACED
            if {$by_leaf} {
                $port_buffer setDoNotTouch 1
            }
        }
        $out_port connect $port_net
        puts "scan: chain $number on $clock, [llength $members] flops"
    }

    # The output buffers join the supply nets
    global_connect
}
