# Detailed route

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $results/5_1_grt.odb
set block [ord::get_db_block]

# stop unless the guides and the reserved M7 tracks came through
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}
set m7 [[ord::get_db_tech] findLayer M7]
set blocked 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr blocked
    }
}
if {!$blocked} {
    error "no routing obstruction on M7, the reserved tracks are open"
}
progress "global routes and $blocked reserved M7 tracks found"

# route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 8 -verbose 1
set violations [detailed_route_num_drvs]
progress "detailed route done, $violations violations left"

# ASAP7 has no antenna rules, so this only confirms it
check_antennas -report_file $flow_dir/reports/route_antennas.txt

# count nets that the router left open
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr open
        if {$open <= 10} {
            progress "  unrouted net [$net getName]"
        }
    }
}
progress "$open signal nets without wires"

write_db $results/5_2_route.odb
progress "wrote 5_2_route.odb"
if {$open} {
    error "$open signal nets are not routed"
}
