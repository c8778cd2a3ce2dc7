# Threshold voltage recovery

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# Time the functional mode on the detailed route's wires, as sign-off binds it at SS and FF, so
# that the ECO then repairs what the swap leaves. After the ECO the swap took 0.2 ps from the
# port hold margin, through the smaller clock pins of the swapped flops, with nothing left to
# repair it (run closing-23). A trial on a placed block (VT_SWAP_FROM=3_place) estimates its
# wires instead.
set source [expr {[info exists ::env(VT_SWAP_FROM)] ? $::env(VT_SWAP_FROM) : "5_2_route"}]
set target [expr {[info exists ::env(VT_SWAP_TO)] ? $::env(VT_SWAP_TO) : "5_2_vt"}]
set sdc $::env(RFE_ROOT)/constraints/rfe_func.sdc
set ::clock_tree_built [string match 5_* $source]
load_corners $results/$source.odb $sdc
if {[string match 5_* $source]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $results/$source.spef
    }
} else {
    estimate_parasitics -placement
}
read_constraints $sdc
set block [ord::get_db_block]
set db [ord::get_db]
report_corner_timing vt_swap_start

# Swapped cells keep at least this much setup slack at SS, 10 ps above the ECO's own margin,
# because the ECO's routing moves wires, and the ECO's 10 ps of hold at FF. Slew stays under the
# ECO's 300 ps.
set setup_margin 25.0
set hold_margin 10.0
set_max_transition 300 [current_design]

# Candidates: LVT and SLVT cells with an RVT twin of the same footprint, so that no wire moves.
# The clock network keeps its cells, because its skew and the macros' clock lead were closed on
# them. The spares and the port buffers keep theirs too, since the spares are LVT by plan and the
# port buffers set the block's port timing, and so does the scan enable tree.
set candidates {}
set skipped_clock 0

# Keep the scan enable tree fast. scan_en is timed at speed only in the capture mode, which this
# stage does not load, so its buffers show no slack here, and in RVT they missed the 200 ps budget
# to the ring node's flops by 42 ps (release 1.2's final block in the capture mode).
set scan_enable_tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
                && ![dict exists $scan_enable_tree [$inst getName]]} {
            dict set scan_enable_tree [$inst getName] 1
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {![dict size $scan_enable_tree]} {
    error "no buffer on scan_en"
}
progress "[dict size $scan_enable_tree] scan enable buffers kept"

foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R twin] || [$db findMaster $twin] eq "NULL"} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* $name] || [string match *port_buffer_* $name]
            || [dict exists $scan_enable_tree $name]} {
        continue
    }

    # Keep the synchronizers fast, because their settling time is not in the setup slack.
    if {[string match *sync* $name]} {
        continue
    }
    set clock_network 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[llength [get_property $pin clocks]]} {
            set clock_network 1
        }
    }
    if {$clock_network} {
        incr skipped_clock
        continue
    }
    lappend candidates [list $inst $master $twin $cell]
}
progress "[llength $candidates] candidates, $skipped_clock clock network cells kept"

# the worst setup slack through a cell's data pins, in ps
proc cell_slack {cell} {
    set worst Inf
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# An RVT flop needs up to 3.4 ps more hold at FF than its LVT twin. A flop is swapped only with
# 5 ps of functional hold at its data and scan inputs, which covers that step. Shift mode, which
# this stage does not time, takes its clock reference up to 10 ps away from the functional one;
# the ECO after this stage repairs hold in both modes at FF.
proc hold_room {cell} {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        return 1
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < 5.0} {
            return 0
        }
    }
    return 1
}

proc swap_to {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Put back the swapped cells on every setup or hold path under its margin and on every net whose
# slew is over the limit, and keep them off later rounds.
proc restore_failures {} {
    global swapped frozen setup_margin hold_margin
    set restored 0
    while 1 {
        set back {}
        # Read each search's paths before the next one, which frees them.
        foreach {delay corner margin} [list max ss $setup_margin min ff $hold_margin] {
            foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} {
                        continue
                    }
                    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
                    if {[dict exists $swapped $name]} {
                        lappend back $name
                    }
                }
            }
        }
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -scenes ss -no_line_splits
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)/(\S+)\s+.*\(VIOLATED\)} $line -> inst_name pin_name]} {
                continue
            }
            set cell [get_cells -quiet $inst_name]
            if {![llength $cell]} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] && [dict exists $swapped $name]} {
                    lappend back $name
                }
            }
        }
        set back [lsort -unique $back]
        if {![llength $back]} {
            return $restored
        }
        foreach name $back {
            lassign [dict get $swapped $name] inst master
            swap_to $inst $master
            dict unset swapped $name
            dict set frozen $name 1
            incr restored
        }
    }
}

# Swap in rounds from the largest slack down, measuring each round before the next.
set swapped {}
set frozen {}
foreach threshold {400 250 160 110 80 60 45 35} {
    set round {}
    foreach candidate $candidates {
        lassign $candidate inst master twin cell
        set name [$inst getName]
        if {[dict exists $swapped $name] || [dict exists $frozen $name]} {
            continue
        }
        if {[cell_slack $cell] >= $threshold && [hold_room $cell]} {
            lappend round $candidate
        }
    }
    foreach candidate $round {
        lassign $candidate inst master twin cell
        swap_to $inst $twin
        dict set swapped [$inst getName] [list $inst $master]
    }
    set restored [restore_failures]
    progress [format "slack %3d ps and above: %5d swapped, %4d restored, %6d RVT by this stage, setup at SS %.1f ps" \
        $threshold [llength $round] $restored [dict size $swapped] [sta::worst_slack -max -corner ss]]
}

# what moved, by kind
set flops 0
foreach name [dict keys $swapped] {
    if {[regexp {^(SDF|DFF)} [[[lindex [dict get $swapped $name] 0] getMaster] getName]]} {
        incr flops
    }
}
report_corner_timing ${target}_vt_swap
set report [open $flow_dir/reports/${target}_vt_swap.txt w]
puts $report "candidates [llength $candidates] swapped [dict size $swapped] flops $flops restored [dict size $frozen] clock_network_kept $skipped_clock"
foreach name [lsort [dict keys $swapped]] {
    puts $report "$name [lindex [dict get $swapped $name] 1]"
}
close $report
progress "[dict size $swapped] cells moved to RVT ($flops flops), [dict size $frozen] kept after a failed round"

write_db $results/$target.odb
progress "wrote $target.odb"
