# ==============================================================================
# pcp_shift.sdc: scan shift mode of pcp_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clock_period 40.0
set axi_period   40.0

create_clock -name clk -period $clock_period [get_ports clk]

# The tester drives s_axi_aclk from the same 25 MHz source as clk
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 [get_ports s_axi_aclk]

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $axi_period}]   [get_clocks clk_axi]
set_clock_uncertainty -hold  0.050                          [get_clocks {clk clk_axi}]

# The chip may skew clk and s_axi_aclk by up to 150 ps at the pins
set pin_skew 0.150
set_clock_uncertainty -setup [expr {0.03 * $axi_period + $pin_skew}]   -from [get_clocks clk]     -to [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {0.03 * $clock_period + $pin_skew}] -from [get_clocks clk_axi] -to [get_clocks clk]
set_clock_uncertainty -hold  [expr {0.050 + $pin_skew}]                -from [get_clocks clk]     -to [get_clocks clk_axi]
set_clock_uncertainty -hold  [expr {0.050 + $pin_skew}]                -from [get_clocks clk_axi] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode: each reset port drives its domain's clears directly
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop loads SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/pcp_interfaces.sdc
