# ==============================================================================
# pcp_drc.toml: the kit's extra DRC rules on either revision's GDS
# ==============================================================================

# The whole runs leave the kit's extra rules out above 10,000 cells, as a
# release run does. This configuration runs the main deck with the extra
# rules once on each revision's final layout (signoff run --only drc, with
# -D layout=build/eco/final for the 120 MHz revision).

include = "signoff/pcp.limits.toml"
name    = "pcp-drc"
design  = "design.json"

[vars]
layout = "build/pcp/results/ihp-sg13g2/pcp/base"

[files]
synth = "build/pcp/synth/pcp_top.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The cal1k derivative's calibration macro
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = true
