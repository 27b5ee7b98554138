# EQUIVALENCE NETLIST
# The dropped ports (scan outputs) and the tap and filler cells have no match in the
# RTL.
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
set block [ord::get_db_block]
set dropped 0
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "netlist: $::env(NETLIST_STAGE) without $dropped ports"
