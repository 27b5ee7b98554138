# CHAINS BY LOCATION
# SCAN_CHAINS lists each clock with its chain numbers, such as core_clk:0-7. The scan
# flops of each clock are ordered along bands of two rows in alternating directions and
# cut into chains of equal length, each from scan_in[n] to scan_out[n]. The order follows
# location alone: grouping the flops by clock gate saved hold buffers after the tree but
# stretched the chain wires across the lane, which loaded the flops' outputs.
set block [ord::get_db_block]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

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
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$y / $band}] $x]
}

foreach spec $::env(SCAN_CHAINS) {
    if {![regexp {^(\w+):([0-9]+)-([0-9]+)$} $spec -> clock first last]} {
        error "scan_stitch.tcl: SCAN_CHAINS entry '$spec' is not CLOCK:FIRST-LAST"
    }
    if {![dict exists $flops $clock]} {
        error "scan_stitch.tcl: no scan flop on $clock"
    }
    set ordered [serpentine [dict get $flops $clock]]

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
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The scan output leaves its tie cell for the last flop's output.
        set out_port [$block findBTerm "scan_out\[$number\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {![llength [$old_net getBTerms]]} {
                set loads 0
                set ties {}
                foreach iterm [$old_net getITerms] {
                    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        lappend ties [$iterm getInst]
                    } else {
                        incr loads
                    }
                }
                if {!$loads} {
                    foreach tie $ties {
                        odb::dbInst_destroy $tie
                    }
                    odb::dbNet_destroy $old_net
                }
            }
        }
        $out_port connect $previous
        puts "scan: chain $number on $clock, [llength $members] flops"
    }
}
