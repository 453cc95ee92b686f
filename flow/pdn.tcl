# ==============================================================================
# pdn.tcl: power grid of pcp_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAMs' periphery (VDD!) and array (VDDARRAY!) share the block's VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal1 rails under the cells, TopMetal1 and TopMetal2 straps, a ring on both
# top metals, and the block's supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5

# Most of the static drop lies on the Metal1 rails between the stacks of vias
# down from TopMetal1. With a TopMetal1 strap of each net every 75.6 um the
# dense pile-up logic dropped 2.3 % at the slow corner. Half that pitch
# quarters the rails' share. The stacks down to Metal1 are two cuts wide,
# which gives back 8 % of the vertical tracks on Metal2 and Metal4 for a drop
# of about 1.4 % at default activity.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins                  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 13.60 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4 over their whole height, and the
# core grid reaches none of them. Metal5 straps across each macro join the
# pins to the TopMetal1 straps above. The macros are those of the layout's
# LEF files.
set sram_cells [lmap lef $::env(ADDITIONAL_LEFS) {file rootname [file tail $lef]}]
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 3.00 -pitch 10.00 -offset 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
