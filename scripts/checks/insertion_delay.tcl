set check "insertion delay"
source [file dirname [info script]]/timing_design.tcl

# LIMITS
# At the top the count starts at the top's clock pin and includes the lanes' flops.
# Inside the lane it starts at the lane's own clock pin.
set limit [dict get {top 590.0 lane 350.0} $level]
set design [dict get {top fme_top lane fme_lane} $level]

# TREE
# A database from before the tree has every register on the clock port's net.
if {!$clock_tree} {
    check_fail $check "$design $corner has ideal clocks, so there is no tree to measure"
}
set sinks [all_registers -clock_pins -clock core_clk]
if {![llength $sinks]} {
    check_fail $check "no register is clocked by core_clk"
}
set root [get_nets -quiet core_clk]
if {$root eq ""} {
    check_fail $check "no net core_clk at the clock port"
}
set on_root [llength [get_pins -quiet -of_objects $root]]
if {$on_root > [llength $sinks] / 2} {
    check_fail $check "$on_root pins hang on the core_clk port's net, so the clock has no tree"
}

# ARRIVALS
# The late arrival with the constraints' derates, at every flop and macro clock pin,
# since the targets hold at SS with 5% OCV. The clock rises at time 0 and has no source
# latency, so a sink's arrival is its insertion delay.
set largest ""
set smallest ""
set total 0.0
set macros 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {[string match */clk $name]} {
        incr macros
    }
    if {$largest eq "" || $arrival > [lindex $largest 0]} {
        set largest [list $arrival $name]
    }
    if {$smallest eq "" || $arrival < [lindex $smallest 0]} {
        set smallest [list $arrival $name]
    }
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $sinks]}]

# The plan gives the top's tree 590 - 350 = 240 ps to each lane's clock pin. It is shown
# at the driver of the lane's clock net.
foreach lane $lanes {
    set net [get_nets -of_objects [get_pins $lane/core_clk]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        check_fail $check "the clock net of $lane has [llength $driver] drivers"
    }
    puts [format "insertion delay %s %s: %.1f ps at the driver of its clock pin (plan 240 ps)" \
              $lane $corner [get_property $driver arrival_max_rise]]
}

# VERDICT
puts [format "insertion delay %s %s: largest %.1f ps, smallest %.1f ps, mean %.1f ps over %d sinks (%d macros), limit %.0f ps" \
          $design $corner [lindex $largest 0] [lindex $smallest 0] $mean [llength $sinks] $macros $limit]
puts "insertion delay $design $corner: largest at [lindex $largest 1], smallest at [lindex $smallest 1]"
if {[lindex $largest 0] > $limit} {
    check_fail $check [format "%s %s reaches %.1f ps, over %.0f ps" $design $corner [lindex $largest 0] $limit]
}
puts "PASS $check: $design $corner"
