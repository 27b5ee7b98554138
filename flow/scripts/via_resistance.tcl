# VIA RESISTANCE
# The kit's technology LEF gives its cut layers no resistance, so extraction would take
# every via as a short. The platform's setRC.tcl gives each via's resistance for the
# placement estimates only; the same figures go on the cut layers here, so that the
# layout flow's extraction (the hold repair after routing, the final SPEF and the
# block views written from it) counts them as the sign-off's extraction does.
proc fme_set_via_resistance {} {
    set rc_file $::env(PLATFORM_DIR)/setRC.tcl
    set handle [open $rc_file]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set count 0
    foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "via resistance: $rc_file names $layer, which the technology does not have"
        }
        # setRC.tcl gives kilohms a cut; the database holds ohms.
        $cut setResistance [expr {$kohms * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "via resistance: no via in $rc_file"
    }
    puts "via resistance: $count cut layers from $rc_file"
}
fme_set_via_resistance
