source [file join [file dirname [info script]] .. scripts dont_use.tcl]

# RESET PORT BUFFERS
# Repair after placement removed the input buffer of fabric_rst_n, which left the port on
# the synchronizer's asynchronous reset pins, so the buffers on the two reset ports are
# kept as they are.
set block [ord::get_db_block]
foreach port {core_rst_n fabric_rst_n} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            puts "reset port $port: buffer [$inst getName] kept"
        }
    }
}

# INPUT PORT BUFFERS
# The repairs after placement and after the tree also removed the buffers of src_data
# ports whose registers stand in the hub, which leaves those ports on the source router's
# gates. The buffer of every data input is kept from here on.
set held 0
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_name $port]
    if {$name in {core_clk fabric_clk core_rst_n fabric_rst_n}} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
}
puts "input port buffers kept: $held"
