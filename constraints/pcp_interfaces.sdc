# ==============================================================================
# pcp_interfaces.sdc: port constraints of pcp_top in every mode
# ==============================================================================

# The mode's file sets clock_period and axi_period and creates the clocks first.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Every neighbour (deserializer, link framer, AXI interconnect, tester access)
# drives a port through about a buf_4 and loads an output with one register
# input and some 100 um of wire, about 20 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock's edge before that.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival clk_axi]

# Counts input (clk)
set count_share 0.396
set count_inputs  [get_ports {cnt_valid cnt_sof cnt_data*}]
set count_outputs [get_ports cnt_ready]
set_input_delay  {*}$core_edge -max [expr {$count_share * $clock_period}] $count_inputs
set_input_delay  {*}$core_edge -min 0.0                                   $count_inputs
set_output_delay {*}$core_edge -max [expr {$count_share * $clock_period}] $count_outputs
set_output_delay {*}$core_edge -min 0.0                                   $count_outputs

# Line-integral output (clk)
set result_share 0.450
set result_inputs  [get_ports li_ready]
set result_outputs [get_ports {li_valid li_sof li_data*}]
set_input_delay  {*}$core_edge -max [expr {$result_share * $clock_period}] $result_inputs
set_input_delay  {*}$core_edge -min 0.0                                    $result_inputs
set_output_delay {*}$core_edge -max [expr {$result_share * $clock_period}] $result_outputs
set_output_delay {*}$core_edge -min 0.0                                    $result_outputs

# AXI4-Lite slave and interrupt (clk_axi)
set axi_share 0.498
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay  {*}$axi_edge -max [expr {$axi_share * $axi_period}] $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0                               $axi_inputs
set_output_delay {*}$axi_edge -max [expr {$axi_share * $axi_period}] $axi_outputs
set_output_delay {*}$axi_edge -min 0.0                               $axi_outputs

# Scan (chain 0 on clk_axi, chains 1 to 7 on clk)
# The tester takes a quarter of the period on each side. scan_en and scan_mode
# are timed as well, since the flow leaves them free.
set test_share 0.25
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_edge -max [expr {$test_share * $clock_period}] $test_controls
set_input_delay  {*}$core_edge -min 0.0                                  $test_controls
set_input_delay  {*}$axi_edge  -max [expr {$test_share * $axi_period}]   [get_ports {scan_in[0]}]
set_input_delay  {*}$axi_edge  -min 0.0                                  [get_ports {scan_in[0]}]
set_output_delay {*}$axi_edge  -max [expr {$test_share * $axi_period}]   [get_ports {scan_out[0]}]
set_output_delay {*}$axi_edge  -min 0.0                                  [get_ports {scan_out[0]}]
foreach chain {1 2 3 4 5 6 7} {
    set_input_delay  {*}$core_edge -max [expr {$test_share * $clock_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$core_edge -min 0.0                                  [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max [expr {$test_share * $clock_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0.0                                  [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and s_axi_aresetn are asynchronous. In functional mode each is sampled
# as data by the first stage of its domain's two-flop synchronizer, and in scan
# mode it drives the domain's clears directly. Each is bounded to one period of
# its clock from the pin, where the zero input delay only starts the path, and
# its hold check is dropped.
#
# The compact derivative's synthesis sets resets_as_inputs and times both as
# ordinary inputs of one period, because synthesis keeps the multiplexer of
# every enable that a path under an exception reaches, and these two reach
# every register with a clear through its clear-to-output arc.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
if {![info exists resets_as_inputs]} {
    set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
set_input_delay {*}$axi_edge 0.0 [get_ports s_axi_aresetn]
if {![info exists resets_as_inputs]} {
    set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn]
    set_false_path -hold -from [get_ports s_axi_aresetn]
}
