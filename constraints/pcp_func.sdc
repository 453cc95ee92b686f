# ==============================================================================
# pcp_func.sdc: functional mode of pcp_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 115 MHz, taken as 8.6955 ns so that clk_axi at twice the period stays within
# its own limit of 17.391 ns; the 120 MHz revision sets PCP_CLOCK_PERIOD to 8.333
set clock_period 8.6955
if {[info exists ::env(PCP_CLOCK_PERIOD)]} {
    set clock_period $::env(PCP_CLOCK_PERIOD)
}
set axi_period [expr {2.0 * $clock_period}]

create_clock -name clk -period $clock_period [get_ports clk]

# s_axi_aclk is clk divided by two outside the block, edge-aligned with clk at
# the pins, so every crossing between the domains is timed
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]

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

# The flow's own variant sets scan_free, so that shift paths get hold repair
if {![info exists scan_free]} {
    # Functional operation: resets through their synchronizers
    set_case_analysis 0 [get_ports scan_mode]
    # Functional operation: scan flops load D, clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/pcp_interfaces.sdc
