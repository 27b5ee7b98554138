set check "flat timing"
source [file dirname [info script]]/timing_design.tcl
if {$level ne "top"} {
    check_fail $check "flat timing reads the top with its lanes, not CHECK_LEVEL $level"
}
set reports [require_env $check CHECK_REPORTS]
file mkdir $reports
set stem $reports/${mode}_$corner

# SLACK
# Register to register, macros included.
set registers [all_registers]

# The timer frees the paths of one search at the next, so each search is read into
# plain lists of slack, startpoint and endpoint at once, worst first.
proc paths {args} {
    set found {}
    foreach path [find_timing_paths {*}$args] {
        lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
    lsort -real -index 0 $found
}

proc internal_paths {delay {slack_max ""}} {
    set options [list -from $::registers -to $::registers -path_delay $delay -endpoint_path_count 1]
    if {$slack_max eq ""} {
        lappend options -group_path_count 1
    } else {
        lappend options -group_path_count 1000000 -slack_max $slack_max
    }
    paths {*}$options
}

set setup_path [lindex [internal_paths max] 0]
set hold_path [lindex [internal_paths min] 0]
if {$setup_path eq "" || $hold_path eq ""} {
    check_fail $check "no register-to-register path is timed"
}
set setup [lindex $setup_path 0]
set hold [lindex $hold_path 0]
set setup_misses [internal_paths max 0]
set hold_misses [internal_paths min 0]
set tns 0.0
foreach path $setup_misses {
    set tns [expr {$tns + [lindex $path 0]}]
}
# PORT PATHS
# The encoder core balances its own flops with the engine's, so the registers outside
# are clocked at the mean arrival over all the engine's flops, the lanes' included.
# Read flat, the SDC's port delays count from exactly that mean, so every port path is
# judged here. The top's sign-off sees the lanes as abstracts and counts from the mean
# of the top's own flops, which can lie tens of picoseconds away.
set port_inputs [all_inputs -no_clocks]
set port_outputs [all_outputs]
set port_results {}
foreach {name options} [list \
                            "input setup" [list -from $port_inputs -path_delay max] \
                            "input hold" [list -from $port_inputs -path_delay min] \
                            "output setup" [list -to $port_outputs -path_delay max] \
                            "output hold" [list -to $port_outputs -path_delay min]] {
    set worst [lindex [paths {*}$options -group_path_count 1] 0]
    if {$worst eq ""} {
        check_fail $check "no $name path is timed"
    }
    set misses [paths {*}$options -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    lappend port_results $name $worst [llength $misses]
}
set port_setup [expr {min([lindex $port_results 1 0], [lindex $port_results 7 0])}]
set port_hold [expr {min([lindex $port_results 4 0], [lindex $port_results 10 0])}]
set references {}
foreach clock [all_clocks] {
    lappend references [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

set fields {-group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 2}
report_checks -from $registers -to $registers -path_delay max {*}$fields > ${stem}_setup.rpt
report_checks -from $registers -to $registers -path_delay min {*}$fields > ${stem}_hold.rpt
report_checks -from $port_inputs -path_delay min_max {*}$fields > ${stem}_inputs.rpt
report_checks -to $port_outputs -path_delay min_max {*}$fields > ${stem}_outputs.rpt

# LANE CROSSINGS
# The two lane ports with logic between the wire and the capturing register, then the
# worst path over any lane port in each direction. The scan pins carry no data in the
# functional mode.
proc worst_through {pins delay} {
    lindex [paths -through $pins -path_delay $delay -group_path_count 1] 0
}

set crossings {}
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins [lmap lane $lanes { string cat $lane /* }]] {
    if {$mode eq "func" && [regexp {/scan_[^/]*$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
        lappend lane_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
        lappend lane_outputs $pin
    }
}
set cand_satd [get_pins [lmap lane $lanes { string cat $lane /cand_satd* }]]
set pick [get_pins [lmap lane $lanes { string cat $lane /pick_* }]]
foreach {name pins delay} [list \
                               "cand_satd to the merge's sum" $cand_satd max \
                               "best to the lane's pick" $pick max \
                               "worst into a lane, setup" $lane_inputs max \
                               "worst out of a lane, setup" $lane_outputs max \
                               "worst into a lane, hold" $lane_inputs min \
                               "worst out of a lane, hold" $lane_outputs min] {
    set found [worst_through $pins $delay]
    if {$found eq ""} {
        check_fail $check "no timed path crosses the lane boundary for $name"
    }
    lappend crossings $name $found
}
report_checks -through $cand_satd -path_delay max {*}$fields > ${stem}_cand_satd.rpt
report_checks -through $pick -path_delay max {*}$fields > ${stem}_pick.rpt

# VERDICT
puts [format "flat timing %s %s: WNS %+.1f ps, TNS %.1f ps, %d setup misses, worst hold %+.1f ps, %d hold misses (%s)" \
          $mode $corner $setup $tns [llength $setup_misses] $hold [llength $hold_misses] $clocks_text]
puts "flat timing $mode $corner: worst setup [lindex $setup_path 1] -> [lindex $setup_path 2]"
puts "flat timing $mode $corner: worst hold [lindex $hold_path 1] -> [lindex $hold_path 2]"
puts "flat timing $mode $corner: port delays count from the mean clock arrival over all flops, [join $references {, }]"
foreach {name found misses} $port_results {
    lassign $found slack from to
    puts [format "flat timing %s %s: worst %s %+.1f ps, %d misses, %s -> %s" $mode $corner $name $slack $misses $from $to]
}
foreach {name found} $crossings {
    lassign $found slack from to
    puts [format "crossing %s %s, %s: %+.1f ps, %s -> %s" $mode $corner $name $slack $from $to]
}
if {$setup < 0 || $hold < 0 || $port_setup < 0 || $port_hold < 0} {
    check_fail $check [format "%s %s has negative slack (setup %+.1f ps, hold %+.1f ps, ports %+.1f ps and %+.1f ps)" \
                           $mode $corner $setup $hold $port_setup $port_hold]
}
puts "PASS $check: $mode $corner"
