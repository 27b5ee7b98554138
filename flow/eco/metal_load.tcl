# LOAD
# The spliced DEF becomes the change's filled database, which the flow's final report
# and GDS merge finish as they do for any variant.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(METAL_DEF)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
