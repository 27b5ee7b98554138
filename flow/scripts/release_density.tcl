# DENSITY BLOCKAGES
# Partial blockages steer global placement alone. Legalization refuses the fixed taps
# that lie under them, so they are dropped before the cells are sized and legalized.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "placement: $dropped density blockages dropped"
