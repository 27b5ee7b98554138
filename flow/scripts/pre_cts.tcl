# MACRO CLOCK PINS
# The tree builder gives SRAM clock pins a macro tree of their own, whose arrival drifts
# from the registers'. An SRAM whose clock comes through its own clock gate keeps the
# gate's output, and the gate's clock input leaves the clock net here; any other SRAM
# clock pin leaves its net. Both join the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "pre_cts.tcl: [$inst getName]/clk is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        if {[llength [$net getITerms]] != 2} {
            error "pre_cts.tcl: the clock gate of [$inst getName] drives more than its SRAM"
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        lappend ::macro_clock_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
        $gate_clock disconnect
        continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock: [llength $::macro_clock_pins] SRAM clock pins and [llength $::macro_clock_gates] SRAM clock gates taken off the tree"

# CLOCK ROUTING RULE
# Global routing gives clock nets twice the width and spacing on the layers of
# CLOCK_NDR_LAYERS (M6 and M7 at the top, none in the lane). The detailed router writes
# them at the least width without the rule's spacing (DRT-9973), so the rule costs only
# global-route tracks.
set clock_layers $::env(CLOCK_NDR_LAYERS)
if {$clock_layers ne ""} {
    create_ndr -name clock_double -width [list $clock_layers *2] -spacing [list $clock_layers *2]
}
