# ==============================================================================
# scan_stitch.tcl: eight scan chains stitched by location
# ==============================================================================

# Chain i runs from scan_in[i] to scan_out[i] through the flops of the clock
# port SCAN_CHAIN_CLOCKS[i] names, so no chain crosses from clk to clk_axi.
# The two stages of a reset synchronizer stay next to each other, first stage
# first, so that no chain ends on a first stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Clock port of a clock net, back through gates, buffers and inverters
proc clock_port {net} {
    while {1} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            utl::error FLW 921 "Clock net [$net getName] has no driver."
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_*   -
            sg13g2_inv_*   { set net [[$inst findITerm A] getNet] }
            default {
                utl::error FLW 922 "Clock net [$net getName] is driven by [$inst getName], no gate or buffer."
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set flops {}
set domain_of {}
set ports_of_net {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $ports_of_net $name]} {
        dict set ports_of_net $name [clock_port $clock_net]
    }
    dict set domain_of $inst [dict get $ports_of_net $name]
    lappend flops $inst
}

# ------------------------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------------------------

# The first stage samples a reset port as data, through port buffers at most;
# the second stage samples the first.
set second_of {}
foreach port_name {rst_n s_axi_aresetn} {
    set nets [list [[$block findBTerm $port_name] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[is_buffer $inst] && [[$pin getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[dict exists $domain_of $inst] && [[$pin getMTerm] getName] eq "D"} {
                set stage_net [[$inst findITerm Q] getNet]
                foreach next [$stage_net getITerms] {
                    set reader [$next getInst]
                    if {[dict exists $domain_of $reader] && [[$next getMTerm] getName] eq "D"} {
                        dict set second_of $inst $reader
                    }
                }
                if {![dict exists $second_of $inst]} {
                    utl::error FLW 923 "Synchronizer stage [$inst getName] on $port_name has no second stage."
                }
            }
        }
    }
}
if {[dict size $second_of] != 2} {
    utl::error FLW 924 "Found [dict size $second_of] reset synchronizers, not 2."
}

# Each unit is one flop, or the two stages of a synchronizer, placed where
# its first flop stands
set units {}
set seconds [dict values $second_of]
foreach inst $flops {
    if {$inst in $seconds} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domain_of $inst] [list $x $y $members]
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

# A domain's flops are cut into as many vertical strips of equal count as it
# has chains. Each chain runs down its strip in bands 40 um high, west to east
# and back.
set band_height [expr {40 * $dbu}]
set chains {}
dict for {port domain_units} $units {
    set indices [lsearch -all -exact $chain_clocks $port]
    if {![llength $indices]} {
        utl::error FLW 925 "No scan chain is given for the flops on $port."
    }
    set total 0
    foreach unit $domain_units { incr total [llength [lindex $unit 2]] }
    set by_x [lsort -integer -index 0 $domain_units]
    set start 0
    set taken 0
    set strips 0
    foreach chain $indices {
        incr strips
        set share [expr {$total * $strips / [llength $indices]}]
        set strip {}
        while {$start < [llength $by_x] && $taken < $share} {
            set unit [lindex $by_x $start]
            lappend strip $unit
            incr taken [llength [lindex $unit 2]]
            incr start
        }
        set ordered {}
        foreach unit $strip {
            lassign $unit x y members
            set band [expr {-$y / $band_height}]
            lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $members]
        }
        set flop_order {}
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
            lappend flop_order {*}[lindex $unit 2]
        }
        dict set chains $chain $flop_order
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {block flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan_q"]
        $q connect $net
    }
    return $net
}

dict for {chain flop_order} $chains {
    # Into the first flop from scan_in, behind its port buffer if it has one
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach pin [$net getITerms] {
        if {[is_buffer [$pin getInst]]} { set net [[[$pin getInst] findITerm X] getNet] }
    }
    foreach flop $flop_order {
        [$flop findITerm SCD] connect $net
        set net [output_net $block $flop]
    }

    # Out of the last flop to scan_out, in place of the constant that the RTL drives
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set constant $out_net
        [$block findBTerm "scan_out\[$chain\]"] connect $net
    }
    if {$constant ne "NULL" && [llength [$constant getITerms]] + [llength [$constant getBTerms]] == 1} {
        set tie [driver_of $constant]
        if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
        odb::dbNet_destroy $constant
    }
    utl::info FLW 926 "Scan chain $chain on [lindex $chain_clocks $chain]: [llength $flop_order] flops."
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Ports were buffered ahead of global placement, when the scan inputs were
# unread and the scan outputs constant, so these got none. A port that meets
# anything but one buffer of its own gets one now. The repairs would rebuild
# or remove a buffer put in by hand, so each is kept as it is.
set port_buffer sg13g2_buf_2
set inserted 0
foreach chain [lsort -integer [dict keys $chains]] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [insert_buffer -buffer_cell $port_buffer \
                        -net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]] \
                        -buffer_name scan_in_buffer -net_name scan_in_buffered]
        set_dont_touch $buffer
        incr inserted
    }

    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![is_buffer [[lindex $pins 0] getInst]]} {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports "scan_out\[$chain\]"] \
                        -buffer_name scan_out_buffer -net_name scan_out_buffered]
        set_dont_touch $buffer
        incr inserted
    }
}
utl::info FLW 927 "Buffered $inserted scan ports."
