# ==============================================================================
# port_wires.tcl: the routed wire at each signal port of a database
# ==============================================================================

# Sourced by eco/round1.tcl, which buffers the ports that it finds long, and
# by eco/report_port_wires.tcl, which lists them for the round's record.

# One entry for each port of signal type whose net reaches a cell, as
# {port direction length_um cells}: the routed length of the port's net, which
# is the wire between the pin and its first cell (an input) or its last cell
# (an output), and the instance/pin names of the cells on that net. Clock
# ports (signal type CLOCK) and power ports are left out. A port whose net
# reaches a cell but has no routed wire stops the caller, since its length is
# unknown; a port whose net reaches no cell (an unread input) is returned in
# the list named by unread_var.
proc port_wires {block unread_var} {
    upvar 1 $unread_var unread
    set unread {}
    set dbu [$block getDefUnits]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set cells [lmap term [$net getITerms] {
            string cat [[$term getInst] getName] / [[$term getMTerm] getName]
        }]
        if {![llength $cells]} {
            lappend unread [$bterm getName]
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 980 "Port [$bterm getName] reaches a cell but its net [$net getName] has no routed wire."
        }
        set length [expr {[$wire getLength] / double($dbu)}]
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]] $length $cells]
    }
    return $ports
}
