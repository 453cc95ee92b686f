# ==============================================================================
# round1.tcl: spare-cell groups on the bad-pixel revision's layout
# ==============================================================================

# Sourced by flow/post_route.tcl after the fillers are removed, ahead of the
# legalization of the new cells and the incremental routing of their tie nets.

source eco/eco120b/connect.tcl

set ::eco_edits [open $output/edits.txt w]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

set full_group {
    inv      sg13g2_inv_1          2
    nand2    sg13g2_nand2_1        2
    nor2     sg13g2_nor2_1         2
    a21oi    sg13g2_a21oi_1        1
    a22oi    sg13g2_a22oi_1        1
    mux2     sg13g2_mux2_1         1
    xor2     sg13g2_xor2_1         1
    buf      sg13g2_buf_2          1
    dly      sg13g2_dlygate4sd3_1  1
    sdff     sg13g2_sdfrbpq_1      2
    clkinv   sg13g2_inv_4          1
    clkbuf   sg13g2_buf_4          1
}
set fringe_group {
    inv      sg13g2_inv_1          1
    nand2    sg13g2_nand2_1        1
    nor2     sg13g2_nor2_1         1
    a21oi    sg13g2_a21oi_1        1
    buf      sg13g2_buf_2          1
    sdff     sg13g2_sdfrbpq_1      1
}
set full_groups  28
set reach_um     250
set tie_loads    8

# ------------------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------------------

# Every standard cell of the layout, fillers already removed
set cells_file [open $output/spare_cells.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [eco_xy $inst] x y
    puts $cells_file [format "%s %.3f %.3f" [$inst getName] [eco_um $x] [eco_um $y]]
}
close $cells_file

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python scripts/spare_groups.py --cells $output/spare_cells.tsv --full $full_groups \
          --reach $reach_um --out $output/spare_groups.tsv]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# A group's cells start in three rows around its centre, so that the
# legalizer moves them little.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc spare_group {group kind centre contents} {
    global dbu row_height tie_loads
    set cells {}
    foreach {label master count} $contents {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${group}_${label}_$index $master]
        }
    }

    # Starting places
    set widths {0 0 0}
    set placed {}
    foreach cell $cells {
        lassign $cell name master
        set row [lindex [lsort -integer -index 1 [list [list 0 [lindex $widths 0]] [list 1 [lindex $widths 1]] \
                                                     [list 2 [lindex $widths 2]]]] 0 0]
        set width [[[ord::get_db] findMaster $master] getWidth]
        lappend placed [list $name $master $row [lindex $widths $row]]
        lset widths $row [expr {[lindex $widths $row] + $width}]
    }
    set span [tcl::mathfunc::max {*}$widths]
    lassign $centre centre_x centre_y
    set insts {}
    foreach item $placed {
        lassign $item name master row offset
        set x [expr {$centre_x - $span / 2 + $offset}]
        set y [expr {$centre_y + ($row - 1) * $row_height}]
        set width [[[ord::get_db] findMaster $master] getWidth]
        lappend insts [eco_cell $master $name [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]]
    }

    # Inputs: the flip-flops' reset pins on the group's tie-high net, every
    # other input on a tie-low net of at most tie_loads pins
    set low_pins {}
    set high_pins {}
    foreach inst $insts {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {[[$term getMTerm] getName] eq "RESET_B"} {
                lappend high_pins $term
            } else {
                lappend low_pins $term
            }
        }
    }
    set ties [expr {([llength $low_pins] + $tie_loads - 1) / $tie_loads}]
    set per_tie [expr {([llength $low_pins] + $ties - 1) / $ties}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set cell [eco_cell sg13g2_tielo spare_${group}_tielo_$tie [list $centre_x [expr {$centre_y + 2 * $row_height}]]]
        set net [eco_net spare_${group}_lo_$tie]
        eco_join [$cell findITerm L_LO] $net
        foreach term [lrange $low_pins [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]] {
            eco_join $term $net
        }
    }
    if {[llength $high_pins]} {
        set cell [eco_cell sg13g2_tiehi spare_${group}_tiehi_0 [list $centre_x [expr {$centre_y - 2 * $row_height}]]]
        set net [eco_net spare_${group}_hi_0]
        eco_join [$cell findITerm L_HI] $net
        foreach term $high_pins {
            eco_join $term $net
        }
    }
    eco_log [format "group %s %s at (%.2f, %.2f): %d cells, %d tie-low nets" $group $kind \
        [eco_um $centre_x] [eco_um $centre_y] [expr {[llength $insts] + $ties + ([llength $high_pins] > 0)}] $ties]
}

set groups [open $output/spare_groups.tsv]
while {[gets $groups line] >= 0} {
    lassign $line group kind x y
    set centre [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    spare_group $group $kind $centre [set ${kind}_group]
}
close $groups

# ------------------------------------------------------------------------------
# Power, checks and the record
# ------------------------------------------------------------------------------

global_connect
eco_check_loads
foreach inst $::eco_cells {
    $inst setDoNotTouch 1
}
close $::eco_edits
utl::info FLW 978 "Spare cells: [llength $::eco_cells] added."
