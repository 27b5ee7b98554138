# BLOCK VIEWS
# One corner a session, because with several corners loaded every view takes the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The views come from the SDC without driving cells, which would be counted into every
# arc of the view. Behind a built tree the port delays follow the clock arrival, and
# clocks are propagated. A routed stage is read with the sign-off run's extraction of
# the same layout (VIEW_SPEF), so that the views time the block as the sign-off and the
# flat timing of both levels do; the layout tool's own extraction gave about 12% more
# capacitance. A stage before routing takes parasitics estimated from placement.
set ::env(FME_NO_PORT_DRIVERS) 1
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set routed [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$routed && $spef eq ""} {
    error "views: $stage is routed, and VIEW_SPEF names no extraction of it"
}
if {$spef ne "" && ![file exists $spef]} {
    error "views: no parasitics at $spef"
}
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    if {$routed} {
        write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
        file copy -force $spef $views/$design.spef
    }
}
puts "views: $design $corner from $stage[expr {$routed ? " with $spef" : ""}]"
