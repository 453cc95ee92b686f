--- a/constraints/pcp_func.sdc
+++ b/constraints/pcp_func.sdc
@@ -24,14 +24,18 @@
 # Uncertainty
 # ------------------------------------------------------------------------------
 
-set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks clk]
-set_clock_uncertainty -setup [expr {0.03 * $axi_period}]   [get_clocks clk_axi]
+# At 8.333 ns, 3 % of the divided period is 0.49998 ns, under the 0.5 ns that
+# 3 % of 60 MHz gives, so each share is rounded up to the picosecond.
+set clock_share [expr {ceil(30.0 * $clock_period - 1e-6) / 1000.0}]
+set axi_share   [expr {ceil(30.0 * $axi_period - 1e-6) / 1000.0}]
+set_clock_uncertainty -setup $clock_share [get_clocks clk]
+set_clock_uncertainty -setup $axi_share   [get_clocks clk_axi]
 set_clock_uncertainty -hold  0.050                          [get_clocks {clk clk_axi}]
 
 # The chip may skew clk and s_axi_aclk by up to 150 ps at the pins
 set pin_skew 0.150
-set_clock_uncertainty -setup [expr {0.03 * $axi_period + $pin_skew}]   -from [get_clocks clk]     -to [get_clocks clk_axi]
-set_clock_uncertainty -setup [expr {0.03 * $clock_period + $pin_skew}] -from [get_clocks clk_axi] -to [get_clocks clk]
+set_clock_uncertainty -setup [expr {$axi_share + $pin_skew}]   -from [get_clocks clk]     -to [get_clocks clk_axi]
+set_clock_uncertainty -setup [expr {$clock_share + $pin_skew}] -from [get_clocks clk_axi] -to [get_clocks clk]
 set_clock_uncertainty -hold  [expr {0.050 + $pin_skew}]                -from [get_clocks clk]     -to [get_clocks clk_axi]
 set_clock_uncertainty -hold  [expr {0.050 + $pin_skew}]                -from [get_clocks clk_axi] -to [get_clocks clk]
 
