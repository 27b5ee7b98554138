source [file dirname [info script]]/inputs.tcl
set check "layout DEF"
set database [require_env $check CHECK_DATABASE]
set def [require_env $check CHECK_DEF]
require_file $check $database
read_db $database
write_def $def

# BLOCK ABSTRACTS
# The DEF of a top names its hardened blocks, whose views may have been rewritten since
# the top was placed. The abstract stored in the database is written beside the DEF,
# so that both describe the same layout. The tool writes every library, and only the
# block's is kept.
if {[info exists ::env(CHECK_BLOCK_LEF)]} {
    set folder [file dirname $::env(CHECK_BLOCK_LEF)]/libraries
    file delete -force $folder
    file mkdir $folder
    write_lef $folder/library.lef
    set found ""
    foreach file [glob $folder/*.lef] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp -line {^MACRO fme_lane\s*$} $text]} {
            set found $file
        }
    }
    if {$found eq ""} {
        check_fail $check "[file tail $database] holds no fme_lane abstract"
    }
    file copy -force $found $::env(CHECK_BLOCK_LEF)
    file delete -force $folder
}
puts "PASS $check: [file tail $database]"
