# MACRO CLOCK PINS
# The tree builder gives SRAM clock pins a macro tree of their own, whose arrival drifts
# from the registers'. Their pins leave the clock net here and join the register tree
# after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "pre_cts.tcl: [$inst getName]/clk is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"

# CLOCK ROUTING RULE
# Global routing gives clock nets twice the width and spacing on the layers of
# CLOCK_NDR_LAYERS (M6 and M7 at the top, none in the lane). The detailed router writes
# them at the least width without the rule's spacing (DRT-9973), so the rule costs only
# global-route tracks.
set clock_layers $::env(CLOCK_NDR_LAYERS)
if {$clock_layers ne ""} {
    create_ndr -name clock_double -width [list $clock_layers *2] -spacing [list $clock_layers *2]
}
