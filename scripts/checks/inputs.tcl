# VERDICT
# Every check ends on one line that starts with PASS or FAIL, and make reads only that
# line, so a session that stops early never passes.
proc check_fail {check text} {
    puts "FAIL $check: $text"
    exit 1
}

proc require_file {check path} {
    if {$path eq "" || ![file readable $path]} {
        check_fail $check "missing input [expr {$path eq "" ? "(no path given)" : $path}]"
    }
}

proc require_env {check name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail $check "$name is not set"
    }
    return $::env($name)
}

# LAYOUT
set lefs_read {}

proc read_layout {check def {block_lefs {}}} {
    set platform [require_env $check CHECK_PLATFORM]
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef {*}$block_lefs
    foreach lef $lefs {
        require_file $check $lef
    }
    require_file $check $def
    foreach lef $lefs {
        if {$lef ni $::lefs_read} {
            read_lef $lef
            lappend ::lefs_read $lef
        }
    }
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        check_fail $check "$def holds no design"
    }
    return $block
}

# LIBRARIES
# The flow's set for a corner: LVT and SLVT cells, the RVT sequential cells for the
# clock gates and scan flops, and the SRAM views.
proc read_corner_libraries {check corner} {
    set platform [require_env $check CHECK_PLATFORM]
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend files $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
        $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
    foreach file $files {
        require_file $check $file
    }
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    }
    foreach file $files {
        read_liberty $file
    }
}
