# ==============================================================================
# pcp_synth.sdc: synthesis constraints of pcp_top
# ==============================================================================

source constraints/pcp_func.sdc

# ------------------------------------------------------------------------------
# Logic budget
# ------------------------------------------------------------------------------

# A stage of the 120 MHz revision holds 6.9 ns of logic at the slow corner, and
# placement's wires and repair buffers take about 0.4 ns of it, so synthesis
# aims register-to-register logic at 6.5 ns. The setup uncertainty leaves that
# much between the scan flop's clock-to-output and its setup under the late
# derate, at the base period or at PCP_CLOCK_PERIOD alike.
set logic_budget         6.5
set flop_clock_to_output 0.375
set flop_setup           0.34
set late_derate          1.05
set synth_margin [expr {$clock_period - $late_derate * ($logic_budget + $flop_clock_to_output + $flop_setup)}]

# clk, and both crossings, whose closest edges stand one clk period apart
set_clock_uncertainty -setup $synth_margin                        [get_clocks clk]
set_clock_uncertainty -setup [expr {$synth_margin + $pin_skew}]   -from [get_clocks clk]     -to [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {$synth_margin + $pin_skew}]   -from [get_clocks clk_axi] -to [get_clocks clk]
