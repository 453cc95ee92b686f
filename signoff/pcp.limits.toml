# Langeland-PCP block pcp: limits of the specification
#
# Periods are the base revision's (115 MHz core, 57.5 MHz AXI4-Lite).
# Setup uncertainty floors are 3 % of the 120 MHz periods, so one floor
# holds for both revisions; each SDC sets 3 % of its own period.
# Port budgets are shares of the interface clock's period, from the
# 120 MHz figures: counts 3.3 ns, line integrals 3.75 ns, AXI4-Lite 8.3 ns.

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
period_ns      = 17.391
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 8.696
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

# Outline: fixed at RTL freeze from 52 % starting utilization at about 1.5:1
# (die 2,440.32 x 1,648.08 um, core 2,400.00 x 1,602.72 um)

[[goal]]
figure = "die_area_um2"
max    = 4022000
