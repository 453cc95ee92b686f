# ==============================================================================
# cts_post_compact.tcl: tree repair, then port buffers, of the compact layout
# ==============================================================================

source flow/cts_post.tcl

# The port buffers go in once the repair has placed the port cells
source flow/port_buffers.tcl
estimate_parasitics -placement
detailed_placement
check_placement -verbose
