if {[llength $argv] != 1} {
    puts stderr "usage: tclsh setup_platform.tcl DESTINATION"
    exit 2
}
set destination [file normalize [lindex $argv 0]]
set source [file join $env(FLOW_HOME) platforms asap7]
if {![file isdirectory $source]} {
    puts stderr "no ASAP7 platform at $source"
    exit 1
}

# FRESH COPY
file delete -force $destination
file mkdir [file dirname $destination]
file copy $source $destination

# WITHDRAWN SHAPE
set removed {}
foreach folder {lef lib/NLDM verilog gds} {
    foreach path [glob -nocomplain -directory [file join $destination $folder] -type f *256x128*] {
        file delete $path
        lappend removed [file tail $path]
    }
}
if {![llength $removed]} {
    puts stderr "found no 256x128 view in $source, so the kit has changed: check the copy by hand"
    exit 1
}
puts "platform copied to $destination without: [join [lsort $removed] {, }]"
