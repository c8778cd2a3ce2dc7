# Clock tree and post-tree repair

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
load_corners $results/3_place.odb $::env(FLOW_SDC)
set block [ord::get_db_block]

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock pin"
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Put database objects in name order. Their handles are memory addresses, so an order taken from
# them changes from run to run, and with it the names of the delay buffers below.
proc by_name {objects} {
    set named {}
    foreach object $objects {
        lappend named [list [$object getName] $object]
    }
    return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

# bank port registers, behind the macro inputs through buffers and inverters
proc port_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL" && [is_register [$driver getInst]]} {
            dict set found [$driver getInst] 1
        }
    }
    return [by_name [dict keys $found]]
}

# read registers, whose D input the macro outputs reach within three cells
proc read_registers {macro} {
    set found {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[is_register $inst]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        dict set found $inst 1
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [by_name [lsort -unique $next]]
    }
    return [by_name [dict keys $found]]
}

# midpoint of the early and late rising clock arrival at a pin, in ps
proc clock_arrival {iterm corner} {
    set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
                lappend times [expr {1e12 * [$path arrival]}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrival at [pin_name $iterm] at $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean_arrival {registers corner} {
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [clock_arrival [clock_pin $inst] $corner]}]
    }
    return [expr {$total / [llength $registers]}]
}

# Tree nets from a leaf up to the root buffer. The clock gate's own output is left out, because
# an ICGx1 slows its whole subtree when it drives a long extra branch.
proc clock_ancestors {net} {
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $chain
        }
        lappend chain $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc driver_arrival {net corner} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [clock_arrival $driver $corner]
}

# Take the macro clock pins off their gated nets. The tree builder would put the macros on a
# tree of their own whose arrival bears no relation to their port registers.
foreach macro [macros] {
    [$macro findITerm clk] disconnect
}
progress "took [llength [macros]] macro clock pins off the tree"

# build the tree
# Clock nets get no non-default rule, because repair_timing after the tree stops with ODB-0445 on them.
set tree_buffer BUFx12f_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Split each tree end buffer that drives more than ten leaf buffers. The tree builder may divide
# the clusters of a region 60 to 40 at every level, so the end buffers of the peak unit drove 5 to
# 14 leaf buffers, and at 14 (45 fF, 58 ps of slew at SS) u_peak.probe[0] was clocked 11 ps later
# than behind a split buffer (run margins-01). A -clustering_unbalance_ratio of 0.5 evened the
# peak tree as well, but spread the engine tree from 31 to 49 ps and took the worst multiplier
# path from +5.7 to -12.8 ps before repair.
set end_master [[ord::get_db] findMaster $tree_buffer]
set end_nets {}
foreach net [$block getNets] {
    if {[regexp {^clknet_\d+_\d+__leaf_} [$net getName]]} {
        lappend end_nets $net
    }
}
set split 0
foreach net [by_name $end_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 10} {
        continue
    }

    # move the loads past the median of the longer side to a twin buffer
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
    set driver [[$net getFirstOutput] getInst]
    set twin [odb::dbInst_create $block $end_master [$driver getName]_split]
    set twin_net [odb::dbNet_create $block [$net getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set x 0
    set y 0
    foreach load $moved {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $twin_net
        incr x $load_x
        incr y $load_y
    }
    $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    incr split
}
global_connect
progress "$split tree end buffers split"

detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
progress "tree built with $tree_buffer"

# find each bank's port and read registers and their leaf net
set offset_target 55.0
set offset_floor 50.0
set banks {}
foreach macro [macros] {
    set registers [concat [port_registers $macro] [read_registers $macro]]
    if {![llength $registers]} {
        error "no port or read registers found for [$macro getName]"
    }
    set leaves {}
    foreach inst $registers {
        dict incr leaves [[clock_pin $inst] getNet]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    if {![string match clknet* [$leaf getName]]} {
        error "[$macro getName]: registers on [$leaf getName], not on a tree leaf"
    }
    set chain [clock_ancestors $leaf]
    set mean [mean_arrival $registers ff]
    set level 1
    while {$level < [llength $chain] - 1 && [driver_arrival [lindex $chain $level] ff] > $mean - $offset_target - 20.0} {
        incr level
    }
    dict set banks $macro [list $registers $chain $level $mean]
}
progress "found the port and read registers of [dict size $banks] banks"

# Give each macro its own tree buffer beside its clock pin. A macro pin of 25 fF on a long
# branch of a tree net slows the whole subtree, so the macros never load the tree directly.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $tree_buffer]
dict for {macro bank} $banks {
    set name [regsub {\.u_macro$} [$macro getName] ""]
    set pin [$macro findITerm clk]
    set buffer [odb::dbInst_create $block $buffer_master $name.macro_clock_buffer]
    set net [odb::dbNet_create $block $name.macro_clock]
    $net setSigType CLOCK
    set macro_box [$macro getBBox]
    set pin_box [$pin getBBox]
    if {2 * [$pin_box xCenter] > [$macro_box xMin] + [$macro_box xMax]} {
        set x [expr {[$macro_box xMax] + round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
    } else {
        set x [expr {[$macro_box xMin] - round(($::env(MACRO_HALO) + 0.5) * $dbu) - [$buffer_master getWidth]}]
    }
    $buffer setLocation $x [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $pin connect $net
}
global_connect

# Tap each macro buffer on the lowest tree net that keeps the macro clock at least the target
# ahead of its registers at FF, so that the 50 ps macro input hold is met without hold buffers.
for {set round 1} {$round <= 6} {incr round} {
    dict for {macro bank} $banks {
        lassign $bank registers chain level mean
        set input [[$block findInst [regsub {\.u_macro$} [$macro getName] ""].macro_clock_buffer] findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $chain $level]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set short 0
    set offsets {}
    dict for {macro bank} $banks {
        lassign $bank registers chain level
        set mean [mean_arrival $registers ff]
        set offset [expr {$mean - [clock_arrival [$macro findITerm clk] ff]}]
        lappend offsets $offset
        if {$offset < $offset_floor && $level < [llength $chain] - 1} {
            dict set banks $macro [list $registers $chain [expr {$level + 1}] $mean]
            incr short
        }
    }
    progress [format "macro clock round %d: least offset at FF %.1f ps, %d banks moved up a level" \
        $round [tcl::mathfunc::min {*}$offsets] $short]
    if {!$short} {
        break
    }
}
# Delay the port and read registers of a bank that is still short at the root buffer, with a buffer
# on each of their leaf nets. A to P and R to X are wire cycles with most of the period to spare,
# so they can take the later clock.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set round 1} {$round <= 3} {incr round} {
    set delayed 0
    dict for {macro bank} $banks {
        lassign $bank registers chain level
        set offset [expr {[mean_arrival $registers ff] - [clock_arrival [$macro findITerm clk] ff]}]
        if {$offset >= $offset_floor} {
            continue
        }
        set name [regsub {\.u_macro$} [$macro getName] ""]
        set leaves {}
        foreach inst $registers {
            set pin [clock_pin $inst]
            dict lappend leaves [$pin getNet] $pin
        }
        set index 0
        dict for {net pins} $leaves {
            set buffer [odb::dbInst_create $block $delay_master $name.clock_delay_${round}_$index]
            set delayed_net [odb::dbNet_create $block $name.clock_delayed_${round}_$index]
            $delayed_net setSigType CLOCK
            set x 0
            set y 0
            foreach pin $pins {
                set location [[$pin getInst] getLocation]
                incr x [lindex $location 0]
                incr y [lindex $location 1]
                $pin disconnect
                $pin connect $delayed_net
            }
            $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed_net
            incr index
        }
        incr delayed
    }
    global_connect
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    progress "register delay round $round: $delayed banks delayed"
    if {!$delayed} {
        break
    }
}

detailed_placement
estimate_parasitics -placement

# bank clock table at SS and FF, with the worst hold slack at the macro inputs
proc report_banks {stage} {
    global banks flow_dir
    set lines [list [format "%-28s %-6s %10s %10s %8s %10s" bank corner macro_ps regs_ps offset_ps hold_ps]]
    set worst {}
    dict for {macro bank} $banks {
        lassign $bank registers chain level mean
        set hold 1e9
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
                set hold [expr {min($hold, [get_property [get_pins [pin_name $iterm]] slack_min])}]
            }
        }
        foreach corner {ff ss} {
            set macro_time [clock_arrival [$macro findITerm clk] $corner]
            set mean [mean_arrival $registers $corner]
            set offset [expr {$mean - $macro_time}]
            dict lappend worst $corner $offset
            lappend lines [format "%-28s %-6s %10.1f %10.1f %8.1f %10s" [regsub {\.u_macro$} [$macro getName] ""] $corner \
                $macro_time $mean $offset [expr {$corner eq "ff" ? [format %.1f $hold] : "-"}]]
        }
    }
    set report [open $flow_dir/reports/${stage}_macro_clock.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    progress [format "%s macro clock offset ff min %.1f ps, ss min %.1f ps" $stage \
        [tcl::mathfunc::min {*}[dict get $worst ff]] [tcl::mathfunc::min {*}[dict get $worst ss]]]
}

# port budgets from the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_corner_timing cts_tree

# Repair setup at SS with a margin, then hold at FF. Global routing took 8 ps from the clock gate
# enables, whose gates sit near the root and get the clock about 230 ps before their enable registers.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
report_corner_timing cts_repair

# Legalize without optimize_mirroring. It visits nets of equal length in the order of their heap
# addresses, so two runs can flip different cells. The detailed_placement of the global route
# stage puts every cell back in its row's orientation anyway.
detailed_placement
check_placement -verbose
require_legal_macros
estimate_parasitics -placement

# figures of the stage
report_banks cts
report_corner_timing cts
report_stage_timing cts_cells
report_clock_skew -setup -scenes ss > $flow_dir/reports/cts_skew.txt
report_clock_skew -hold -scenes ff >> $flow_dir/reports/cts_skew.txt
report_clock_latency -scenes ss > $flow_dir/reports/cts_latency.txt
report_clock_latency -scenes ff >> $flow_dir/reports/cts_latency.txt
progress "skew and latency in cts_skew.txt and cts_latency.txt"

write_db $results/4_cts.odb
progress "wrote 4_cts.odb"
