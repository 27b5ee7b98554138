# ARGUMENTS
# Words of the form key=value: top, sdc, out, platform and files are needed, threads,
# blocks, block_libs and block_lefs are optional.
set options [dict create blocks {} block_libs {} block_lefs {} threads 4]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl takes key=value words, not '$word'"
    }
    dict set options $key $value
}
foreach key {top sdc out platform files} {
    if {![dict exists $options $key]} { error "synth.tcl needs $key=" }
}
foreach {key value} $options {
    set $key $value
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The slow corner sets the timing. LVT comes first so that it gives the registers and
# buffers, SLVT is free for late paths, and the RVT sequential library is read only for
# the clock gate cell that fme_clock_gate instantiates.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib $block_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef $block_lefs {
    read_lef $lef
}

# CELLS
# DFFHQx4 has no scan twin, so registers map to DFFHQN, which the scan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
set blackbox_args {}
foreach module $blocks {
    lappend blackbox_args -blackbox $module
}
read_rtl -top $top {*}$blackbox_args {*}$files

# Registers keep their names and polarity so that the sign-off's RTL check and the
# equivalence checker can pair them, at about 5% more cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules until the end, so that cells can be counted by unit, and logic
# is still optimized across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist -flat -paths $out/$top.v

# CELLS BY UNIT
# Flat names begin with the path of their unit; cells without one belong to the top
# module itself.
set counts {}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+\w+\s+\\?(\S+)\s+\($} $line -> name]} {
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $top}]
        dict incr counts $unit
    }
}
close $netlist
set units [open $out/cells_by_unit.tsv w]
puts $units "unit\tcells"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $units "$unit\t$count"
}
close $units
write_register_record -flat $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
