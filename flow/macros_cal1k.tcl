# ==============================================================================
# macros_cal1k.tcl: the cal1k derivative's bank macros and line buffers in place
# ==============================================================================

# One 1024x64 macro a bank (specification, section 12.4). flow/macros.tcl
# places the base's and the compact derivative's eight 512x64 macros.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------------------
# Macros by bank and line
# ------------------------------------------------------------------------------

set banks {}
set lines {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [regexp {g_bank\\?\[(\d)\\?\]\.u_mem} $name -> bank]} {
        dict set banks $bank $inst
        lappend macros $inst
    } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [regexp {u_line(\d)} $name -> line]} {
        dict set lines $line $inst
        lappend macros $inst
    }
}
foreach bank {0 1 2 3} {
    if {![dict exists $banks $bank]} {
        utl::error FLW 891 "No macro of calibration bank $bank."
    }
}
foreach line {0 1 2} {
    if {![dict exists $lines $line]} {
        utl::error FLW 892 "No macro of line buffer $line."
    }
}
if {[llength $macros] != 7} {
    utl::error FLW 893 "[llength $macros] macros found, not seven."
}

set bank_master  [[dict get $banks 0] getMaster]
set bank_width   [$bank_master getWidth]
set bank_height  [$bank_master getHeight]
set line_master  [[dict get $lines 0] getMaster]
set line_width   [$line_master getWidth]
set line_height  [$line_master getHeight]
set bank_channel   [ord::microns_to_dbu $::env(MACRO_BANK_CHANNEL)]
set window_channel [ord::microns_to_dbu $::env(MACRO_WINDOW_CHANNEL)]

# ------------------------------------------------------------------------------
# Calibration banks
# ------------------------------------------------------------------------------

# The macro's pins run along its south edge (R0). Each bank stands in a corner,
# flush with two core edges, its pins facing the band between the two rows
# of banks: R0 in the north row, MX in the south row, as the base's CAL macros.
set west  $core_left
set east  [expr {$core_right - $bank_width}]
set north [expr {$core_top - $bank_height}]
set south $core_bottom

#             bank  x      y       orient.
set corners [list \
                0   $west  $north  R0 \
                1   $east  $north  R0 \
                2   $west  $south  MX \
                3   $east  $south  MX]

foreach {bank x y orient} $corners {
    place_macro -macro_name [[dict get $banks $bank] getName] -orientation $orient -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------------------
# Line buffers
# ------------------------------------------------------------------------------

# The stack of the compact derivative (flow/macros.tcl): line 0 and line 1
# face each other across the window channel, line 2 stands back to back with
# line 1 two rows apart. It stands in the band with its east end
# MACRO_STACK_EAST_INSET inside the east banks' inner edge, MACRO_STACK_DROP
# below the band's middle, and then moves by whole rows, at most four, to
# bring its lower and upper edges and the window channel's nearest the edges
# of the global router's MACRO_STACK_GRID gcells.
set band_bottom [expr {$south + $bank_height}]
set band_top    $north
set line_gap     [expr {2 * $row_height}]
set stack_height [expr {3 * $line_height + $window_channel + $line_gap}]
set stack_drop   [ord::microns_to_dbu $::env(MACRO_STACK_DROP)]
set stack_x [expr {$core_left + (($east - [ord::microns_to_dbu $::env(MACRO_STACK_EAST_INSET)] - $line_width - $core_left) / $site_width) * $site_width}]
set stack_y [expr {$core_bottom + (($band_bottom + $band_top - $stack_height) / 2 - $stack_drop - $core_bottom) / $row_height * $row_height}]

if {$::env(MACRO_STACK_GRID) ne ""} {
    set grid [ord::microns_to_dbu $::env(MACRO_STACK_GRID)]
    set edges [list 0 [expr {2 * $line_height + $line_gap}] [expr {2 * $line_height + $line_gap + $window_channel}] \
                    $stack_height]
    set best_y $stack_y
    set best_miss $grid
    foreach rows {0 -1 1 -2 2 -3 3 -4 4} {
        set y [expr {$stack_y + $rows * $row_height}]
        set miss 0
        foreach offset $edges {
            set edge [expr {($y + $offset) % $grid}]
            set miss [expr {max($miss, min($edge, $grid - $edge))}]
        }
        if {$miss < $best_miss} {
            set best_y $y
            set best_miss $miss
        }
    }
    utl::info FLW 896 [format "Stack moved by %.2f um; its edges and the window channel's lie at most %.2f um from a gcell edge." \
        [ord::dbu_to_microns [expr {$best_y - $stack_y}]] [ord::dbu_to_microns $best_miss]]
    set stack_y $best_y

    # A gcell that the stack's west face cuts keeps only the tracks west of
    # it, and the wires that turn round the stack's corners overflowed the
    # edge into it by a track (run cal1k-5), so the face moves west onto a
    # gcell edge.
    set stack_x [expr {$stack_x / $grid * $grid}]
    utl::info FLW 897 [format "Stack's west face at x %.2f um, on a gcell edge." [ord::dbu_to_microns $stack_x]]
}

#           line  y                                                     orient.
set stack [list \
              2   $stack_y                                              R0 \
              1   [expr {$stack_y + $line_height + $line_gap}]          MX \
              0   [expr {$stack_y + 2 * $line_height + $line_gap + $window_channel}] R0]

foreach {line y orient} $stack {
    place_macro -macro_name [[dict get $lines $line] getName] -orientation $orient -exact \
        -location [list [ord::dbu_to_microns $stack_x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------------------
# Fixing, strips and caps
# ------------------------------------------------------------------------------

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# The strip in front of each bank's pins holds the bank's launch and capture
# registers and the escapes of its 203 signal pins, so its cell density is
# capped, as in the base's channels; so is the window channel.
set strips [list \
    [list $west [expr {$north - $bank_channel}] [expr {$west + $bank_width}] $north] \
    [list $east [expr {$north - $bank_channel}] [expr {$east + $bank_width}] $north] \
    [list $west $band_bottom [expr {$west + $bank_width}] [expr {$band_bottom + $bank_channel}]] \
    [list $east $band_bottom [expr {$east + $bank_width}] [expr {$band_bottom + $bank_channel}]]]
set window [list $stack_x [expr {$stack_y + 2 * $line_height + $line_gap}] [expr {$stack_x + $line_width}] \
                 [expr {$stack_y + 2 * $line_height + $line_gap + $window_channel}]]

foreach box [concat $strips [list $window]] {
    create_blockage -region [lmap value $box {ord::dbu_to_microns $value}] -max_density 50
}

# The window channel opens to the west only, and the wires out of its mouth
# turn north and south at once: MACRO_MOUTH_DENSITY caps the cells in a box of
# 100 um west of the mouth and 50 um beyond its sides.
set margin [ord::microns_to_dbu 100]
if {$::env(MACRO_MOUTH_DENSITY) ne ""} {
    set mouth [list [expr {[lindex $window 0] - $margin}] [expr {[lindex $window 1] - $margin / 2}] \
                    [lindex $window 0]                   [expr {[lindex $window 3] + $margin / 2}]]
    create_blockage -region [lmap value $mouth {ord::dbu_to_microns $value}] \
        -max_density $::env(MACRO_MOUTH_DENSITY)
}

# Wires that leave a macro's pin edge turn at its free corners: where
# MACRO_CORNER_DENSITY is set, a box of MACRO_CORNER_SIZE at each macro corner
# that stands free of the core's edge takes that density cap.
# The stack's two west corners, where wires turn between the band and the
# passages, may take a lower cap of their own (MACRO_STACK_CORNER_DENSITY).
set stack_corner_density {}
if {$::env(MACRO_STACK_CORNER_DENSITY) ne ""} {
    foreach line {0 2} {
        dict set stack_corner_density [dict get $lines $line] $::env(MACRO_STACK_CORNER_DENSITY)
    }
}
if {$::env(MACRO_CORNER_DENSITY) ne ""} {
    set size [ord::microns_to_dbu $::env(MACRO_CORNER_SIZE)]
    set corners_capped 0
    foreach inst $macros {
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] dx [list -1 1] {
            foreach y [list [$box yMin] [$box yMax]] dy [list -1 1] {
                if {$x <= $core_left || $x >= $core_right || $y <= $core_bottom || $y >= $core_top} continue
                set corner [list [expr {max(min($x, $x + $dx * $size), $core_left)}] \
                                 [expr {max(min($y, $y + $dy * $size), $core_bottom)}] \
                                 [expr {min(max($x, $x + $dx * $size), $core_right)}] \
                                 [expr {min(max($y, $y + $dy * $size), $core_top)}]]
                set density $::env(MACRO_CORNER_DENSITY)
                if {$x == $stack_x && [dict exists $stack_corner_density $inst]} {
                    set density [dict get $stack_corner_density $inst]
                }
                create_blockage -region [lmap value $corner {ord::dbu_to_microns $value}] -max_density $density
                incr corners_capped
            }
        }
    }
    utl::info FLW 895 "Capped the cell density at $corners_capped macro corners."
}

# The passages above and below the stack: where MACRO_PASSAGE_DENSITY is set,
# the one below takes that cap, so that line 2's capture registers stand west
# of it beside the window's logic.
if {$::env(MACRO_PASSAGE_DENSITY) ne ""} {
    set passage [list $stack_x $band_bottom [expr {$stack_x + $line_width}] $stack_y]
    create_blockage -region [lmap value $passage {ord::dbu_to_microns $value}] \
        -max_density $::env(MACRO_PASSAGE_DENSITY)
}

# Read data are captured at the macro pins with nothing between, so the
# repairs must not buffer the nets from A_DOUT to the capture registers.
set read_nets 0
foreach bank {0 1 2 3} {
    foreach iterm [[dict get $banks $bank] getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        incr read_nets
    }
}
utl::info FLW 898 "Kept $read_nets read-data nets from repair."

# ------------------------------------------------------------------------------
# Regions for global placement
# ------------------------------------------------------------------------------

# Each bank's own cells stand in its strip: the read leaves about 0.3 ns of
# the cycle for the wire to the capture registers at the slow corner, and the
# placer would pull these registers towards the bank multiplexers in the
# middle of the band. The repair after placement drops the regions before
# legalization.
set groups {}
foreach bank {0 1 2 3} box $strips {
    set name bank${bank}_strip
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    lappend groups [odb::dbGroup_create $region $name] "^u_cal\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\."
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {group pattern} $groups {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            break
        }
    }
}
foreach {group pattern} $groups {
    utl::info FLW 894 "Region [$group getName] holds [llength [$group getInsts]] cells for global placement."
}
