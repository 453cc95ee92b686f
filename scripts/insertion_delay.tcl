# ==============================================================================
# insertion_delay.tcl: clock arrival at every sink, one corner
# ==============================================================================

set corner $::env(CORNER)
set limit  $::env(INSERTION_LIMIT_NS)

proc fail {corner reason} {
    puts "INSERTION DELAY $corner FAIL: $reason"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set inputs [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        fail $corner "missing $file"
    }
}
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(DEF_FILE)]} {
    fail $corner "$::env(SPEF_FILE) is older than $::env(DEF_FILE)"
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_def $::env(DEF_FILE)

# The port budgets in the constraints follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The parasitics are read after the constraints, whose loads they replace
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Annotation of the clock nets
# ------------------------------------------------------------------------------

# Nets without a load (spare SRAM data bits, ignored address bits) stay
# unannotated. A driver that carries a clock must have its parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail $corner "no parasitic annotation report"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare_clock_drivers {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[llength [get_property $pin clocks]]} {
            lappend bare_clock_drivers $name
        }
    } elseif {[llength [get_ports -quiet $name]]} {
        if {$name in $clock_ports} {
            lappend bare_clock_drivers $name
        }
    } else {
        fail $corner "unannotated driver $name not found in the design"
    }
}
if {[llength $bare_clock_drivers]} {
    fail $corner "clock nets without parasitics: [join $bare_clock_drivers {, }]"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins, and the SRAM clock pins whatever their Liberty says.
# Unused spare flip-flops (spare_*, with clock, data, scan input and scan
# enable on tie cells) have no clock and are left out.
proc on_tie {cell pin_name} {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {![llength $pin]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}
set sinks [dict create]
set unused_spares 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "spare_*" [get_full_name $cell]] && [on_tie $cell CLK] && [on_tie $cell D]
        && [on_tie $cell SCD] && [on_tie $cell SCE]} {
        incr unused_spares
        continue
    }
    dict set sinks [get_full_name $pin] $pin
}
if {$unused_spares} {
    puts "INSERTION DELAY $corner: $unused_spares unused spare flip-flops left out"
}
set macro_pins 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set found 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
            dict set sinks [get_full_name $pin] $pin
            incr found
        }
    }
    if {$found != 1} {
        fail $corner "SRAM [get_full_name $cell] has $found A_CLK pins"
    }
    incr macro_pins
}
if {$macro_pins == 0} {
    fail $corner "no SRAM macro in the design"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Arrivals are those of the rising edge, which every sink uses, with the
# constraints' derates: the late one for the latest, the early one for the
# earliest. Skew is the latest less the earliest, as report_clock_latency
# gives it. The late spread compares late arrivals alone, so that it shows
# the tree's own imbalance. Both are taken for each clock and for the two
# together, since their trees are balanced to each other.
set sink_file [open $::env(SINK_FILE) w]
puts $sink_file "pin\tclock\tlate_ns\tearly_ns"
set missing {}
set statistics [dict create]
dict for {name pin} $sinks {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6 || ![llength $clocks]} {
        lappend missing $name
        continue
    }
    foreach clock $clocks {
        set clock_name [get_name $clock]
        puts $sink_file [format "%s\t%s\t%.4f\t%.4f" $name $clock_name $late $early]
        if {![dict exists $statistics $clock_name]} {
            dict set statistics $clock_name [dict create count 0 sram_count 0 \
                latest $late latest_pin $name sram_latest 0.0 \
                least_late $late earliest $early earliest_pin $name over 0]
        }
        dict with statistics $clock_name {
            incr count
            if {$late > $latest} {
                set latest $late
                set latest_pin $name
            }
            if {$late < $least_late} {
                set least_late $late
            }
            if {$early < $earliest} {
                set earliest $early
                set earliest_pin $name
            }
            if {[get_property $pin lib_pin_name] eq "A_CLK"} {
                incr sram_count
                set sram_latest [expr {max($sram_latest, $late)}]
            }
            if {$late > $limit} {
                incr over
            }
        }
    }
}
close $sink_file

report_clock_latency -digits 3

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set verdict PASS
set corner_latest 0.0
set corner_earliest 1e9
set corner_least_late 1e9
foreach clock_name [lsort [dict keys $statistics]] {
    dict with statistics $clock_name {
        set sram [expr {$sram_count ? [format "%.3f ns" $sram_latest] : "-"}]
        puts [format "INSERTION DELAY %s %-8s sinks %5d  latest %.3f ns  earliest %.3f ns  skew %.3f ns  late spread %.3f ns  SRAM (%d) latest %s  latest sink %s" \
                  $corner $clock_name $count $latest $earliest [expr {$latest - $earliest}] \
                  [expr {$latest - $least_late}] $sram_count $sram $latest_pin]
        if {$over} {
            puts "INSERTION DELAY $corner $clock_name: $over sinks later than $limit ns"
            set verdict FAIL
        }
        set corner_latest     [expr {max($corner_latest, $latest)}]
        set corner_earliest   [expr {min($corner_earliest, $earliest)}]
        set corner_least_late [expr {min($corner_least_late, $least_late)}]
    }
}
if {[llength $missing]} {
    puts "INSERTION DELAY $corner: [llength $missing] sinks without a clock arrival, first [lindex $missing 0]"
    set verdict FAIL
}
if {![dict size $statistics]} {
    puts "INSERTION DELAY $corner: no clocked sink"
    set verdict FAIL
}
puts [format "INSERTION DELAY %s %s: %d sinks, latest %.3f ns, earliest %.3f ns, skew %.3f ns, late spread %.3f ns, limit %.3f ns" \
          $corner $verdict [dict size $sinks] $corner_latest $corner_earliest \
          [expr {$corner_latest - $corner_earliest}] [expr {$corner_latest - $corner_least_late}] $limit]
if {$verdict ne "PASS"} {
    exit 1
}
