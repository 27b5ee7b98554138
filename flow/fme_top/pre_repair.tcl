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
