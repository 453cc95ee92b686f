# ==============================================================================
# cts_post_cal1k.tcl: read-capture skew, then the compact derivative's steps
# ==============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source flow/read_capture_skew.tcl

source flow/cts_post_compact.tcl
