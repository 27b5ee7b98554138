# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# M1 and M2 rails follow the rows. Vertical M5 straps run over the whole core, macros
# included, and are the lane's supply pins, which the top's M6 mesh lands on.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary

# PIN-EDGE STRAPS
# The rows of the region between the plane macros' columns end at the halos of the
# macros' pin edges, where a regular strap may fall, and the read registers and the
# macros' clock buffers stand at those rail ends. Two more straps, half a micrometre
# inside the region's edges, feed each rail from both ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set lefts {}
set rights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    lappend lefts [expr {double([$box xMin]) / $dbu}]
    lappend rights [expr {double([$box xMax]) / $dbu}]
}
set channel_left [expr {[tcl::mathfunc::min {*}$rights] + 2.0}]
set channel_right [expr {[tcl::mathfunc::max {*}$lefts] - 2.0}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -number_of_straps 2 \
    -offset [expr {$channel_left + 0.5 - $core_left}] -pitch [expr {$channel_right - $channel_left - 1.0}] \
    -extend_to_boundary
puts [format "pin-edge straps at %.3f and %.3f um" [expr {$channel_left + 0.5}] [expr {$channel_right - 0.5}]]

# SOURCE MACRO STRAPS
# The rows beside the source macro end at its halo, where the source store's clock
# buffers and read registers gather. A strap half a micrometre outside the halo on
# each side feeds those rail ends.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set box [$inst getBBox]
    set source_west [expr {double([$box xMin]) / $dbu - 2.0 - 0.5 - 0.312}]
    set source_east [expr {double([$box xMax]) / $dbu + 2.0 + 0.5}]
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -number_of_straps 2 \
        -offset [expr {$source_west - $core_left}] -pitch [expr {$source_east - $source_west}] \
        -extend_to_boundary
    puts [format "source macro straps at %.3f and %.3f um" $source_west $source_east]
}

# STRAPS AGAINST MACRO PIN EDGES
# The macro grid below puts vias on a macro's M4 supply bars wherever an M5 strap crosses
# them. A strap within half a micrometre of a macro's pin edge puts such vias beside the
# pins' wires, closer than the M4 spacing rule allows, so the floorplan stops here. The
# pin edge is the macro edge nearest its signal pins.
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    set pins_west 0
    set pins_east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {abs([$pin_box xMin] - [$box xMin]) <= abs([$box xMax] - [$pin_box xMax])} {
            incr pins_west
        } else {
            incr pins_east
        }
    }
    set edge [expr {$pins_west >= $pins_east ? $west : $east}]
    for {set centre [expr {$core_left + $strap_offset}]} {$centre < $core_right} \
            {set centre [expr {$centre + $strap_pitch}]} {
        foreach strap [list $centre [expr {$centre + $strap_width + $strap_spacing}]] {
            set gap [expr {abs($strap - $edge) - $strap_width / 2.0}]
            if {$gap < 0.5} {
                error [format "pdn.tcl: an M5 strap at %.3f um stands %.3f um from the pin edge of %s at %.3f um" \
                           $strap $gap [$inst getName] $edge]
            }
        }
    }
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# MACRO GRID
# The SRAMs' supply pins are horizontal M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
