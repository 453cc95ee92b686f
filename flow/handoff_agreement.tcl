# ==============================================================================
# handoff_agreement.tcl: boundary timing of every port at one corner
# ==============================================================================

# Run with sign-off's timer (openroad) once on the routed block, with
# sign-off's parasitics of the corner (ROLE = block), and once on the
# corner's timing view in a wrapper that only instantiates it (ROLE = model).
# Both sessions write, for every data port, the worst path of each side with
# the figure that a timing view stands for:
#
#   input, max   setup time       data delay from the port to the register
#                                 + the register's setup - capture clock delay
#   input, min   hold time        the register's hold + capture clock delay
#                                 - data delay from the port
#   output, max  clock-to-output  arrival at the port, from the launching edge
#   output, min  clock-to-output  the same on the early path
#
# The data delay counts from the arrival at the port as the timer puts it on
# the port's own point, so that the input budget does not enter. Sign-off's
# timer puts the neighbour's driving cell (set_driving_cell) on the arc from
# the port, so its delay into the port's net is part of the figure, in the
# block and in the view alike: there the view's lumped pin capacitance stands
# for the block's wire. Ports whose paths end at a set_max_delay (the resets)
# or that reach no register are listed as such, without a figure.

set role $::env(ROLE)
if {$role eq "block"} {
    # The layout as sign-off reads it: its timer, the DEF with the kit's LEF,
    # the corner's libraries and sign-off's parasitics of the corner
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_def $::env(DEF_FILE)
    read_spef $::env(SPEF_FILE)
} elseif {$role eq "model"} {
    # The timer links a netlist only with a technology and the view's abstract
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_verilog $::env(WRAPPER_FILE)
    link_design $::env(WRAPPER_TOP)
} else {
    error "ROLE is block or model, not $role"
}

# As sign-off times a mode: the constraints with the tree built, propagated
# clocks, on-chip variation, and the parasitics read again after the
# constraints, since the port budgets ask for clock arrivals while the SDC is
# sourced and the timer keeps each net's reduced model from then on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
if {$role eq "block"} {
    read_spef $::env(SPEF_FILE)
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Arrival at the first point of a path
proc first_arrival {path_end} {
    set points [get_property $path_end points]
    if {[llength $points] == 0} {
        error "a path end with no points"
    }
    return [get_property [lindex $points 0] arrival]
}

# Arrival on the last point of the path at the port itself
proc port_arrival {path_end port} {
    set arrival ""
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $port} {
            set arrival [get_property $point arrival]
        }
    }
    if {$arrival eq ""} {
        error "$port: not on its own path"
    }
    return $arrival
}

proc ns {seconds} {
    return [format "%.6f" [expr {$seconds * 1e9}]]
}

proc fixed {value} {
    return [format "%.6f" $value]
}

set out [open $::env(FIGURE_FILE) w]
puts $out [join {port direction side status slack_ns figure_ns clock pin} "\t"]
set counted 0
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
        }
        # Worst of the path groups that the port meets (clk and clk_axi)
        set worst ""
        foreach path_end $ends {
            if {[$path_end is_unconstrained]} {
                continue
            }
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            puts $out [join [list $port $direction $side unconstrained - - - -] "\t"]
            continue
        }
        set clock [get_name [$worst target_clk]]
        if {[$worst is_path_delay]} {
            puts $out [join [list $port $direction $side path_delay [ns [$worst slack]] - $clock \
                             [get_full_name [$worst pin]]] "\t"]
            continue
        }
        # The path end gives seconds, its points nanoseconds
        set arrival [expr {[$worst data_arrival_time] * 1e9}]
        set margin [expr {[$worst margin] * 1e9}]
        set clock_delay [expr {[$worst target_clk_delay] * 1e9}]
        if {$direction eq "input"} {
            set delay [expr {$arrival - [port_arrival $worst $port]}]
            if {$side eq "max"} {
                set figure [expr {$delay + $margin - $clock_delay}]
            } else {
                set figure [expr {$margin + $clock_delay - $delay}]
            }
            set pin [get_full_name [$worst pin]]
        } else {
            # Every launching clock of the functional mode has a rising edge
            # at 0, and the worst paths start on it; a later start would mean
            # another edge, which this figure does not handle.
            set start [first_arrival $worst]
            if {$start < 0.0 || $start >= [[$worst target_clk] period] * 1e9} {
                error "$port: path starts at $start ns, outside the first period"
            }
            set figure $arrival
            set pin [get_full_name [get_property [lindex [get_property $worst points] 0] pin]]
        }
        puts $out [join [list $port $direction $side timed [ns [$worst slack]] [fixed $figure] $clock $pin] "\t"]
        incr counted
    }
}
close $out
puts "HANDOFF AGREEMENT $role $::env(CORNER): $counted timed port paths in $::env(FIGURE_FILE)"
