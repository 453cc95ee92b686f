# ==============================================================================
# report_timing.tcl: functional slack of a placed database
# ==============================================================================

# The slow corner alone, with the functional mode's constraints
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
# The compact derivative's settings name its own functional constraints
if {[info exists ::env(PCP_FUNC_SDC)]} {
    read_sdc $::env(PCP_FUNC_SDC)
} else {
    read_sdc constraints/pcp_func.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "As placed, before any repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 10

# Synthesis leaves the high-fanout nets to layout, so the buffers that the
# next step adds are put in here too, in this session only.
repair_design
estimate_parasitics -placement
puts "After repair_design"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -path_group clk
