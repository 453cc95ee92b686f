# ==============================================================================
# round1.tcl: STATUS.BAD by metal on the spare-cell revision's layout
# ==============================================================================

# Sourced by flow/post_route.tcl in a metal-only round: every cell stays, and
# only spare pins and the pins named below are cut and joined.

source eco/eco120b/connect.tcl

set ::eco_edits [open $output/edits.txt w]
set ::spares_used {}

# The spares and eco120b's cells are kept from repair, which also bars pin
# edits; the mark comes back at the end
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# A spare is unused while every input is on a spare tie net
proc spare_unused {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || ![string match "spare_*" [$net getName]]} {
            return 0
        }
    }
    return [expr {[lsearch -exact $::spares_used [$inst getName]] < 0}]
}

# The nearest unused spare of a kind (spare_<group>_<kind>_<index>) to xy
proc spare_take {kind xy purpose} {
    set best ""
    foreach inst [[eco_block] getInsts] {
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || ![spare_unused $inst]} {
            continue
        }
        set distance [eco_distance [eco_xy $inst] $xy]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        utl::error FLW 940 "No unused spare $kind for $purpose."
    }
    lassign $best distance inst
    lappend ::spares_used [$inst getName]
    eco_log [format "uses %s for %s, %.1f um from its point" [$inst getName] $purpose [eco_um $distance]]
    return $inst
}

# A spare input leaves its tie net for a live one
proc spare_join {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        eco_cut $term
    }
    eco_join $term $net
}

# A spare's output on a new net
proc spare_output {inst name} {
    set net [eco_net $name]
    eco_join [eco_output $inst] $net
    return $net
}

# A net of a signal's repeater tree for a new load near xy (eco_tap), with a
# spare inverter where only the other polarity has room within reach
proc spare_tap {net xy reach name {want 0}} {
    set same {}
    set other {}
    foreach item [eco_tree $net] {
        lassign $item node parity
        if {[eco_loads $node] >= $::eco_max_loads} {
            continue
        }
        lappend [expr {$parity != $want ? "other" : "same"}] [list [eco_net_distance $node $xy] $node]
    }
    set same [lsort -integer -index 0 $same]
    set other [lsort -integer -index 0 $other]
    set limit [expr {$reach * [[eco_block] getDbUnitsPerMicron]}]
    if {[llength $same] && [lindex $same 0 0] <= $limit} {
        return [lindex $same 0 1]
    }
    if {[llength $other]} {
        set inverter [spare_take inv $xy $name]
        spare_join $inverter A [lindex $other 0 1]
        return [spare_output $inverter ${name}_y]
    }
    if {[llength $same]} {
        return [lindex $same 0 1]
    }
    utl::error FLW 938 "No net of [$net getName]'s tree has room for $name."
}

# A net from a spare to loads far away goes through a spare buffer of the
# same group
proc spare_drive {inst net loads_xy name} {
    set distance [eco_distance [eco_xy $inst] $loads_xy]
    if {$distance <= 100 * [[eco_block] getDbUnitsPerMicron]} {
        return $net
    }
    regexp {^spare_(\d+)_} [$inst getName] -> group
    set buffer [[eco_block] findInst spare_${group}_buf_0]
    if {$buffer eq "NULL" || ![spare_unused $buffer]} {
        set buffer [spare_take buf [eco_xy $inst] "$name, the long wire"]
    } else {
        lappend ::spares_used [$buffer getName]
        eco_log "uses [$buffer getName] for $name, the long wire"
    }
    spare_join $buffer A $net
    return [spare_output $buffer $name]
}

# ------------------------------------------------------------------------------
# Scan chains, scan-enable nets and clock leaves of the start
# ------------------------------------------------------------------------------

proc scan_source {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        if {[eco_is_repeater $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return [$driver getName]
    }
}

set next_flop {}
set chain_head {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
        continue
    }
    set source [scan_source [eco_pin_net $inst SCD]]
    if {[string match "scan_in*" $source]} {
        dict set chain_head $source [$inst getName]
    } else {
        dict set next_flop $source [$inst getName]
    }
}
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flop [dict get $chain_head "scan_in\[$chain\]"]
    set length 0
    while {$flop ne ""} {
        incr length
        dict set chain_of $flop $chain
        set flop [expr {[dict exists $next_flop $flop] ? [dict get $next_flop $flop] : ""}]
    }
    dict set chain_length $chain $length
}
eco_log "chains before: [dict values $chain_length]"

set enable_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match "spare_*" [$net getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCE"} {
            lappend enable_nets $net
            break
        }
    }
}

proc leaf_root {net} {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
        return $root
    }
    return ""
}
set leaves {}
foreach net [$block getNets] {
    set root [leaf_root $net]
    if {$root ne ""} {
        dict lappend leaves $root $net
    }
}

# A leaf net drives register clock pins alone; some nets named as leaves
# drive a buffer or a clock gate as well
proc true_leaf {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        if {[[$term getMTerm] getName] ne "CLK" || ![string match "sg13g2_*df*" [[[$term getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Clock of a spare flop: its twin's leaf if it has room, else the nearest
# leaf of the same root with room within 100 um, else the group's clock cell
# of the leaves' kind on the nearest net of the level above with room.
# Returns the leaf and its root.
proc spare_clock {flop twin} {
    global leaves
    set xy [eco_xy $flop]
    set twin_leaf [eco_pin_net $twin CLK]
    set root [leaf_root $twin_leaf]
    if {$root eq "" || ![true_leaf $twin_leaf]} {
        utl::error FLW 941 "[$twin getName]'s clock [$twin_leaf getName] is no leaf net."
    }
    if {[eco_loads $twin_leaf] < $::eco_max_loads} {
        return [list $twin_leaf $root]
    }
    set limit [expr {100 * [[eco_block] getDbUnitsPerMicron]}]
    set best ""
    foreach net [dict get $leaves $root] {
        if {[eco_loads $net] >= $::eco_max_loads || ![true_leaf $net]} {
            continue
        }
        set distance [eco_net_distance $net $xy]
        if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $net]
        }
    }
    if {$best ne ""} {
        return [list [lindex $best 1] $root]
    }
    set sibling [eco_driver $twin_leaf]
    set kind [expr {[eco_inverts $sibling] ? "clkinv" : "clkbuf"}]
    set cell [spare_take $kind $xy "the clock of [$flop getName]"]
    set inputs [lsort -unique [lmap net [dict get $leaves $root] { [[eco_driver $net] findITerm A] getNet }]]
    set upper [eco_nearest $inputs [eco_xy $cell]]
    if {$upper eq ""} {
        utl::error FLW 942 "No net above the leaves of $root has room."
    }
    spare_join $cell A [lindex $upper 1]
    set leaf [spare_output $cell clknet_leaf_spare_[$cell getName]]
    dict lappend leaves $root $leaf
    return [list $leaf $root]
}

# A spare flop on its clock, scan enable and reset, ahead of the flop of the
# same root clock in the shortest chain within 60 um of it
proc spare_register {purpose twin reset} {
    global chain_of chain_length enable_nets
    set flop [spare_take sdff [eco_xy $twin] $purpose]
    set xy [eco_xy $flop]
    set q [spare_output $flop $purpose]
    lassign [spare_clock $flop $twin] leaf root
    spare_join $flop CLK $leaf
    set enable [eco_nearest $enable_nets $xy]
    if {$enable eq ""} {
        utl::error FLW 943 "No scan-enable net has room for $purpose."
    }
    spare_join $flop SCE [lindex $enable 1]
    if {$reset} {
        spare_join $flop RESET_B [spare_tap [eco_pin_net $twin RESET_B] $xy 150 ${purpose}_reset]
    }

    set limit [expr {60 * [[eco_block] getDbUnitsPerMicron]}]
    set best ""
    foreach inst [[eco_block] getInsts] {
        set other [$inst getName]
        if {![dict exists $chain_of $other] || [dict get $chain_of $other] == 0} {
            continue
        }
        set distance [eco_distance [eco_xy $inst] $xy]
        if {$distance > $limit || [leaf_root [eco_pin_net $inst CLK]] ne $root} {
            continue
        }
        set rank [list [dict get $chain_length [dict get $chain_of $other]] $distance]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
            ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set best [list {*}$rank $inst]
        }
    }
    if {$best eq ""} {
        utl::error FLW 944 "No scan flop of $root within 60 um of $purpose."
    }
    set after [lindex $best 2]
    set chain [dict get $chain_of [$after getName]]
    spare_join $flop SCD [eco_cut [$after findITerm SCD]]
    eco_join [$after findITerm SCD] $q
    dict set chain_of [$flop getName] $chain
    dict incr chain_length $chain
    eco_log "scan [$flop getName] ahead of [$after getName] in chain $chain"
    return $flop
}

# ------------------------------------------------------------------------------
# Lane 0: the flag beside the result, and its event
# ------------------------------------------------------------------------------

set lane "g_lane\\\[0\\\].u_lane"
set log_bad [eco_inst "${lane}.log_bad\$_DFF_P_"]
set out_lsat [eco_inst "${lane}.out_lsat\$_DFF_P_"]
set out_valid [eco_inst "${lane}.out_valid\$_DFF_PP0_"]
set regs_twin [eco_inst "u_regs.sticky_q\\\[3\\\]\$_DFF_PP0_"]

# out_bad takes log_bad on the lane's gated clock and has no reset, so its
# reset pin stays on the group's tie-high net
set out_bad [spare_register bad_out_bad $out_lsat 0]
spare_join $out_bad D [spare_tap [eco_pin_net $log_bad Q] [eco_xy $out_bad] 150 bad_log_bad_inv]

# The event: lane 0's valid bit and out_bad, a mux2 with A0 left on its tie
set event_gate [spare_take mux2 [eco_xy $out_bad] "the event, out_valid and out_bad"]
spare_join $event_gate S [spare_tap [eco_pin_net $out_valid Q] [eco_xy $event_gate] 150 bad_valid_inv]
spare_join $event_gate A1 [eco_pin_net $out_bad Q]
set event_net [spare_output $event_gate bad_event_d]
set event_net [spare_drive $event_gate $event_net [eco_xy $regs_twin] bad_event_d_buffered]

# ------------------------------------------------------------------------------
# Register bank: the event register and STATUS.BAD
# ------------------------------------------------------------------------------

# Both registers stand by the sticky bits, so that the one long wire, from
# the lanes, is driven by a buffer
set bad_event [spare_register u_regs.bad_event_q $regs_twin 1]
spare_join $bad_event D $event_net
set status_bad [spare_register u_regs.status_bad_q $regs_twin 1]
set bad_q [eco_pin_net $status_bad Q]

# Clear term of bit 11: sticky_q[3]'s next state is nand2(o21ai(A1, A2,
# sticky_q[3]), not set), where one of A1 and A2 is the inverted write to
# STATUS and the other the inverted data bit 11
set next_gate [eco_driver [eco_pin_net $regs_twin D]]
set hold_gate ""
foreach pin {A B} {
    set driver [eco_driver [eco_pin_net $next_gate $pin]]
    if {$driver ne "NULL" && [string match "sg13g2_o21ai_*" [[$driver getMaster] getName]]
        && [eco_pin_net $driver B1] eq [eco_pin_net $regs_twin Q]} {
        set hold_gate $driver
    }
}
if {$hold_gate eq ""} {
    utl::error FLW 945 "sticky_q\[3\]'s next state is not built as planned."
}
proc from_register {net name} {
    foreach item [eco_tree $net] {
        set driver [eco_driver [lindex $item 0]]
        if {$driver ne "NULL" && [string match $name [$driver getName]]} {
            return 1
        }
    }
    set root [lindex [eco_tree $net] 0 0]
    set driver [eco_driver $root]
    return [expr {$driver ne "NULL" && [string match $name [$driver getName]]}]
}
set write_status_n ""
foreach pin {A1 A2} {
    set net [eco_pin_net $hold_gate $pin]
    if {![from_register $net "u_regs.cmd_wdata_q*"]} {
        set write_status_n $net
    }
}
if {$write_status_n eq ""} {
    utl::error FLW 945 "No inverted STATUS write at sticky_q\[3\]'s clear."
}

set status_xy [eco_xy $status_bad]
set write_inverter [spare_take inv $status_xy "the write to STATUS"]
spare_join $write_inverter A $write_status_n
set write_status [spare_output $write_inverter bad_write_status]

set write_data_12 [eco_pin_net [eco_inst "u_regs.cmd_wdata_q\\\[12\\\]\$_DFFE_PP_"] Q]
set clear_gate [spare_take nand2 $status_xy "the clear of bit 12"]
spare_join $clear_gate A $write_status
spare_join $clear_gate B [spare_tap $write_data_12 [eco_xy $clear_gate] 150 bad_data12_inv]
set clear_n [spare_output $clear_gate bad_clear_n]

set next_n_gate [spare_take a21oi $status_xy "STATUS.BAD's next state"]
spare_join $next_n_gate A1 $bad_q
spare_join $next_n_gate A2 $clear_n
spare_join $next_n_gate B1 [eco_pin_net $bad_event Q]
set next_n [spare_output $next_n_gate bad_next_n]
set next_inverter [spare_take inv $status_xy "STATUS.BAD's next state"]
spare_join $next_inverter A $next_n
spare_join $status_bad D [spare_output $next_inverter bad_next]

# ------------------------------------------------------------------------------
# Register bank: bit 12 of the read data
# ------------------------------------------------------------------------------

# The status select pairs with sticky_q[3] in an a22oi of the read mux, the
# read qualifier with the read data in bit 11's hold gate. ack_rdata_o[12]'s
# next state is nand4(..., nand2(ack_rdata_o[12], hold)); the nand2's input
# takes a22oi(select & qualifier, BAD, ack_rdata_o[12], hold) in its place.
proc pair_of {gate net} {
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[eco_pin_net $gate $first] eq $net} {
            return [eco_pin_net $gate $second]
        }
    }
    return ""
}
set sticky_3 [eco_pin_net $regs_twin Q]
set select ""
foreach term [$sticky_3 getITerms] {
    set gate [$term getInst]
    if {[string match "sg13g2_a22oi_*" [[$gate getMaster] getName]]} {
        set partner [pair_of $gate $sticky_3]
        set driver [eco_driver $partner]
        if {$driver ne "NULL" && ![string match "sg13g2_sdfrbp*" [[$driver getMaster] getName]]} {
            set select $partner
        }
    }
}
if {$select eq ""} {
    utl::error FLW 946 "No status select beside sticky_q\[3\]."
}

set data_11 [eco_inst "u_regs.ack_rdata_o\\\[11\\\]\$_DFFE_PP_"]
set qualifier ""
foreach term [[eco_driver [eco_pin_net $data_11 D]] getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set gate [eco_driver [$term getNet]]
    if {$gate eq "NULL" || ![string match "sg13g2_a22oi_*" [[$gate getMaster] getName]]} {
        continue
    }
    if {[pair_of $gate [eco_pin_net $data_11 Q]] eq ""} {
        continue
    }
    foreach pin {A1 A2 B1 B2} {
        set net [eco_pin_net $gate $pin]
        set driver [eco_driver $net]
        if {$net ne [eco_pin_net $data_11 Q] && [pair_of $gate [eco_pin_net $data_11 Q]] ne $net
            && $driver ne "NULL" && [eco_is_repeater $driver]} {
            set qualifier $net
        }
    }
}
if {$qualifier eq ""} {
    utl::error FLW 947 "No read qualifier at ack_rdata_o\[11\]."
}

set data_12 [eco_inst "u_regs.ack_rdata_o\\\[12\\\]\$_DFFE_PP_"]
set data_12_q [eco_pin_net $data_12 Q]
set merge [eco_driver [eco_pin_net $data_12 D]]
if {![string match "sg13g2_nand4_*" [[$merge getMaster] getName]]} {
    utl::error FLW 948 "ack_rdata_o\[12\]'s next state is not built as planned."
}
set hold_pin ""
foreach pin {A B C D} {
    set gate [eco_driver [eco_pin_net $merge $pin]]
    if {$gate ne "NULL" && [string match "sg13g2_nand2_*" [[$gate getMaster] getName]]
        && ([eco_pin_net $gate A] eq $data_12_q || [eco_pin_net $gate B] eq $data_12_q)} {
        set hold_pin $pin
        set hold_nand $gate
    }
}
if {$hold_pin eq ""} {
    utl::error FLW 948 "ack_rdata_o\[12\]'s next state is not built as planned."
}
set hold [expr {[eco_pin_net $hold_nand A] eq $data_12_q ? [eco_pin_net $hold_nand B] : [eco_pin_net $hold_nand A]}]

# The select gate stands by the select's driver, so that the select net
# takes no long wire, and the read gate by the nand4
set read_xy [eco_xy $merge]
set select_gate [spare_take mux2 [eco_xy [eco_driver $select]] "the status read, select and qualifier"]
spare_join $select_gate A1 [spare_tap $select [eco_xy $select_gate] 150 bad_select_inv]
spare_join $select_gate S [spare_tap $qualifier [eco_xy $select_gate] 150 bad_qualifier_inv]
set read_select [spare_output $select_gate bad_read_select]
set read_select [spare_drive $select_gate $read_select $read_xy bad_read_select_buffered]

set read_gate [spare_take a22oi $read_xy "bit 12 of the read data"]
spare_join $read_gate A1 $read_select
spare_join $read_gate A2 $bad_q
spare_join $read_gate B1 [spare_tap $data_12_q [eco_xy $read_gate] 150 bad_data_inv]
spare_join $read_gate B2 [spare_tap $hold [eco_xy $read_gate] 150 bad_hold_inv]
set read_n [spare_output $read_gate bad_read_n]
set read_n [spare_drive $read_gate $read_n $read_xy bad_read_n_buffered]
eco_cut [$merge findITerm $hold_pin]
eco_join [$merge findITerm $hold_pin] $read_n

# ------------------------------------------------------------------------------
# Checks and the record
# ------------------------------------------------------------------------------

foreach cell $::eco_cells {
    utl::error FLW 949 "The metal-only round added [$cell getName]."
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
eco_check_loads
set used [open $output/spares_used.txt w]
foreach name [lsort $::spares_used] {
    puts $used $name
}
close $used
eco_log "chains after: [dict values $chain_length]"
close $::eco_edits
utl::info FLW 939 "STATUS.BAD edits: [llength $::spares_used] spares used, chains [dict values $chain_length]."
