# ==============================================================================
# read_capture_skew.tcl: capture registers clocked after their macro
# ==============================================================================

# The 1024x64 read leaves no margin when a bank's macro and its capture
# registers are clocked together (specification, section 12.7). The tree
# gives the macro's clock pin a branch of its own behind the bank's gate and
# the capture registers three buffer levels under the fan-out limit, about
# 0.5 ns later. Where a bank's read capture still keeps less than
# READ_CAPTURE_SLACK ns at the slow corner, its capture registers get one
# more buffer level on each leaf net, up to four.
set skew_cell sg13g2_buf_2

proc read_capture_slack {bank} {
    set least 1e9
    foreach path [find_timing_paths -from [get_cells "u_cal.g_bank\\\[$bank\\\].u_mem.u_macro"] \
                      -path_delay max -corner slow -group_path_count 64 -endpoint_path_count 1] {
        set least [expr {min($least, [$path slack])}]
    }
    if {$least == 1e9} {
        utl::error FLW 961 "No read path of bank $bank found."
    }
    return [sta::time_sta_ui $least]
}

foreach bank {0 1 2 3} {
    set first [read_capture_slack $bank]
    set slack $first
    set added 0
    while {$slack < $::env(READ_CAPTURE_SLACK)} {
        if {$added == 4} {
            utl::error FLW 962 [format "Bank %d's read capture keeps %.3f ns after %d levels." $bank $slack $added]
        }
        set leaves {}
        foreach pin [get_pins "u_cal.g_bank\\\[$bank\\\].data_q*/CLK"] {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $leaves {
            set_dont_touch [insert_buffer -buffer_cell $skew_cell -load_pins $pins \
                                -buffer_name read_skew -net_name read_skew]
        }
        incr added
        estimate_parasitics -placement
        set slack [read_capture_slack $bank]
    }
    utl::info FLW 963 [format "Bank %d: read capture %.3f ns at the slow corner, %.3f ns before, %d buffer levels added." \
                           $bank $slack $first $added]
}
