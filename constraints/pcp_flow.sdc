# ==============================================================================
# pcp_flow.sdc: layout constraints of pcp_top, scan inputs free
# ==============================================================================

# Sign-off holds scan_en and scan_mode by case analysis in each mode. The
# layout leaves both free, so that shift paths are repaired for hold together
# with functional ones.
set scan_free 1

# The compact derivative's layout reads the 120 MHz revision's functional
# constraints, a patched copy that its settings name
if {[info exists ::env(PCP_FUNC_SDC)]} {
    source $::env(PCP_FUNC_SDC)
} else {
    source constraints/pcp_func.sdc
}
