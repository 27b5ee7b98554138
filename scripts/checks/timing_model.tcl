set check "timing model"
source [file dirname [info script]]/inputs.tcl

# CONDITIONS OF THE VIEWS
# The views are written from the functional SDC with FME_NO_PORT_DRIVERS set, so that
# both levels' SDCs leave out the input drivers, with FME_SCAN_EN_FREE as the layout flow
# sets it, and with propagated clocks.
set ::env(FME_NO_PORT_DRIVERS) 1
set ::env(FME_SCAN_EN_FREE) 1
set source [require_env $check CHECK_MODEL_SOURCE]
set figures [require_env $check CHECK_FIGURES]

# DESIGN
# views: the top's netlist and parasitics with the lane's timing view, as the model was
# written. flat: both netlists and the parasitics of both levels.
if {$source eq "flat"} {
    set ::env(CHECK_LEVEL) top
    set ::env(CHECK_MODE) func
    set ::env(CHECK_CLOCK_TREE) 0
    source [file dirname [info script]]/timing_design.tcl
} elseif {$source eq "views"} {
    set corner [require_env $check CHECK_CORNER]
    set top_netlist [require_env $check CHECK_TOP_NETLIST]
    set top_spef [require_env $check CHECK_TOP_SPEF]
    set lane_lib [require_env $check CHECK_LANE_LIB]
    set sdc [require_env $check CHECK_SDC]
    foreach file [list $top_netlist $top_spef $lane_lib $sdc] {
        require_file $check $file
    }
    read_corner_libraries $check $corner
    read_liberty $lane_lib
    read_verilog $top_netlist
    link_design fme_top
    read_spef $top_spef
    read_sdc $sdc
} else {
    check_fail $check "CHECK_MODEL_SOURCE is views or flat, not $source"
}

# The SDC is read without the tree flag, so that every port delay is a plain offset from
# its clock's edge and can be replaced below. The model holds no clock uncertainty.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# PORTS THE CONSTRAINTS TIME
# Each input is taken at the clock that captures it under the SDC as read, and each
# output at the clock that launches it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
        lappend inputs $name
    }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

set out [open $figures w]
set input_clocks [dict create]
foreach name $inputs {
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts $out "untimed input $name"
        continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    dict set input_clocks $name $clock
    puts $out "timed input $name $clock"
}
foreach name $outputs {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts $out "untimed output $name"
        continue
    }
    puts $out "timed output $name [get_name [get_property $path startpoint_clock]]"
}

# INPUT ARCS
# Every input gets an input delay of 0 at its clock's edge, so the setup figure is the
# data arrival less the capture clock's required time within the period, and the hold
# figure the required time less the data arrival. The writer times the resets' setup as
# an ordinary recovery check against the clock latency, so the setup exceptions from
# the inputs (the resets' bound without latency) are taken back here. An input that the
# SDC leaves unconstrained (scan_en) is tried at each clock in turn.
proc input_arcs {out names clock} {
    set period [get_property $clock period]
    foreach name $names {
        foreach edge {rise fall} {
            set options [list -${edge}_from [get_ports $name] -to $clock -group_path_count 1]
            set setup [lindex [find_timing_paths {*}$options -path_delay max] 0]
            if {$setup ne ""} {
                set value [expr {[get_property $setup arrival] - ([get_property $setup required] - $period)}]
                puts $out [format "setup %s %s %s %.3f %s" $name [get_name $clock] $edge $value \
                               [get_full_name [get_property $setup endpoint]]]
            }
            set hold [lindex [find_timing_paths {*}$options -path_delay min] 0]
            if {$hold ne ""} {
                set value [expr {[get_property $hold required] - [get_property $hold arrival]}]
                puts $out [format "hold %s %s %s %.3f %s" $name [get_name $clock] $edge $value \
                               [get_full_name [get_property $hold endpoint]]]
            }
        }
    }
}

set unconstrained {}
foreach name $inputs {
    unset_path_exceptions -setup -from [get_ports $name]
    if {[dict exists $input_clocks $name]} {
        set_input_delay 0 -clock [dict get $input_clocks $name] [get_ports $name]
    } else {
        lappend unconstrained $name
    }
}
foreach clock [all_clocks] {
    set constrained [dict keys [dict filter $input_clocks value [get_name $clock]]]
    input_arcs $out $constrained $clock
    foreach name $unconstrained {
        set_input_delay 0 -clock $clock [get_ports $name]
    }
    input_arcs $out $unconstrained $clock
}

# DELAY ARCS
# The model's clock-to-output and clock tree arcs carry no derate, since the timer that
# reads the model applies its own.
unset_timing_derate

# PORT SLEWS AND LOADS
foreach name [concat $clock_ports $inputs] {
    set port [get_ports $name]
    puts $out [format "slew %s %.3f %.3f %.3f %.3f" $name [get_property $port slew_min_rise] \
                   [get_property $port slew_max_rise] [get_property $port slew_min_fall] \
                   [get_property $port slew_max_fall]]
}
foreach name $outputs {
    with_output_to_variable text {report_net -digits 4 [get_nets -of_objects [get_ports $name]]}
    set pattern [string map {[ \\[ ] \\]} $name]
    if {![regexp -line "^\\s*$pattern output port pin (\\S+)" $text -> load]} {
        check_fail $check "no external load found on $name"
    }
    puts $out "load $name $load"
}

# CLOCK TO OUTPUT
foreach name $outputs {
    foreach delay {max min} {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay \
                                  -group_path_count 1] 0]
            if {$path eq ""} continue
            puts $out [format "output %s %s %s %s %.3f %s" $name [get_name [get_property $path startpoint_clock]] \
                           $delay $edge [get_property $path arrival] [get_full_name [get_property $path startpoint]]]
        }
    }
}

# CLOCK TREE
# Early and late arrival of each clock's rise and fall at its register clock pins, from
# the clock port's edge. A lane read as a timing view is a sink whose own tree arcs are
# added to its pin's arrival, so the pin's slew is written as well.
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} {
        set start_early [get_property $port arrival_min_$edge]
        set start_late [get_property $port arrival_max_$edge]
        set early ""
        set late ""
        foreach pin [all_registers -clock_pins -clock $clock] {
            set min [expr {[get_property $pin arrival_min_$edge] - $start_early}]
            set max [expr {[get_property $pin arrival_max_$edge] - $start_late}]
            set name [get_full_name $pin]
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "fme_lane"} {
                puts $out [format "block %s %s %s %.3f %.3f %.3f %.3f" $name [get_name $clock] $edge $min $max \
                               [get_property $pin slew_min_$edge] [get_property $pin slew_max_$edge]]
                continue
            }
            if {$early eq "" || $min < [lindex $early 0]} {
                set early [list $min $name]
            }
            if {$late eq "" || $max > [lindex $late 0]} {
                set late [list $max $name]
            }
        }
        if {$early eq ""} continue
        puts $out [format "tree %s min %s %.3f %s" [get_name $clock] $edge {*}$early]
        puts $out [format "tree %s max %s %.3f %s" [get_name $clock] $edge {*}$late]
    }
}
close $out
puts "PASS $check: figures of the $source design at $corner written to $figures"
