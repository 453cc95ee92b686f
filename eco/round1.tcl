# ==============================================================================
# round1.tcl: round 1 of the 120 MHz revision, a buffer at each long port wire
# ==============================================================================

# Sourced by flow/post_route.tcl on the base's routed database, after
# global_route -start_incremental, with sign-off's parasitics of that
# database and the revision's func constraints loaded. The stage then repairs
# only what fails, legalizes the new cells with every other cell locked, and
# routes only the nets whose pins changed.
#
# A hand-off timing view lumps the wire between a port's pin and its first
# (input) or last (output) cell into the pin, which the block times as a
# distributed wire. The rule below bounds that wire, so that a port presents
# about one cell input, or one cell output, at its pin. Its derivation is in
# the round's record (ECO rounds of the 120 MHz revision, section "Round 1"),
# as make eco-port-rule prints it (scripts/port_wires.py rule): on run rel2's
# agreement figures and the slow corner's parasitics of the base, the view's
# error on a port is at most 0.406 times the wire's R*C, and a port net's R*C
# at most 2.568e-4 ps/um2 times its length squared. A wire of 219 um then
# costs the view 5 ps, half of the 10 ps within which the views must agree
# with the block; the rule rounds that down to 210 um.
#
# No port is named here: every signal port, scan ports included, is found by
# query (eco/port_wires.tcl). Clock ports, whose nets are the clock tree's, and
# unread inputs, which reach no cell, are left out.

source eco/port_wires.tcl

# The buffer goes to the point of the core nearest the pin's middle, at the
# lower left corner of its outline; the legalizer then finds it a free site
# there, every other cell being locked.
proc port_buffer_location {bterm core width height dbu} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The round runs in a procedure of its own, since flow/post_route.tcl sources
# it at the global level, whose variables it must not change.
proc eco_round1 {} {
    # The rule, and the buffer: sg13g2_buf_4 drives the longest port wire of
    # rel2 (679 um, 95 fF at the slow corner) and presents 3.5 fF at the pin.
    set port_wire_max_um 210.0
    set port_buffer      sg13g2_buf_4

    set round_block [ord::get_db_block]
    set round_dbu   [$round_block getDefUnits]
    set round_core  [$round_block getCoreArea]

    set port_master [[ord::get_db] findMaster $port_buffer]
    if {$port_master eq "NULL"} {
        utl::error FLW 981 "No master $port_buffer."
    }
    set buffer_width  [$port_master getWidth]
    set buffer_height [$port_master getHeight]

    set port_list [port_wires $round_block unread_ports]
    utl::info FLW 982 "Round 1: [llength $port_list] signal ports reach a cell; unread, left out:\
        [expr {[llength $unread_ports] ? [join $unread_ports] : {none}}]."

    set selected {}
    foreach entry $port_list {
        lassign $entry port direction length cells
        if {$length > $port_wire_max_um} {
            lappend selected $entry
        }
    }
    utl::info FLW 983 "Round 1: [llength $selected] ports have more than $port_wire_max_um um of wire."

    set record [open $::env(POST_ROUTE_OUTPUT)/port_buffers.txt w]
    puts $record "# eco/round1.tcl: ports with more than $port_wire_max_um um of wire and the buffer placed at each pin"
    puts $record "# port direction wire_um cells_on_the_port_net buffer"
    foreach entry $selected {
        lassign $entry port direction length cells
        set bterm [$round_block findBTerm $port]
        set location [port_buffer_location $bterm $round_core $buffer_width $buffer_height $round_dbu]
        switch $direction {
            input {
                # The port keeps its net, now to the buffer alone; the buffer
                # drives the cells that the port drove.
                set buffer [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
                    -location $location -buffer_name eco1_port -net_name eco1_port_net]
            }
            output {
                # The port keeps its net, now from the buffer alone; the cell that
                # drove the port drives the buffer.
                set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port] \
                    -location $location -buffer_name eco1_port -net_name eco1_port_net]
            }
            default {
                utl::error FLW 984 "Port $port is $direction; round 1 buffers inputs and outputs only."
            }
        }
        set name [get_full_name $buffer]
        set inst [$round_block findInst $name]
        if {$inst eq "NULL" || [[$bterm getNet] getITermCount] != 1
            || [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName] ne $name} {
            utl::error FLW 985 "Port $port is not on the buffer $name alone after its insertion."
        }
        puts $record [format "%-18s %-6s %8.2f %-40s %s" $port $direction $length [join $cells ,] $name]
    }
    close $record
    utl::info FLW 986 "Round 1: [llength $selected] port buffers ($port_buffer) inserted."
}

eco_round1
