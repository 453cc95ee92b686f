# ==============================================================================
# cts_post.tcl: port budgets on the built tree, then repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again ahead of timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
