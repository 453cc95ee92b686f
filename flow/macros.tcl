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
# band below.
set band_bottom [expr {$air_south + $bank_height}]
set band_top    $air_north
set stack_height [expr {3 * $line_height + $window_channel}]
set stack_x [expr {$core_left + (($core_right - $core_left - $line_width) / 2 / $site_width) * $site_width}]
set stack_y [expr {$core_bottom + (($band_bottom + $band_top - $stack_height) / 2 - $core_bottom) / $row_height * $row_height}]

#           line  y                                                     orient.
set stack [list \
              2   $stack_y                                              R0 \
              1   [expr {$stack_y + $line_height}]                      MX \
              0   [expr {$stack_y + 2 * $line_height + $window_channel}] R0]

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
    [list $stack_x [expr {$stack_y + 2 * $line_height}] [expr {$stack_x + $line_width}] \
                   [expr {$stack_y + 2 * $line_height + $window_channel}]]]
foreach channel $channels {
    create_blockage -region [lmap value $channel {ord::dbu_to_microns $value}] -max_density 50
}
