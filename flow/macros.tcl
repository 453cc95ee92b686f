# ==============================================================================
# macros.tcl: calibration banks and line buffers in place
# ==============================================================================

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
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
        && [regexp {g_bank\\?\[(\d)\\?\]\.u_(cal|air)_mem} $name -> bank kind]} {
        dict set banks $bank $kind $inst
        lappend macros $inst
    } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [regexp {u_line(\d)} $name -> line]} {
        dict set lines $line $inst
        lappend macros $inst
    }
}
foreach bank {0 1 2 3} {
    foreach kind {cal air} {
        if {![dict exists $banks $bank $kind]} {
            utl::error FLW 901 "No $kind macro of calibration bank $bank."
        }
    }
}
foreach line {0 1 2} {
    if {![dict exists $lines $line]} {
        utl::error FLW 902 "No macro of line buffer $line."
    }
}

set bank_master  [[dict get $banks 0 cal] getMaster]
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

# The pins of both macros run along their south edge (R0). Each bank stands in
# a corner with its CAL macro flush with the north or south core edge and its
# AIR macro facing it across the channel that holds the bank's registers.
set west $core_left
set east [expr {$core_right - $bank_width}]
set cal_north [expr {$core_top - $bank_height}]
set air_north [expr {$cal_north - $bank_channel - $bank_height}]
set cal_south $core_bottom
set air_south [expr {$cal_south + $bank_height + $bank_channel}]

#             bank  x      CAL y       CAL orient.  AIR y       AIR orient.
set corners [list \
                0   $west  $cal_north  R0           $air_north  MX \
                1   $east  $cal_north  R0           $air_north  MX \
                2   $west  $cal_south  MX           $air_south  R0 \
                3   $east  $cal_south  MX           $air_south  R0]

foreach {bank x cal_y cal_orient air_y air_orient} $corners {
    place_macro -macro_name [[dict get $banks $bank cal] getName] -orientation $cal_orient -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $cal_y]]
    place_macro -macro_name [[dict get $banks $bank air] getName] -orientation $air_orient -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $air_y]]
}

# ------------------------------------------------------------------------------
# Line buffers
# ------------------------------------------------------------------------------

# A stack in the middle of the band: line 0 and line 1 face each other across
# the window registers, and line 2 stands back to back with line 1, facing the
# band below. Abutted, lines 1 and 2 broke Metal2 spacing (M2.b) and the
# well spacing (NW.b1) along their common edge, so two rows are left between
# them.
#
# No signal crosses the stack, so the passages above and below it are the
# only way between the band's ends and the openings. The one above carries
# the register bank's coefficients and the window's logic that spreads into
# the north opening, and was short of tracks at its ends with the stack
# centred, so the stack sits MACRO_STACK_DROP below the band's middle.
set band_bottom [expr {$air_south + $bank_height}]
set band_top    $air_north
set line_gap     [expr {2 * $row_height}]
set stack_height [expr {3 * $line_height + $window_channel + $line_gap}]
set stack_drop   [ord::microns_to_dbu $::env(MACRO_STACK_DROP)]
set stack_x [expr {$core_left + (($core_right - $core_left - $line_width) / 2 / $site_width) * $site_width}]

# Where the stack is wider than the openings, it may stand with its east end
# MACRO_STACK_EAST_INSET inside the east banks' inner edge, so that the
# window's outputs reach the lanes past no macro and the whole overhang lies
# at the west end.
if {[info exists ::env(MACRO_STACK_EAST_INSET)] && $::env(MACRO_STACK_EAST_INSET) ne ""} {
    set inset [ord::microns_to_dbu $::env(MACRO_STACK_EAST_INSET)]
    set stack_x [expr {$core_left + (($east - $inset - $line_width - $core_left) / $site_width) * $site_width}]
}
set stack_y [expr {$core_bottom + (($band_bottom + $band_top - $stack_height) / 2 - $stack_drop - $core_bottom) / $row_height * $row_height}]

# The global router's gcells are MACRO_STACK_GRID um square from the die's
# origin. A window channel whose edges cut gcells leaves those gcells a few
# tracks, so where the grid is given, the stack moves by up to four rows to
# the place where the channel's lower edge comes nearest a gcell edge.
if {[info exists ::env(MACRO_STACK_GRID)] && $::env(MACRO_STACK_GRID) ne ""} {
    set grid [ord::microns_to_dbu $::env(MACRO_STACK_GRID)]
    set channel_offset [expr {2 * $line_height + $line_gap}]
    set best_y $stack_y
    set best_miss $grid
    foreach rows {0 -1 1 -2 2 -3 3 -4 4} {
        set y [expr {$stack_y + $rows * $row_height}]
        set edge [expr {($y + $channel_offset) % $grid}]
        set miss [expr {min($edge, $grid - $edge)}]
        if {$miss < $best_miss} {
            set best_y $y
            set best_miss $miss
        }
    }
    utl::info FLW 906 [format "Stack moved by %.2f um; the window channel's lower edge lies %.2f um from a gcell edge." \
        [ord::dbu_to_microns [expr {$best_y - $stack_y}]] [ord::dbu_to_microns $best_miss]]
    set stack_y $best_y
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
# Fixing and channels
# ------------------------------------------------------------------------------

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# The channels carry the escapes of some 350 macro pins on each side, so their
# cell density is capped.
set channels [list \
    [list $west  [expr {$air_north + $bank_height}] [expr {$west + $bank_width}] $cal_north] \
    [list $east  [expr {$air_north + $bank_height}] [expr {$east + $bank_width}] $cal_north] \
    [list $west  [expr {$cal_south + $bank_height}] [expr {$west + $bank_width}] $air_south] \
    [list $east  [expr {$cal_south + $bank_height}] [expr {$east + $bank_width}] $air_south] \
    [list $stack_x [expr {$stack_y + 2 * $line_height + $line_gap}] [expr {$stack_x + $line_width}] \
                   [expr {$stack_y + 2 * $line_height + $line_gap + $window_channel}]]]

foreach channel $channels {
    create_blockage -region [lmap value $channel {ord::dbu_to_microns $value}] -max_density 50
}

# The wires from the window and the north opening to the lanes and the output
# pass the east end of the line buffers, above and below it, through gaps of
# some 180 um between the stack and the AIR macros. Global routing overflowed
# there, most where they meet the north opening, so the cell density of the
# band at the east end of the stack is capped as well, from 100 um inside the
# stack to 100 um past the macros' edges. The same cap at the west end moved
# the overflow into the mouths of the window channel and made it larger.
set margin   [ord::microns_to_dbu 100]
set east_end [list [expr {$stack_x + $line_width - $margin}] [expr {$band_bottom - $margin}] \
                   [expr {$east + $margin}]                  [expr {$band_top + $margin}]]
# Where the stack stands against the east core edge, the window channel opens
# to the west only, and the wires out of its mouth turn north and south at
# once. MACRO_MOUTH_DENSITY caps the cells in a box of 100 um west of the
# mouth and 50 um beyond its sides, so that the turning wires find tracks.
if {[info exists ::env(MACRO_MOUTH_DENSITY)] && $::env(MACRO_MOUTH_DENSITY) ne ""} {
    set channel [lindex $channels 4]
    set mouth [list [expr {[lindex $channel 0] - $margin}] [expr {[lindex $channel 1] - $margin / 2}] \
                    [lindex $channel 0]                   [expr {[lindex $channel 3] + $margin / 2}]]
    create_blockage -region [lmap value $mouth {ord::dbu_to_microns $value}] \
        -max_density $::env(MACRO_MOUTH_DENSITY)
}

# Wires that leave a channel's mouth or a macro's pin edge turn at the
# macro's corners, where one gcell edge was left a track or two short. Where
# MACRO_CORNER_DENSITY is set, a box of MACRO_CORNER_SIZE at each macro corner
# that stands free of the core's edge takes that density cap.
if {[info exists ::env(MACRO_CORNER_DENSITY)] && $::env(MACRO_CORNER_DENSITY) ne ""} {
    set size [ord::microns_to_dbu $::env(MACRO_CORNER_SIZE)]
    set corners_capped 0
    foreach inst $macros {
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] dx [list -1 1] {
            foreach y [list [$box yMin] [$box yMax]] dy [list -1 1] {
                if {$x <= $core_left || $x >= $core_right || $y <= $core_bottom || $y >= $core_top} continue
                set corner [list [expr {min($x, $x + $dx * $size)}] [expr {min($y, $y + $dy * $size)}] \
                                 [expr {max($x, $x + $dx * $size)}] [expr {max($y, $y + $dy * $size)}]]
                set corner [list [expr {max([lindex $corner 0], $core_left)}] [expr {max([lindex $corner 1], $core_bottom)}] \
                                 [expr {min([lindex $corner 2], $core_right)}] [expr {min([lindex $corner 3], $core_top)}]]
                create_blockage -region [lmap value $corner {ord::dbu_to_microns $value}] \
                    -max_density $::env(MACRO_CORNER_DENSITY)
                incr corners_capped
            }
        }
    }
    utl::info FLW 905 "Capped the cell density at $corners_capped macro corners."
}

# The passage below the stack carries the wires from the band to the lower
# bank channels and the output unit. Where MACRO_PASSAGE_DENSITY is set, its
# cell density takes that cap, so that line 2's capture registers stand west
# of the passage beside the window's logic instead of along the macro's pins.
if {[info exists ::env(MACRO_PASSAGE_DENSITY)] && $::env(MACRO_PASSAGE_DENSITY) ne ""} {
    set passage [list $stack_x $band_bottom [expr {$stack_x + $line_width}] $stack_y]
    create_blockage -region [lmap value $passage {ord::dbu_to_microns $value}] \
        -max_density $::env(MACRO_PASSAGE_DENSITY)
}

if {$::env(MACRO_EAST_END_DENSITY) ne ""} {
    create_blockage -region [lmap value $east_end {ord::dbu_to_microns $value}] \
        -max_density $::env(MACRO_EAST_END_DENSITY)
}

# ------------------------------------------------------------------------------
# Regions for global placement
# ------------------------------------------------------------------------------

# Each bank's own cells stand in its channel: the SRAM's clock-to-output
# leaves about 1 ns at 120 MHz for the wire to the capture registers, and the
# placer would pull these registers towards the bank multiplexers in the middle
# of the die. The repair after placement drops the regions before
# legalization.

#              region          box                       cells
set regions [list \
                bank0_channel  [lindex $channels 0]      {^u_cal\.g_bank\\?\[0\\?\]\.} \
                bank1_channel  [lindex $channels 1]      {^u_cal\.g_bank\\?\[1\\?\]\.} \
                bank2_channel  [lindex $channels 2]      {^u_cal\.g_bank\\?\[2\\?\]\.} \
                bank3_channel  [lindex $channels 3]      {^u_cal\.g_bank\\?\[3\\?\]\.}]

set groups {}
foreach {name box pattern} $regions {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    lappend groups [odb::dbGroup_create $region $name] $pattern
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
    utl::info FLW 904 "Region [$group getName] holds [llength [$group getInsts]] cells for global placement."
}
