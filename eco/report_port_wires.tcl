# ==============================================================================
# report_port_wires.tcl: the wire at each signal port, for an ECO round's record
# ==============================================================================

# Reads ODB_FILE and writes PORT_WIRES_FILE, one line for each signal port
# that reaches a cell (eco/port_wires.tcl): port, direction, the routed
# length of its net in um, the cells on that net, and, where that net's only
# cell is a port buffer of an ECO round (eco*_port*), the routed length of the
# buffer's other net in um, which is the wire that the buffer took over;
# '-' elsewhere. A port net's or buffer net's missing wire stops the script.

source eco/port_wires.tcl

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set out [open $::env(PORT_WIRES_FILE) w]
puts $out "port\tdirection\twire_um\tcells\tbuffered_wire_um"
foreach entry [port_wires $block unread] {
    lassign $entry port direction length cells
    set inner -
    set net [[$block findBTerm $port] getNet]
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match "eco*_port*" [[[lindex $terms 0] getInst] getName]]} {
        foreach term [[[lindex $terms 0] getInst] getITerms] {
            set other [$term getNet]
            if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$other getWire] eq "NULL"} {
                utl::error FLW 987 "Net [$other getName] of the buffer at port $port has no routed wire."
            }
            set inner [format %.2f [expr {[[$other getWire] getLength] / double($dbu)}]]
        }
        if {$inner eq "-"} {
            utl::error FLW 988 "The buffer at port $port drives or reads no other signal net."
        }
    }
    puts $out [format "%s\t%s\t%.2f\t%s\t%s" $port $direction $length [join $cells ,] $inner]
}
close $out
utl::info FLW 989 "Port wires of $::env(ODB_FILE) in $::env(PORT_WIRES_FILE)."
