# ==============================================================================
# place_repair.tcl: setup repair on the placement, ahead of the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Channel constraints
# ------------------------------------------------------------------------------

# The bank regions and the density caps of the channels have shaped global
# placement, and legalization would undo what they achieved: it keeps every
# cell that is no member out of a region, and repair and tree cells join none,
# and it treats a capped channel as full and moves the bank registers out of
# it, some 20 um on average and up to 380 um. Both are dropped here, and the
# cells stay where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# repair_design mends slew, load and fanout only, and leaves long nets between
# the units on weak drivers. Setup is repaired here against ideal clocks with
# the flow's margin, so that the tree starts from a placement that holds the
# logic budget. Detailed placement legalizes the new cells next.
estimate_parasitics -placement
repair_timing_helper -setup
