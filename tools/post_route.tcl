# HOLD AFTER ROUTING
# The port budgets follow the mean clock arrival, which moves once the tree is routed and
# extracted, and left input ports up to 7 ps short of hold at FF in sign-off. The SDC is
# read again on the routed tree, and hold is repaired on extracted parasitics, with the
# LVT delay cells freed as in the repair after the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_dont_use $delay_cells
