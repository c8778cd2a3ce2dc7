# Port buffers

# The placement stage buffers every port with the prefix port_, and the ECO uses the prefix
# eco_port_ for a port that lost its buffer on the way.
proc is_repeater_master {master} {
    regexp {^(BUF|INV)} [$master getName]
}

# Put a buffer between each signal port and the logic that it meets. An input counts as
# buffered when a single buffer or inverter is all that it drives. An output counts as buffered
# when a single buffer or inverter drives it and nothing inside the block reads its net, because
# synthesis drives equal outputs (tap_cmd_data[15:10]) through buffers from one port net, whose
# delays then followed the load on tap_cmd_data[10]. An input's buffer sits among its loads, so
# that the long wire from the edge stays on the outside driver, and it is a fast BUFx6f because
# snap_valid had only 40 ps of slack into the capture unit.
set port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set buffered 0
set port_buffer_nets {}
# Leave the clock ports alone. Before the tree is built their nets are still plain signals.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set plain [expr {[llength $outputs] != 1 || [llength $inputs] > 0
                         || ![is_repeater_master [[[lindex $outputs 0] getInst] getMaster]]}]
    } else {
        set plain 1
        if {[llength $inputs] == 1 && [is_repeater_master [[[lindex $inputs 0] getInst] getMaster]]} {
            set plain 0
        }
        set repeaters 1
        foreach iterm $inputs {
            if {![is_repeater_master [[$iterm getInst] getMaster]]} {
                set repeaters 0
            }
        }
        if {$repeaters && [llength $inputs]} {
            set plain 0
        }
    }
    if {!$plain || ([$bterm getIoType] ne "OUTPUT" && ![llength $inputs])} {
        continue
    }
    # Keep the port on its own net and move the logic to a new one, because a netlist written
    # from the database names a port's net after the port, and the SPEF must agree.
    set name [$bterm getName]
    set inner_net [odb::dbNet_create $block ${port_buffer_prefix}net_$buffered]
    set buffer [odb::dbInst_create $block $port_buffer ${port_buffer_prefix}buffer_$buffered]
    foreach iterm [concat $inputs $outputs] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner_net
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    if {[$bterm getIoType] ne "OUTPUT"} {
        set x 0
        set y 0
        foreach iterm $inputs {
            set location [[$iterm getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        set x [expr {$x / [llength $inputs]}]
        set y [expr {$y / [llength $inputs]}]
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffer_nets $net $inner_net
    progress "  buffered port $name"
    incr buffered
}
progress "$buffered ports buffered"
