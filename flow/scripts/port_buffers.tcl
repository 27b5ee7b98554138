# INPUT PORT BUFFERS
# Timing-driven global placement drops buffers, port buffers included. It left seven
# src_data ports of the top on the source router's gates once its registers had moved
# into the hub, and win_data[105] of the 1.2 GHz lane on an AND gate. Each data input
# whose net reaches no buffer gets one again before the resizer.
# PORT_BUFFER_SKIP names ports that a later step buffers, such as the lane's scan inputs,
# which are stitched after global placement and buffered after the tree.
set skipped [expr {[info exists ::env(PORT_BUFFER_SKIP)] ? $::env(PORT_BUFFER_SKIP) : {}}]
set block [ord::get_db_block]
set added 0
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_name $port]
    if {$name in {core_clk fabric_clk}} continue
    set later 0
    foreach pattern $skipped {
        if {[string match $pattern $name]} {
            set later 1
        }
    }
    if {$later} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
    incr added
}
puts "input port buffers added: $added"
