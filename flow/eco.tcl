# Routed-database ECO

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1

# pick the pass
# The first pass times the detailed route's own extraction. The second pass times the first
# pass's routed result on a fresh extraction, because the first pass's route moves wires that
# its repair could not see. Nets that it creates have no wire until they are routed, and the
# port nets that it rerouted took up to 7 fF of coupling from untouched neighbors, which cost
# u_capture.port_wdata[0][329] 8.9 ps of hold at FF (run margins-01).
set pass $::env(ECO_PASS)
set source_database [dict get {1 5_2_vt 2 5_3_eco_1} $pass]
set target_database [dict get {1 5_3_eco_1 2 5_3_eco} $pass]

# Time the functional mode that sign-off binds at SS. At global route its reset and clock paths
# came out up to 20 ps slower than under the flow's merged constraints.
load_corners $results/$source_database.odb $::env(RFE_ROOT)/constraints/rfe_func.sdc
set block [ord::get_db_block]

# parasitics of the routed wires
foreach corner {ss ff} {
    read_spef -corner $corner $results/$source_database.spef
}

proc pin_name_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the first index from start at which neither the net nor the instance name is taken yet, so
# that the second pass names its cells after the first pass's
proc free_index {net_prefix inst_prefix start} {
    set block [ord::get_db_block]
    while {[$block findNet $net_prefix$start] ne "NULL" || [$block findInst $inst_prefix$start] ne "NULL"} {
        incr start
    }
    return $start
}

proc lock_placement {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

# Hold every placed cell, so that only the ECO's own cells move in legalization.
global_route -start_incremental
lock_placement LOCKED
set touched {}

# Buffer any port that has lost its buffer since placement, which put one on every port.
set port_buffer_prefix eco_port_
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
lappend touched {*}$port_buffer_nets

# Size up the driver of every net whose slew comes within 20 ps of the kit's 320 ps limit at SS,
# and split a net of more than 32 loads instead. On a wide net the slew comes from the wire:
# in run closing-18 placement's repair left net6142, a BUFx5 driving 89 mux selects in the
# handoff controller, and two sizings to BUFx8 left 350 ps of slew at its far pins in sign-off
# (128 ps at the driver). A split hands the loads farthest from the driver to a buffer of their
# own among them.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes ss -no_line_splits
set report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
    }
}
set split_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set resized 0
set split 0
foreach net $slow_nets {
    if {[lsearch $touched $net] >= 0} {
        continue
    }
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set loads {}
    lassign [$driver_inst getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [pin_name_of $iterm] $iterm]
        }
    }
    if {[llength $loads] > 32} {
        # the farther half of the loads, nearest first, with ties in name order
        set loads [lsort -integer -index 0 [lsort -index 1 $loads]]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set index [free_index eco_split_net_ eco_split_buffer_ $split]
        set far_net [odb::dbNet_create $block eco_split_net_$index]
        set buffer [odb::dbInst_create $block $split_buffer eco_split_buffer_$index]
        set x 0
        set y 0
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $far_net
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        lappend touched $net $far_net
        progress "  [$net getName]: [llength $far] of [llength $loads] loads moved to eco_split_buffer_$index"
        incr split
        continue
    }
    if {![regexp {^([A-Z0-9]+)x(\d+)[a-z]*_(ASAP7_75t_\w+)$} [$master getName] -> family drive suffix]} {
        error "no larger drive known for [$master getName]"
    }
    set larger ""
    foreach candidate {2 3 4 5 6f 8 10 12f 16f} {
        set next [[ord::get_db] findMaster ${family}x${candidate}_$suffix]
        if {$next ne "NULL" && [regsub {f$} $candidate ""] > $drive} {
            set larger $next
            break
        }
    }
    if {$larger eq ""} {
        continue
    }
    progress "  [$driver_inst getName]: [$master getName] to [$larger getName] for [$net getName]"
    $driver_inst swapMaster $larger
    $driver_inst setPlacementStatus PLACED
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
    incr resized
}
progress "$resized drivers sized up, $split nets split"

# The BUFx2 that delay the port and read registers of a bank drive up to 28 flops, and their sinks
# see up to 76 ps of slew at TT against sign-off's 60. A BUFx4 of the slower RVT flavour sharpens
# the edge and keeps most of the delay that holds the macro clock ahead of those registers.
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set sharpened 0
foreach inst [$block getInsts] {
    if {![string match *.clock_delay_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] <= 17 || [$inst getMaster] eq $clock_buffer} {
        continue
    }
    $inst swapMaster $clock_buffer
    $inst setPlacementStatus PLACED
    lappend touched $net [[$inst findITerm A] getNet]
    incr sharpened
}
progress "$sharpened clock delay buffers made BUFx4"

# Move a register that sits far from its leaf clock buffer to the nearest leaf of the same tree.
# The tree hung u_capture.in_data[87], beside its port, on a leaf 110 um away, and its clock pin
# saw 62.8 ps of slew at TT against sign-off's 60 (run closing-02). A clock buffer of its own
# beside it added 30 ps of insertion, and its port then missed hold by 11.8 ps at FF (run
# closing-03). Every other register lay within 56 um of its leaf.
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]
            && [$net getFirstOutput] ne "NULL"} {
        dict lappend leaves $tree $net
    }
}
set far_sinks 0
set microns [expr {double([$block getDbUnitsPerMicron])}]
dict for {tree nets} $leaves {
    foreach net $nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $microns}]
            if {$distance <= 70.0} {
                continue
            }
            set nearest $net
            set nearest_distance $distance
            foreach other $nets {
                lassign [[[$other getFirstOutput] getInst] getLocation] other_x other_y
                set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / $microns}]
                if {$other_distance < $nearest_distance} {
                    set nearest $other
                    set nearest_distance $other_distance
                }
            }
            if {$nearest eq $net} {
                error "no leaf of $tree lies nearer to [$inst getName] than [format %.0f $distance] um"
            }
            $iterm disconnect
            $iterm connect $nearest
            lappend touched $net $nearest
            progress "  [$inst getName] moved from [$net getName] ([format %.0f $distance] um)\
                to [$nearest getName] ([format %.0f $nearest_distance] um)"
            incr far_sinks
        }
    }
}
progress "$far_sinks far registers moved to a nearer leaf"

# Delay the clock of the port registers that the tree clocks far ahead of their clock's mean
# arrival. Sign-off holds every register on a port path within 50 ps of the mean arrival of all of
# the clock's registers at each corner. In run closing-18 the tree clocked u_handoff.tap_cmd_data[3:0]
# and tap_cmd_valid_reg 50 to 55 ps ahead of the core clock's mean at SS, on one leaf. A BUFx2
# between the leaf and the early registers of that leaf clocks them later. The hold repair below
# times the later edge. One BUFx2 drives at most eight registers: with 13 it left 61.5 ps of clock
# slew at TT against sign-off's 60 (run signoff-14-01).
source $::env(FLOW_SCRIPTS)/port_clock.tcl
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delayed 0
dict for {clock registers} [port_clock_registers] {
    set mean [mean_clock_arrival $clock ss]
    set groups [dict create]
    foreach inst $registers {
        set iterm [$inst findITerm CLK]
        set offset [expr {[port_clock_arrival [pin_name_of $iterm] ss] - $mean}]
        if {$offset < -35.0} {
            dict lappend groups [[$iterm getNet] getName] $iterm
            progress [format "  %s clocked %.1f ps ahead of the %s mean of %.1f ps at SS" \
                [$inst getName] [expr {-$offset}] $clock $mean]
        }
    }
    set split_groups {}
    foreach leaf [lsort [dict keys $groups]] {
        set iterms {}
        foreach iterm [dict get $groups $leaf] {
            lappend iterms [list [lindex [[$iterm getInst] getLocation] 0] [[$iterm getInst] getName] $iterm]
        }
        # split from left to right
        set iterms [lsort -integer -index 0 [lsort -index 1 $iterms]]
        set count [expr {([llength $iterms] + 7) / 8}]
        set size [expr {([llength $iterms] + $count - 1) / $count}]
        for {set first 0} {$first < [llength $iterms]} {incr first $size} {
            lappend split_groups [list $leaf [lmap item [lrange $iterms $first [expr {$first + $size - 1}]] {lindex $item 2}]]
        }
    }
    foreach group $split_groups {
        lassign $group leaf iterms
        set leaf_net [$block findNet $leaf]
        set index [free_index eco_port_clock_net_ eco_port_clock_buffer_ $delayed]
        set delayed_net [odb::dbNet_create $block eco_port_clock_net_$index]
        $delayed_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $delay_buffer eco_port_clock_buffer_$index]
        set x 0
        set y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $delayed_net
            lassign [[$iterm getInst] getLocation] register_x register_y
            incr x $register_x
            incr y $register_y
        }
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $delayed_net
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        lappend touched $leaf_net $delayed_net
        progress "  [llength $iterms] registers of $leaf behind eco_port_clock_buffer_$index"
        incr delayed
    }
}
progress "$delayed groups of early port registers delayed"

# Read the constraints again now that the routed parasitics and the edited clock buffers are in.
# The port budgets take the register nearest the mean clock arrival as their reference, and a
# reference picked from unrouted estimates arrived 13.6 ps late at FF, so the repair saw +16.4 ps
# of hold at snap_data[63] where sign-off saw +2.8 ps (run record port-paths-01).
read_constraints $::env(RFE_ROOT)/constraints/rfe_func.sdc

# Size up cells on functional paths that come within 15 ps of a setup miss at SS. Only sizes
# change, so no net is added and every placed cell keeps its row. The repair's own threshold
# voltage swap is left off, because it crashes in swapMaster on the routed database of this
# OpenROAD build; the swap after it does that step with replace_cell.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap

# Swap to SLVT the logic cells of the worst path of every functional endpoint still within the
# 15 ps setup margin at SS after sizing. An SLVT cell has the footprint and pins of its LVT or
# RVT twin, so no cell moves and no wire changes; replace_cell does the swap that the repair's
# own threshold voltage swap crashed on. Registers, clock cells and macros keep their masters.
# In run closing-13 the sizing left snap_valid into u_capture.drop_length[13] at -7.2 ps after
# the final stage, through a counter's carry chain of RVT cells; the swap of its six logic cells
# gave it +90.7 ps on that block.
proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
        return NULL
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return NULL
    }
    return $twin
}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 15]
    set round_swaps {}
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]} {
                continue
            }
            set clocked 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            set twin [slvt_twin $master]
            if {$clocked || $twin eq "NULL" || [dict exists $round_swaps [$inst getName]]} {
                continue
            }
            dict set round_swaps [$inst getName] [list $cell $inst $twin]
        }
    }
    if {![dict size $round_swaps]} {
        break
    }
    foreach name [lsort [dict keys $round_swaps]] {
        lassign [dict get $round_swaps $name] cell inst twin
        progress "  $name: [[$inst getMaster] getName] to [$twin getName]"
        replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
        incr swapped
    }
}
progress "$swapped cells swapped to SLVT on paths within the setup margin"

# Read the extraction again, then buffer at its pin each endpoint still short of the hold margin at
# FF. repair_timing backs out a hold buffer that raises its driver's slew, and the net that it backed
# out keeps an estimated load in place of the extracted one, so the repair counted
# u_capture.port_wdata[0][329] as fixed at +10.0 ps while it stood at +4.2 ps (run margins-01).
# An endpoint with less than 40 ps of setup at SS is left to the report.
proc buffer_short_ends {spef margin} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_checks -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -format end
    set report [sta::redirect_string_end]
    set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set buffered 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> name slack]} {
            continue
        }
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < 40.0} {
            progress "  $name hold $slack ps, too little setup for a buffer"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
            -buffer_name eco_hold
        progress "  $name hold $slack ps, buffered at its pin"
        incr buffered
    }
    return $buffered
}

# Keep the hold repairs off the nets from the block's edge to the port buffers.
# A BUFx2 there drives the long edge wire: two of them on snap_last added 120 ps at SS and
# left -22.8 ps of functional setup into the capture unit in run closing-02. Behind the port
# buffer the same delay sits beside its loads.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match eco_port_buffer_* [[$iterm getInst] getName]]} {
            lappend port_nets [$net getName]
            break
        }
    }
}
set_dont_touch [get_nets $port_nets]

# Add hold buffers where the functional mode at FF comes within 10 ps of a hold miss. After
# detailed routing, scan-in pins between units on different clock gates lost up to 8 ps of hold
# against the global route (run eco-cm3-02). No hold buffer may take a path below the 15 ps
# setup margin, which the repair otherwise holds only at zero.
set before_func [dict create]
foreach inst [$block getInsts] {
    dict set before_func [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
progress "[buffer_short_ends $results/$source_database.spef 10] functional endpoints buffered at their pins"

# Add hold buffers where the shift mode at FF comes within 10 ps of a hold miss. Hold the clock
# gates' test enables low for the timer first, because with SE at 1 OpenSTA passes no edge through
# an ICG, while the cell passes every edge. Without it the gated registers went untimed in this
# mode and the port budgets counted from the ungated ones, which put u_capture.in_data[120] at
# +5.1 ps of hold at FF where sign-off saw +19.5 ps (run margins-01).
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 $gate_enables
read_constraints $::env(RFE_ROOT)/constraints/rfe_shift.sdc
set before_shift [dict create]
foreach inst [$block getInsts] {
    dict set before_shift [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
progress "[buffer_short_ends $results/$source_database.spef 10] shift endpoints buffered at their pins"

# stop if a hold buffer still sits on a port net
unset_dont_touch [get_nets $port_nets]
foreach name $port_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [[$iterm getInst] getName]
        if {![dict exists $before_func $inst]} {
            error "hold repair put $inst on port net $name"
        }
    }
}
progress "[llength $port_nets] port nets kept free of hold buffers"

# Take out the shift-mode hold buffers that cost functional setup. Shift setup runs at 100 MHz,
# so that repair saw no setup limit and put a 64 ps buffer on snap_valid, which has about 40 ps of
# functional setup slack into the capture unit (sign-off -22 ps in run closing-01). Shift hold
# was already +3.3 ps before that repair.
unset_case_analysis $gate_enables
read_constraints $::env(RFE_ROOT)/constraints/rfe_func.sdc
set costly {}
set costly_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_shift $name]} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack < 20.0} {
        progress "  $name func setup slack $slack ps, removed"
        lappend costly $name
        lappend costly_nets [[[$inst findITerm A] getNet] getName]
    }
}
if {[llength $costly]} {
    remove_buffers {*}$costly
    foreach name $costly {
        if {[$block findInst $name] ne "NULL"} {
            error "shift hold buffer $name was not removed"
        }
    }
    foreach name $costly_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend touched $net
        }
    }
}
progress "[llength $costly] shift hold buffers removed for functional setup"

# Release the sized and the new cells for legalization, and route their nets again
set timed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
    incr timed
}
progress "$timed cells sized or added for setup and hold"

# Route afresh the nets of pins at which an earlier attempt's router found no access point
set retried 0
set retry_file $results/eco_retry_pins.txt
if {[file exists $retry_file]} {
    set handle [open $retry_file]
    foreach pin [split [string trim [read $handle]] "\n"] {
        if {$pin eq ""} {
            continue
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pin $pin of an earlier ECO attempt not found"
        }
        lappend touched [$iterm getNet]
        incr retried
    }
    close $handle
}
progress "$retried nets of earlier attempts routed afresh"

# legalize the new and resized cells, route their nets again
global_connect
detailed_placement
check_placement -verbose
lock_placement PLACED
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/eco_drc_$pass.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
progress "ECO pass $pass route done, $violations violations left"
write_db $results/$target_database.odb
progress "wrote $target_database.odb"
if {$violations} {
    error "$violations router violations after the ECO"
}
