# Langeland-PCP calibration derivative (cal1k): limits of the specification
#
# The derivative is the same function and interface (pcp_top, LANES = 2)
# with each calibration bank's CAL and AIR words in one 1024x64 macro,
# four calibration macros instead of eight, laid out in a smaller outline
# and signed off directly at 120 MHz (60 MHz AXI4-Lite), with no ECO.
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

# Outline: from 65 % starting utilization at about 1.5:1 with the derivative's
# own netlist and seven macros (four 1024x64, three 64x64), with the base's
# core-to-die margins (about 2,085 x 1,408 um), some 8 % below the compact
# derivative's 3,232,874 um2

[[goal]]
figure = "die_area_um2"
max    = 2960000
