# ==============================================================================
# round1.tcl: bad-pixel flag edits of the 120 MHz revision's layout
# ==============================================================================

# Sourced by flow/post_route.tcl after the fillers are removed, ahead of its
# timing repair, legalization of the new cells and incremental routing.

source eco/eco120b/connect.tcl

set ::eco_edits [open $output/edits.txt w]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan chains of the start
# ------------------------------------------------------------------------------

# Each flop's scan input, traced back through repeaters to the flop or port
# that drives it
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
    if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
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

# ------------------------------------------------------------------------------
# Clock, scan-enable and tie nets
# ------------------------------------------------------------------------------

set enable_nets {}
set tie_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver [eco_driver $net]
    if {$driver ne "NULL" && [[$driver getMaster] getName] eq "sg13g2_tiehi"} {
        lappend tie_nets $net
    }
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCE"} {
            lappend enable_nets $net
            break
        }
    }
}

# Leaf nets of the clock tree by root, and the nets that drive their leaf
# cells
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

set new_leaves {}
set new_ties {}

# Clock leaf of a new flop in group: the twin's, or the nearest of the same
# root with room within 100 um, or the group's new leaf cell
proc flop_clock {flop twin group xy} {
    global leaves new_leaves
    set twin_leaf [eco_pin_net $twin CLK]
    set root [leaf_root $twin_leaf]
    if {$root eq ""} {
        utl::error FLW 989 "[$twin getName]'s clock [$twin_leaf getName] is no leaf net."
    }
    if {[eco_loads $twin_leaf] < $::eco_max_loads} {
        return $twin_leaf
    }
    set best ""
    foreach net [dict get $leaves $root] {
        if {[eco_loads $net] >= $::eco_max_loads} {
            continue
        }
        set distance [eco_distance [eco_xy [eco_driver $net]] $xy]
        if {$distance <= 100 * [[eco_block] getDbUnitsPerMicron] && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $net]
        }
    }
    if {$best ne ""} {
        return [lindex $best 1]
    }
    if {[dict exists $new_leaves $group]} {
        return [dict get $new_leaves $group]
    }

    # A leaf cell of the siblings' kind, from the nearest net of the level
    # above with room
    set sibling [eco_driver $twin_leaf]
    set inputs [lsort -unique [lmap net [dict get $leaves $root] {
        [[eco_driver $net] findITerm A] getNet
    }]]
    set upper [eco_nearest $inputs $xy]
    if {$upper eq ""} {
        utl::error FLW 990 "No net above the leaves of $root has room."
    }
    set name eco_flag_clock_$group
    set cell [eco_cell [[$sibling getMaster] getName] $name $xy]
    eco_join [$cell findITerm A] [lindex $upper 1]
    set leaf [eco_net ${name}_leaf]
    eco_join [eco_output $cell] $leaf
    dict set new_leaves $group $leaf
    return $leaf
}

# Tie-high net of a new flop: the nearest with room within 30 um, or the
# group's new tie cell
proc flop_tie {group xy} {
    global tie_nets new_ties
    set best [eco_nearest $tie_nets $xy]
    if {$best ne "" && [lindex $best 0] <= 30 * [[eco_block] getDbUnitsPerMicron]} {
        return [lindex $best 1]
    }
    if {[dict exists $new_ties $group] && [eco_loads [dict get $new_ties $group]] < $::eco_max_loads} {
        return [dict get $new_ties $group]
    }
    set name eco_flag_tie_$group
    set cell [eco_cell sg13g2_tiehi $name $xy]
    set net [eco_net ${name}_hi]
    eco_join [$cell findITerm L_HI] $net
    dict set new_ties $group $net
    lappend tie_nets $net
    return $net
}

# ------------------------------------------------------------------------------
# Flag registers
# ------------------------------------------------------------------------------

# A new scan flop at its twin, on a clock leaf, scan-enable and tie net with
# room, ahead of the flop of the shortest chain within 60 um in its chain
proc flag_register {name twin group} {
    global chain_of chain_length enable_nets
    set xy [eco_xy $twin]
    set flop [eco_cell sg13g2_sdfrbpq_1 $name $xy]
    set q [eco_net [regsub {\$_DFF.*$} $name ""]]
    eco_join [$flop findITerm Q] $q

    eco_join [$flop findITerm CLK] [flop_clock $flop $twin $group $xy]
    eco_join [$flop findITerm RESET_B] [flop_tie $group $xy]
    set enable [eco_nearest $enable_nets $xy]
    if {$enable eq ""} {
        utl::error FLW 991 "No scan-enable net has room for $name."
    }
    eco_join [$flop findITerm SCE] [lindex $enable 1]

    set limit [expr {60 * [[eco_block] getDbUnitsPerMicron]}]
    set best ""
    foreach inst [[eco_block] getInsts] {
        set other [$inst getName]
        if {![dict exists $chain_of $other] || [dict get $chain_of $other] == 0} {
            continue
        }
        set distance [eco_distance [eco_xy $inst] $xy]
        if {$distance > $limit} {
            continue
        }
        set rank [list [dict get $chain_length [dict get $chain_of $other]] $distance]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
            ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set best [list {*}$rank $inst]
        }
    }
    if {$best eq ""} {
        utl::error FLW 992 "No scan flop of clk within 60 um of $name."
    }
    set after [lindex $best 2]
    set chain [dict get $chain_of [$after getName]]
    set scan_in [eco_cut [$after findITerm SCD]]
    eco_join [$flop findITerm SCD] $scan_in
    eco_join [$after findITerm SCD] $q
    dict set chain_of $name $chain
    dict incr chain_length $chain
    eco_log "scan $name ahead of [$after getName] in chain $chain"
    return $flop
}

# ------------------------------------------------------------------------------
# Store: the flag register and its bank select
# ------------------------------------------------------------------------------

# Bit 16 of the gains register is hold ? Q : sel_0 & bit_0 | ... | sel_3 & bit_3,
# built as a21o(hold, Q, a21oi(a22oi, a22oi, hold)). The flag's cells copy it.
set gain_twin [eco_inst {u_cal.ga_gain_o\[0\]$_DFFE_PP_}]
set gain_q [eco_pin_net $gain_twin Q]
set hold_twin [eco_driver [eco_pin_net $gain_twin D]]
if {![string match "sg13g2_a21o_*" [[$hold_twin getMaster] getName]]} {
    utl::error FLW 993 "The gains register's bit 16 is not built as planned."
}
set feedback_pin [expr {[eco_pin_net $hold_twin A1] eq $gain_q ? "A1" : "A2"}]
set hold_pin [expr {$feedback_pin eq "A1" ? "A2" : "A1"}]
set load_twin [eco_driver [eco_pin_net $hold_twin B1]]
if {![string match "sg13g2_a21oi_*" [[$load_twin getMaster] getName]]} {
    utl::error FLW 993 "The gains register's bit 16 is not built as planned."
}

# Bank of a data input: the capture register of bit 16 behind it, and the
# inverters on the way
proc data_bank {net} {
    set parity 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[eco_is_repeater $driver]} {
            set parity [expr {$parity ^ [eco_inverts $driver]}]
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[regexp {^u_cal\.g_bank\\\[(\d)\\\]\.cal_data_q\\\[16\\\]} [$driver getName] -> bank]} {
            return [list $bank $parity]
        }
        return ""
    }
}

set ga_bad [flag_register {u_cal.ga_bad_o$_DFFE_PP_} $gain_twin store]
set ga_bad_q [eco_pin_net $ga_bad Q]

set hold_xy [eco_xy $hold_twin]
set hold_cell [eco_cell [[$hold_twin getMaster] getName] eco_flag_hold $hold_xy]
eco_join [$hold_cell findITerm $feedback_pin] $ga_bad_q
eco_join [$hold_cell findITerm $hold_pin] [eco_tap [eco_pin_net $hold_twin $hold_pin] $hold_xy 150 eco_flag_hold_inv]
set hold_out [eco_net eco_flag_hold_x]
eco_join [$hold_cell findITerm X] $hold_out
eco_join [$ga_bad findITerm D] $hold_out

set load_xy [eco_xy $load_twin]
set load_cell [eco_cell [[$load_twin getMaster] getName] eco_flag_load $load_xy]
eco_join [$load_cell findITerm B1] [eco_tap [eco_pin_net $load_twin B1] $load_xy 150 eco_flag_load_inv]
set load_out [eco_net eco_flag_load_y]
eco_join [$load_cell findITerm Y] $load_out
eco_join [$hold_cell findITerm B1] $load_out

set banks_seen {}
foreach pin {A1 A2} {
    set select_twin [eco_driver [eco_pin_net $load_twin $pin]]
    if {![string match "sg13g2_a22oi_*" [[$select_twin getMaster] getName]]} {
        utl::error FLW 993 "The gains register's bit 16 is not built as planned."
    }
    set select_xy [eco_xy $select_twin]
    set banks {}
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        set found [data_bank [eco_pin_net $select_twin $first]]
        if {$found ne ""} {
            lappend banks [list [lindex $found 0] [lindex $found 1] $first $second]
        }
    }
    if {[llength $banks] != 2} {
        utl::error FLW 993 "The gains register's bit 16 is not built as planned."
    }
    set name eco_flag_select[join [lsort [lmap bank $banks { lindex $bank 0 }]] ""]
    set select_cell [eco_cell [[$select_twin getMaster] getName] $name $select_xy]
    foreach bank $banks {
        lassign $bank number parity data_pin select_pin
        lappend banks_seen $number
        set bit10 [eco_pin_net [eco_inst "u_cal.g_bank\\\[$number\\\].cal_data_q\\\[10\\\]\$_DFF_P_"] Q]
        eco_join [$select_cell findITerm $data_pin] [eco_tap $bit10 $select_xy 150 ${name}_bank${number}_inv $parity]
        eco_join [$select_cell findITerm $select_pin] \
            [eco_tap [eco_pin_net $select_twin $select_pin] $select_xy 150 ${name}_select${number}_inv]
    }
    set select_out [eco_net ${name}_y]
    eco_join [$select_cell findITerm Y] $select_out
    eco_join [$load_cell findITerm $pin] $select_out
}
if {[lsort $banks_seen] ne {0 1 2 3}} {
    utl::error FLW 993 "The gains register's bit 16 selects banks $banks_seen."
}

# ------------------------------------------------------------------------------
# Lanes: four flag stages, the zero test and the saturation
# ------------------------------------------------------------------------------

foreach lane {0 1} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set input $ga_bad_q
    set stages {}
    foreach {stage twin} {sum sum_gain\\\[0\\\] count count_gain\\\[0\\\] scaled scaled_air\\\[0\\\] log log_zero} {
        set flop [flag_register "${prefix}.${stage}_bad\$_DFF_P_" [eco_inst "${prefix}.${twin}\$_DFF_P_"] lane$lane]
        eco_join [$flop findITerm D] $input
        set input [eco_pin_net $flop Q]
        dict set stages $stage $input
    }

    # log_zero takes the zero test or scaled_bad
    set zero [eco_inst "${prefix}.log_zero\$_DFF_P_"]
    set zero_cell [eco_cell sg13g2_or2_1 eco_flag_zero$lane [eco_xy $zero]]
    eco_join [$zero_cell findITerm A] [eco_cut [$zero findITerm D]]
    eco_join [$zero_cell findITerm B] [dict get $stages scaled]
    set zero_out [eco_net eco_flag_zero${lane}_x]
    eco_join [$zero_cell findITerm X] $zero_out
    eco_join [$zero findITerm D] $zero_out

    # out_lsat is cleared by log_bad
    set lsat [eco_inst "${prefix}.out_lsat\$_DFF_P_"]
    set lsat_cell [eco_cell sg13g2_nor2b_1 eco_flag_lsat$lane [eco_xy $lsat]]
    eco_join [$lsat_cell findITerm B_N] [eco_cut [$lsat findITerm D]]
    eco_join [$lsat_cell findITerm A] [dict get $stages log]
    set lsat_out [eco_net eco_flag_lsat${lane}_y]
    eco_join [$lsat_cell findITerm Y] $lsat_out
    eco_join [$lsat findITerm D] $lsat_out
}

# ------------------------------------------------------------------------------
# Shared drivers
# ------------------------------------------------------------------------------

# A new leaf or tie cell stands at the centre of the registers that it drives
foreach net [concat [dict values $new_leaves] [dict values $new_ties]] {
    set driver [eco_driver $net]
    set sinks [lmap term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        eco_xy [$term getInst]
    }]
    set x [expr {round([tcl::mathop::+ {*}[lmap xy $sinks { lindex $xy 0 }]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap xy $sinks { lindex $xy 1 }]] / double([llength $sinks]))}]
    set master [$driver getMaster]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    eco_log [format "placed %s at (%.2f, %.2f), the centre of its %d loads" [$driver getName] [eco_um $x] [eco_um $y] \
        [llength $sinks]]
}

# ------------------------------------------------------------------------------
# Power, checks and the record
# ------------------------------------------------------------------------------

global_connect
eco_check_loads
foreach inst $::eco_cells {
    $inst setDoNotTouch 1
}
eco_log "chains after: [dict values $chain_length]"
close $::eco_edits
utl::info FLW 979 "Flag edits: [llength $::eco_cells] cells added, chains [dict values $chain_length]."
