--- a/constraints/pcp_func.sdc
+++ b/constraints/pcp_func.sdc
@@ -24,14 +24,19 @@
 # Uncertainty
 # ------------------------------------------------------------------------------
 
-set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks clk]
-set_clock_uncertainty -setup [expr {0.03 * $axi_period}]   [get_clocks clk_axi]
+# Each share is 3 % of its period, but not below the specification's floors of
+# 0.25 ns on clk and 0.5 ns on clk_axi. At 7.692 ns both floors bind: 3 % would
+# give 0.231 and 0.462 ns.
+set clock_share [expr {max(0.03 * $clock_period, 0.25)}]
+set axi_share   [expr {max(0.03 * $axi_period, 0.5)}]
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
 
