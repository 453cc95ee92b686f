# Langeland-PCP compact derivative: limits of the specification
#
# The derivative is the same design (pcp_top, LANES = 2) in a smaller
# outline, signed off directly at 120 MHz (60 MHz AXI4-Lite), with no ECO.
# Setup uncertainty floors are 3 % of those periods. Port budgets are the
# 120 MHz figures as shares of the interface clock's period: counts 3.3 ns,
# line integrals 3.75 ns, AXI4-Lite 8.3 ns.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode

[[timing.port]]
name       = ["cnt_*"]
modes      = ["func"]
input_pct  = [0.0, 39.6]
output_pct = [0.0, 39.6]

[[timing.port]]
name       = ["li_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["s_axi_*", "irq"]
modes      = ["func"]
input_pct  = [0.0, 49.8]
output_pct = [0.0, 49.8]

# Throughput: cycles per view in steady state

[[goal]]
figure = "bench_view_cycles"
max    = 6144

# Outline: from 65 % starting utilization at about 1.5:1, with the base's
# core-to-die margins (about 2,187 x 1,477 um), some 20 % below the base's
# 4,021,843 um2

[[goal]]
figure = "die_area_um2"
max    = 3235000
