# ==============================================================================
# synth.tcl: gatesyn synthesis of the flow's netlist
# ==============================================================================

# Inputs come from the flow's settings (flow/config.mk, tools/tools.mk).
set top     $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST_FILES)
set reports [file dirname $netlist]

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
}

# Scan flops come from the flow's swap after the floorplan, so synthesis maps
# plain flops only. The kit's test-enable gate is the one clock gate allowed.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_sdf*]
unset_dont_use sg13g2_slgcp_1

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$::env(VERILOG_FILES)

# Registers keep their RTL names and values, so that the sign-off's RTL check
# and the equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-level gates from the enables, at most the kit's fan-out of 8 behind
# each gate so that no tree is needed below it. SYNTH_GATING_EXCEPT names
# registers that keep their multiplexers.
set gating_except {}
if {[info exists ::env(SYNTH_GATING_EXCEPT)]} {
    set gating_except $::env(SYNTH_GATING_EXCEPT)
}
if {$gating_except eq ""} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
} else {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except $gating_except
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_FILE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# High effort searches the sized cells longer and builds at medium effort as
# well, keeping the better netlist by the estimate of the layout.
synthesize -effort high -stages $reports/stages
write_hints $reports/hints

report_results                    > $reports/synth_results.txt
report_cell_usage                 > $reports/synth_stat.txt
report_estimate                   > $reports/synth_estimate.txt
report_checks -path_count 20      > $reports/synth_paths.txt

write_netlist $netlist
