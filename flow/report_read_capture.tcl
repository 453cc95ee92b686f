# ==============================================================================
# report_read_capture.tcl: read-capture and register paths on sign-off SPEF
# ==============================================================================

# One corner a session: LIB_FILES, ODB_FILE, SPEF_FILE (that corner's
# sign-off parasitics), SDC_FILE with PCP_CLOCK_PERIOD, and CHECK (max for
# setup, min for hold).
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(SPEF_FILE)

# Worst read capture of each bank (of its macro or macros), then the worst
# path between registers
set check $::env(CHECK)
foreach bank {0 1 2 3} {
    puts "Read capture of bank $bank"
    report_checks -path_delay $check -from [get_cells "u_cal.g_bank\\\[$bank\\\].u_*mem.u_macro"] \
        -format full_clock_expanded -digits 3
}
puts "Worst register path"
report_checks -path_delay $check -group_path_count 1 -digits 3 -format end \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks -path_delay $check -digits 3 -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format full_clock_expanded
