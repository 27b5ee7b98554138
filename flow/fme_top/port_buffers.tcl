# INPUT PORT BUFFERS
# Timing-driven global placement drops buffers, port buffers included, and left seven
# src_data ports on the source router's gates once its registers had moved into the
# hub. Each data input whose net reaches no buffer gets one again before the resizer.
set block [ord::get_db_block]
set added 0
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_name $port]
    if {$name in {core_clk fabric_clk}} continue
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
