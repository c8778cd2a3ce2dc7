# Metal-only ECO on spare cells

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
set start $::env(METAL_START)
set scope $::env(METAL_SCOPE)
set setup_floor $::env(METAL_SETUP_SLACK)
set hold_floor $::env(METAL_HOLD_SLACK)

# load the routed block with its own extraction
set sdc $::env(RFE_ROOT)/constraints/rfe_func.sdc
load_corners $start $sdc
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(METAL_START_SPEF)
}
read_constraints $sdc
report_corner_timing metal_before_func

# worst path through a pin at one corner, as slack and endpoint
proc worst_through {pin corner path_delay} {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $path_delay -corner $corner]
    if {![llength $ends]} {
        error "no $path_delay path through $pin at [string toupper $corner]"
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc pin_name_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# centre of an instance in database units
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# List the candidate nets. Each is a signal net inside the block with one logic gate as its
# driver, one to four data loads and at least one pin on a register of the scope. Register
# outputs are left out, because the last register of a chain drives its scan_out port through
# logic. Repeaters, ties and clock gates are left out, because buffer trees carry the clocks,
# scan enables and resets.
set candidates {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]
            || [regexp -nocase {spare|rst|reset|scan|clk|clock} $name]} {
        continue
    }
    set drivers {}
    set loads {}
    set usable 1
    set in_scope 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            set usable 0
            break
        }
        if {[$master isSequential] && [string match $scope* [$inst getName]]} {
            set in_scope 1
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {!$usable || !$in_scope || [llength $drivers] != 1 || [llength $loads] < 1 || [llength $loads] > 4} {
        continue
    }
    set driver_master [[[lindex $drivers 0] getInst] getMaster]
    if {[regexp {^(BUF|INV|HB|TIE|ICG)} [$driver_master getName]] || [$driver_master isSequential]} {
        continue
    }
    lappend candidates [list $name [pin_name_of [lindex $drivers 0]]]
}
progress "[llength $candidates] candidate nets at registers of $scope"

# Rank by the worst setup slack through the driver, then by name, and keep the nets that clear
# both floors and carry no clock. Slack is the worst over both corners. The inverter pair only
# adds delay, so setup is the margin that the edit spends.
set ranked {}
foreach candidate $candidates {
    lassign $candidate name driver_pin
    set pin [get_pins $driver_pin]
    if {[sta::is_clock $pin]} {
        continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $setup_floor || $hold < $hold_floor || $setup > 1e6 || $hold > 1e6} {
        continue
    }
    lappend ranked [list $setup $name $driver_pin]
}
if {![llength $ranked]} {
    error "no net at registers of $scope has $setup_floor ps of setup and $hold_floor ps of hold slack"
}
set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
progress "[llength $ranked] nets clear $setup_floor ps of setup and $hold_floor ps of hold"

# take the first net whose worst setup and hold paths both end at a register
set net_name ""
foreach entry $ranked {
    lassign $entry -> name driver_pin
    lassign [worst_through $driver_pin ss max] setup_before setup_end
    lassign [worst_through $driver_pin ff min] hold_before hold_end
    if {[string first / $setup_end] >= 0 && [string first / $hold_end] >= 0} {
        set net_name $name
        break
    }
}
if {$net_name eq ""} {
    error "every ranked net has its worst path at a port"
}
set net [$block findNet $net_name]
progress "chose $net_name driven by $driver_pin"
progress [format "before: setup %.1f ps at SS into %s, hold %.1f ps at FF into %s" \
    $setup_before $setup_end $hold_before $hold_end]
set paths $flow_dir/reports/metal_eco_paths.txt
file mkdir $flow_dir/reports
report_checks -through [get_pins $driver_pin] -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $paths
report_checks -through [get_pins $driver_pin] -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $paths

# centre of the net's pins
set loads {}
set x 0.0
set y 0.0
foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set net_x [expr {$x / [llength [$net getITerms]]}]
set net_y [expr {$y / [llength [$net getITerms]]}]

# Find the nearest cluster with both inverters free. A spare is free while its input sits on
# the cluster's tie net and its output drives nothing.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        dict lappend clusters $number $inst
    }
}
if {![dict size $clusters]} {
    error "no spare_* instances in [file tail $start]"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
set nearest {}
foreach number [lsort [dict keys $clusters]] {
    set tie [$block findNet spare_${number}_tie]
    set free 1
    foreach k {0 1} {
        set spare [$block findInst spare_${number}_INVx2_$k]
        if {$spare eq "NULL" || $tie eq "NULL" || ![string match INVx2_* [[$spare getMaster] getName]]
                || [[$spare findITerm A] getNet] ne $tie || [[$spare findITerm Y] getNet] ne "NULL"} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach inst [dict get $clusters $number] {
        lassign [centre_of $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set count [llength [dict get $clusters $number]]
    set distance [expr {(abs($x / $count - $net_x) + abs($y / $count - $net_y)) / $microns}]
    if {![llength $nearest] || $distance < [lindex $nearest 1]} {
        set nearest [list $number $distance]
    }
}
if {![llength $nearest]} {
    error "no cluster of [dict size $clusters] has both INVx2 spares free"
}
lassign $nearest number distance
set tie [$block findNet spare_${number}_tie]
set first [$block findInst spare_${number}_INVx2_0]
set second [$block findInst spare_${number}_INVx2_1]
progress [format "cluster %s of %d is nearest with both inverters free, %.1f um from the net" \
    $number [dict size $clusters] $distance]

# Splice the inverter pair between the driver and every load. The spares and their tie net
# carry dont_touch, which refuses any new connection, so it is lifted for the edit and set again.
global_route -start_incremental
foreach object [list $first $second $tie] {
    $object setDoNotTouch 0
}
foreach name {metal_eco_net_0 metal_eco_net_1} {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists in [file tail $start]"
    }
}
set inner_net [odb::dbNet_create $block metal_eco_net_0]
set load_net [odb::dbNet_create $block metal_eco_net_1]
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $inner_net
[$second findITerm A] disconnect
[$second findITerm A] connect $inner_net
[$second findITerm Y] connect $load_net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
}
foreach object [list $first $second $tie] {
    $object setDoNotTouch 1
}
set touched [list $net $inner_net $load_net $tie]
progress "spliced [$first getName] and [$second getName] ahead of [llength $loads] loads of $net_name"

# route the touched nets, keeping every other wire
foreach touched_net $touched {
    if {[$touched_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched_net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/metal_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
progress "route done, $violations violations left"
if {$violations} {
    error "$violations router violations after the metal ECO"
}
foreach touched_net $touched {
    if {[llength [$touched_net getITerms]] > 1 && [$touched_net getWire] eq "NULL"} {
        error "net [$touched_net getName] has no wire after the route"
    }
}

# Write the views ahead of extraction, which drops the router's patches.
write_db $results/6_metal.odb
write_def $results/6_metal.def
write_verilog $results/6_metal.v
progress "wrote 6_metal.odb, 6_metal.def and 6_metal.v"

# extract the edited block
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_metal.spef
progress "wrote 6_metal.spef"

# time the chosen net again on the new extraction
foreach corner {ss ff} {
    read_spef -corner $corner $results/6_metal.spef
}
read_constraints $sdc
report_corner_timing metal_after_func
lassign [worst_through [$second getName]/Y ss max] setup_after setup_end_after
lassign [worst_through [$second getName]/Y ff min] hold_after hold_end_after
progress [format "after: setup %.1f ps at SS into %s, hold %.1f ps at FF into %s" \
    $setup_after $setup_end_after $hold_after $hold_end_after]
report_checks -through [get_pins [$second getName]/Y] -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $paths
report_checks -through [get_pins [$second getName]/Y] -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $paths

# summary of the trial
set summary [open $flow_dir/reports/metal_eco.txt w]
puts $summary "net $net_name driver $driver_pin loads [llength $loads]"
puts $summary [format "cluster %s distance_um %.1f spares %s %s" $number $distance [$first getName] [$second getName]]
puts $summary [format "setup_ss_ps before %.1f after %.1f" $setup_before $setup_after]
puts $summary [format "hold_ff_ps before %.1f after %.1f" $hold_before $hold_after]
puts $summary "nets_routed [llength $touched]"
close $summary
progress "summary in metal_eco.txt, paths in [file tail $paths]"
