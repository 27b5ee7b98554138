source [file dirname [info script]]/inputs.tcl
set check "timing inputs"

# LAYOUT
set block_lefs [expr {[info exists ::env(CHECK_BLOCK_LEFS)] ? $::env(CHECK_BLOCK_LEFS) : {}}]
set block [read_layout $check [require_env $check CHECK_DEF] $block_lefs]
read_corner_libraries $check slow
if {[info exists ::env(CHECK_BLOCK_LIBS)]} {
    foreach lib $::env(CHECK_BLOCK_LIBS) {
        require_file $check $lib
        read_liberty $lib
    }
}

# NETLIST AND PARASITICS
source [require_env $check CHECK_PLATFORM]/setRC.tcl
estimate_parasitics -placement -spef_file [require_env $check CHECK_SPEF]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [require_env $check CHECK_NETLIST]
puts "PASS $check: [$block getName] from [file tail $::env(CHECK_DEF)], parasitics estimated from placement"
