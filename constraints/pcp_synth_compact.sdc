# ==============================================================================
# pcp_synth_compact.sdc: synthesis constraints of the compact derivative
# ==============================================================================

# The base's synthesis constraints at the derivative's period, with the reset
# ports timed as inputs so that enables get register-level clock gates
set resets_as_inputs 1

source constraints/pcp_synth.sdc
