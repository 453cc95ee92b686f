# ==============================================================================
# port_buffers.tcl: a buffer at each port whose net spans far
# ==============================================================================

# A hand-off timing view lumps the wire between a port's pin and its first or
# last cell into the pin, and a wire over 210 um moves the view off the block
# by more than 5 ps (the 120 MHz revision's round 1). After the tree, each
# signal port whose net spans more than PORT_BUFFER_SPAN um gets an
# sg13g2_buf_4 at the core point nearest its pin, so that the port's own wire
# is a short stub. The span is the half perimeter of the net with its pin,
# which a routed net with several cells exceeds, hence a rule well under
# 210 um. Clock ports and unread inputs are left out.
proc buffer_long_ports {span_um buffer_cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        utl::error FLW 950 "No master $buffer_cell."
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    set buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0} {
            continue
        }
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set xs [list $pin_x]
        set ys [list $pin_y]
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [[$term getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        set span [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= $span_um} continue

        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width) / double($dbu)}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height) / double($dbu)}]
        set port [$bterm getName]
        switch [$bterm getIoType] {
            INPUT {
                set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
            }
            OUTPUT {
                set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $port] \
                    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
            }
            default {
                utl::error FLW 951 "Port $port is [$bterm getIoType]; only inputs and outputs are buffered."
            }
        }
        set name [get_full_name $buffer]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$bterm getNet] getITermCount] != 1} {
            utl::error FLW 952 "Port $port is not on the buffer $name alone after its insertion."
        }
        set_dont_touch $buffer
        incr buffered
    }
    utl::info FLW 953 "Buffered $buffered ports whose nets span more than $span_um um ($buffer_cell)."
}

buffer_long_ports $::env(PORT_BUFFER_SPAN) sg13g2_buf_4
