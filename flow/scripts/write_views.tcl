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
# clocks are propagated.
set ::env(FME_NO_PORT_DRIVERS) 1
set routed [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    if {$routed} {
        write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
        file copy -force $::env(RESULTS_DIR)/$stage.spef $views/$design.spef
    }
}
puts "views: $design $corner from $stage"
