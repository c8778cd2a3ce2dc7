# Earliest and latest port delays of the flat block at one set of output loads, for one corner
#
# Run in OpenSTA by scripts/liberty_tables.py, once for each load point: the loads are set before
# the first timing update, since a load changed after it is timed without the port net's SPEF
# network. Output delays are zero against ideal capture clocks, with no uncertainty and no
# derate, so a port's setup slack is the clock period less its latest arrival and its hold slack
# its earliest arrival.

set corner [string toupper $::env(TABLES_CORNER)]
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/rfe.v
link_design rfe
read_spef $views/rfe.spef
read_sdc $::env(TABLES_BOUNDARY)
puts "views_tables: $corner linked, [file tail $::env(TABLES_BOUNDARY)] read"

# the arcs to measure: "clock PORT PERIOD" and "reset PORT RELATED CLOCK"
set clock_arcs {}
set reset_arcs {}
set in [open $::env(TABLES_ARCS)]
foreach line [split [read $in] "\n"] {
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        clock {
            lappend clock_arcs [lrange $line 1 end]
        }
        reset {
            lappend reset_arcs [lrange $line 1 end]
        }
        default {
            error "unparsed arc line: $line"
        }
    }
}
close $in

proc number {value} {
    if {![string is double -strict $value]} {
        error "no finite value: $value"
    }
    return $value
}

set out [open $::env(TABLES_OUT) w]
# clock-to-output, from the port slacks
foreach arc $clock_arcs {
    lassign $arc port period
    set object [get_ports $port]
    set values {}
    foreach edge {rise fall} {
        lappend values [expr {$period - [number [get_property $object slack_max_$edge]]}]
    }
    foreach edge {rise fall} {
        lappend values [number [get_property $object slack_min_$edge]]
    }
    puts $out [format "clock %s %.5f %.5f %.5f %.5f" $port {*}$values]
}
puts "views_tables: $corner [llength $clock_arcs] clock-to-output arcs"

# reset to output, from the latest and earliest path from the reset port, which runs through
# a synchronizer flop's asynchronous reset to its output
set sta_preset_clear_arcs_enabled 1
set delayed {}
foreach arc $reset_arcs {
    lassign $arc port related clock
    if {![dict exists $delayed $related]} {
        set_input_delay 0 -clock $clock [get_ports $related]
        dict set delayed $related $clock
    } elseif {[dict get $delayed $related] ne $clock} {
        error "$related reaches outputs of two clocks"
    }
}
foreach arc $reset_arcs {
    lassign $arc port related clock
    set values {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set paths [find_timing_paths -path_delay $side -from [get_ports $related] -${edge}_to [get_ports $port]]
            if {[llength $paths]} {
                lappend values [format %.5f [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]]
            } else {
                lappend values none
            }
        }
    }
    puts $out [format "reset %s %s %s %s %s %s" $port $related {*}$values]
}

# outputs behind another output's port net, whose delay depends on that port's load: searched
# from each port net through up to four combinational cells (a cell with a CLK pin ends the search)
if {[info exists ::env(TABLES_FANOUT)]} {
    set names {}
    foreach port [all_outputs] {
        dict set names [get_full_name $port] 1
    }
    set pairs 0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set nets [list $name]
        set seen [dict create $name 1]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
                    set cell [get_cells -of_objects $pin]
                    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
                        continue
                    }
                    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                        set driven [get_full_name [get_nets -of_objects $output]]
                        if {[dict exists $seen $driven]} {
                            continue
                        }
                        dict set seen $driven 1
                        lappend next $driven
                        if {[dict exists $names $driven]} {
                            puts $out "fanout $name $driven"
                            incr pairs
                        }
                    }
                }
            }
            set nets $next
        }
    }
    puts "views_tables: $corner $pairs outputs behind another output's port net"
}
close $out
puts "views_tables: $corner [llength $reset_arcs] reset arcs, done"
exit
