# ==============================================================================
# cts_post.tcl: clocks balanced, port budgets on the built tree, then repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again ahead of timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# clk_axi against clk
# ------------------------------------------------------------------------------

# Every crossing between the domains is timed with both insertion delays, and
# the tree builder balances each clock on its own. Buffers at the root of
# clk_axi bring its mean arrival at the registers to that of clk, at the slow
# corner, to within half a buffer.
set delay_cell  sg13g2_buf_2
set root_net    [get_nets -of_objects [get_ports s_axi_aclk]]
set buffers     0

# The tree builder can hang clock gates of the AXI4-Lite front end on the
# port's net beside the tree's first buffers. The port may drive more than
# the kit's fan-out of 8, a delay buffer may not, so such loads are first
# split between two buffers, which delay every branch alike.
set root_loads {}
foreach pin [get_pins -of_objects $root_net] {
    if {[get_property $pin direction] eq "input"} {
        lappend root_loads $pin
    }
}
if {[llength $root_loads] > 8} {
    set half [expr {[llength $root_loads] / 2}]
    foreach part [list [lrange $root_loads 0 [expr {$half - 1}]] [lrange $root_loads $half end]] {
        set_dont_touch [insert_buffer -buffer_cell $delay_cell -load_pins $part \
                            -buffer_name clk_axi_split -net_name clk_axi_split]
    }
    estimate_parasitics -placement
    utl::info FLW 933 "Split the [llength $root_loads] loads of s_axi_aclk between two buffers."
}
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow]}]
set first_gap $gap
while {$gap > 0.06} {
    if {$buffers == 30} {
        utl::error FLW 931 "clk_axi is still [format %.3f $gap] ns ahead of clk after $buffers buffers."
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -net $root_net \
                    -buffer_name clk_axi_delay -net_name clk_axi_delay]
    set_dont_touch $buffer
    incr buffers
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow]}]
}
utl::info FLW 932 [format "clk_axi delayed by %d buffers: %.3f ns ahead of clk before, %.3f ns after." \
                       $buffers $first_gap $gap]

# The reference pins of the port budgets follow the new arrivals
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
