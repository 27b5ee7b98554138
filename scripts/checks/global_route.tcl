source [file dirname [info script]]/inputs.tcl
set check "global route"
set database [require_env $check CHECK_DATABASE]
set platform [require_env $check CHECK_PLATFORM]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    require_env $check $name
}
require_file $check $database
require_file $check $platform/fastroute.tcl
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    check_fail $check "[file tail $database] holds no design"
}

# STORED ROUTES
# Detailed routing starts from the guides saved with the database. Without them an
# incremental session would route every net afresh, and the figure would not be theirs.
set routed 0
set signal 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [llength [$net getITerms]] < 2} {
        continue
    }
    incr signal
    if {[llength [$net getGuides]] > 0} {
        incr routed
    }
}
if {$routed == 0 || $routed < $signal} {
    check_fail $check "[file tail $database] stores global routes for $routed of $signal nets"
}

# CONGESTION
# The flow's layers and capacity adjustments, from the platform's script. An incremental
# session with no edits keeps every stored route, and its verbose end prints the router's
# congestion table for them.
source $platform/fastroute.tcl
global_route -start_incremental
tee -variable report {global_route -end_incremental -verbose}

set layers {}
foreach line [split $report "\n"] {
    if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> \
             layer resource demand usage horizontal vertical total]} {
        lappend layers [format "%s %s%% %s" $layer $usage $total]
    }
}
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $report -> \
          resource demand usage horizontal vertical overflow]} {
    check_fail $check "no congestion table in the router's report on [file tail $database]"
}
if {[llength $layers] == 0} {
    check_fail $check "no layer rows in the router's congestion table"
}
set tightest "tightest area not reported"
regexp -line {Tightest area .*$} $report tightest

# VERDICT
puts [format "global route %s (%s): %d tracks over the adjusted capacity, usage %s%%, by layer {%s}; %s" \
          [$block getName] [file tail $database] $overflow $usage [join $layers ", "] $tightest]
if {$overflow != 0} {
    check_fail $check "[$block getName] overflows by $overflow tracks (horizontal at most $horizontal, vertical $vertical)"
}
puts "PASS $check: [$block getName]"
