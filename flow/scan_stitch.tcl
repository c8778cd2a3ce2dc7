# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set core_chains 15
set ring_chain 15

# Follow a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
    global clock_of_net
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } elseif {[string match BUF* $master]} {
                set port [clock_port [[$driver findITerm A] getNet]]
            } else {
                error "clock net $name is driven by [$driver getName] ($master)"
            }
        }
    }
    set clock_of_net($name) $port
    return $port
}

# Order flops along a U: up the west half in bands, down the east half. Each band runs in the
# opposite direction to the one before, so consecutive flops stay a few microns apart.
proc order_u {flops} {
    set count [llength $flops]
    if {$count < 2} {
        return $flops
    }
    set by_x [lsort -integer -index 2 $flops]
    set half [expr {$count / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set xs [lmap flop $part {lindex $flop 2}]
        set ys [lmap flop $part {lindex $flop 3}]
        set x_min [tcl::mathfunc::min {*}$xs]
        set y_min [tcl::mathfunc::min {*}$ys]
        set y_max [tcl::mathfunc::max {*}$ys]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
        set height [expr {$y_max - $y_min + 1}]
        # band height of the strip method, sqrt(3 * area / flops)
        set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $part])))}]
        set keyed {}
        foreach flop $part {
            lassign $flop name inst x y
            if {$direction > 0} {
                set row [expr {($y - $y_min) / $band}]
            } else {
                set row [expr {($y_max - $y) / $band}]
            }
            set along [expr {$row % 2 ? $width - ($x - $x_min) : $x - $x_min}]
            lappend keyed [list [expr {$row * 10000000 + $along}] $flop]
        }
        foreach entry [lsort -integer -index 0 $keyed] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

# Drop a net that lost its loads, with the buffers and ties that only drove it.
proc remove_dead_driver {net} {
    global block
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm getSigType] ni {POWER GROUND}} {
            return
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} {
            error "scan_out was driven through [$driver getName] ($master)"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# scan flops with their place and clock
set ring_flops {}
set core_flops {}
set sync_first {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set flop [list $name $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    switch $clock {
        core_clk {lappend core_flops $flop}
        ring_clk {lappend ring_flops $flop}
        default {error "scan flop $name is clocked from '$clock'"}
    }
    if {[regexp {sync[^.]*\.stage\\\[0\\\]\$} $name]} {
        lappend sync_first $name
    }
}
progress "scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk"
progress "synchronizer first stages, kept off chain ends: [llength $sync_first]"
foreach name $sync_first {
    progress "  $name"
}

# Registers on functional port paths: forward from each data input and back from each output
# through cells that are neither registers, clock gates nor macros. The clocks, the resets and
# the scan controls are held or bounded by exceptions in every mode and set no budget; the scan
# data ports are not connected yet.
proc functional_port_registers {} {
    global block
    set front {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en|scan_mode|scan_in.*|scan_out.*)$} $name] ||
            [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
            continue
        }
        lappend front [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
    }
    set seen {}
    set found {}
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net direction
            set key "[$net getName] $direction"
            if {[dict exists $seen $key]} {
                continue
            }
            dict set seen $key 1
            if {$direction eq "forward"} {
                set steps {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend steps [$load getInst]
                    }
                }
            } else {
                set driver [$net getFirstOutput]
                set steps [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
            }
            foreach inst $steps {
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    continue
                }
                if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {$direction eq "forward" && [$iterm isOutputSignal]} {
                        lappend next [list [$iterm getNet] forward]
                    } elseif {$direction eq "back" && [$iterm isInputSignal]} {
                        lappend next [list [$iterm getNet] back]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# centre of a port's pins
proc port_centre {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "port $name has no pin"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends on port registers. Port budgets and sign-off's port register skew count from the
# mean clock arrival at every register on a port path, and scan_in to SI and QN to scan_out make
# each chain end one of them. Chains that start and end by the south edge put FFT engine
# registers on the late south branches of the engine's gated tree into that set, 52 to 60 ps
# after the mean at sign-off (run port-clock-01). Each chain therefore starts and ends on a
# register that a functional port reaches already, of the chain's own clock and no synchronizer
# first stage, taken in chain order nearest to the chain's scan port, so that the scan ports add
# no register to the set and share the clock latency that the functional ports budget.
set port_found [functional_port_registers]
set chain_ends {}
foreach clock {core_clk ring_clk} {
    set pool($clock) {}
}
foreach clock {core_clk ring_clk} flops [list $core_flops $ring_flops] {
    foreach flop $flops {
        set name [lindex $flop 0]
        if {[dict exists $port_found $name] && $name ni $sync_first} {
            lappend pool($clock) $flop
        }
    }
}
progress "port registers that may end a chain: [llength $pool(core_clk)] on core_clk, [llength $pool(ring_clk)] on ring_clk"
proc take_nearest {clock port} {
    upvar pool pool
    lassign [port_centre $port] px py
    set best -1
    set best_key {}
    set index 0
    foreach flop $pool($clock) {
        lassign $flop name inst x y
        set key [list [expr {abs($x - $px) + abs($y - $py)}] $name]
        if {$best < 0 || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [string compare $name [lindex $best_key 1]] < 0)} {
            set best $index
            set best_key $key
        }
        incr index
    }
    if {$best < 0} {
        error "no port register on $clock is left to end the chain of $port"
    }
    set flop [lindex $pool($clock) $best]
    set pool($clock) [lreplace $pool($clock) $best $best]
    return $flop
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    set head [take_nearest $clock "scan_in\[$chain\]"]
    set tail [take_nearest $clock "scan_out\[$chain\]"]
    lappend chain_ends [list $head $tail]
}
set end_names {}
foreach ends $chain_ends {
    foreach flop $ends {
        lappend end_names [lindex $flop 0]
    }
}
proc drop_ends {flops names} {
    set kept {}
    foreach flop $flops {
        if {[lindex $flop 0] ni $names} {
            lappend kept $flop
        }
    }
    return $kept
}
set core_flops [drop_ends $core_flops $end_names]
set ring_flops [drop_ends $ring_flops $end_names]

# Cut the core flops into vertical stripes of equal count, west to east, one chain each.
# The scan ports sit in index order from west to east on the south edge, so chains do not cross.
# Every chain stays on one clock, the gated clocks counting as core_clk, so no lockup latch is needed.
set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [order_u [lrange $core_flops $first $last]]
}
lappend chains [order_u $ring_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chain_ends $chain] head tail
    lset chains $chain [concat [list $head] [lindex $chains $chain] [list $tail]]
}

# A synchronizer first stage at a chain end would drive scan_out, a second load that the
# crossing check refuses; the ends are taken from the port registers without them.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $chains $chain end 0] in $sync_first} {
        error "chain $chain ends on the synchronizer first stage [lindex $chains $chain end 0]"
    }
}

# Release SI and SE from the tie cells of the scan swap.
set ties {}
foreach inst [$block getInsts] {
    if {[string match scan_tie_lo_* [$inst getName]]} {
        lappend ties $inst
    }
}
foreach inst $ties {
    set net [[$inst findITerm L] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SI SE}} {
            $iterm disconnect
        }
    }
}

# Buffer scan_en as a tree along the chain order, 24 scan enables to a leaf and 8 buffers to
# each buffer above, every buffer at the centre of its loads. Left to repair_design, the net
# became a string of 14 buffers that missed the 1 ns budget of the flow constraints by 21 ps.
set db [ord::get_db]
# The chain ends sit together by the functional ports, away from their stripes, so they take
# leaves of their own after the stripes, in order of place from south to north.
set loads {}
foreach chain $chains {
    foreach flop [lrange $chain 1 end-1] {
        lassign $flop name inst x y
        lappend loads [list [$inst findITerm SE] $x $y]
    }
}
set ends {}
foreach chain $chains {
    foreach flop [list [lindex $chain 0] [lindex $chain end]] {
        lassign $flop name inst x y
        lappend ends [list [format "%012d %012d %s" $y $x $name] [list [$inst findITerm SE] $x $y]]
    }
}
foreach entry [lsort -index 0 $ends] {
    lappend loads [lindex $entry 1]
}
set level 0
while {$level == 0 || [llength $loads] > 8} {
    if {$level == 0} {
        set size 24
        set master [$db findMaster BUFx4f_ASAP7_75t_L]
    } else {
        set size 8
        set master [$db findMaster BUFx12f_ASAP7_75t_L]
    }
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set name ${level}_[llength $drivers]
        set net [odb::dbNet_create $block scan_en_$name]
        set buffer [odb::dbInst_create $block $master scan_en_buffer_$name]
        [$buffer findITerm Y] connect $net
        set x_sum 0
        set y_sum 0
        foreach load $group {
            lassign $load iterm x y
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        set x [expr {$x_sum / [llength $group]}]
        set y [expr {$y_sum / [llength $group]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    progress "scan_en level $level: [llength $drivers] [$master getName]"
    set loads $drivers
    incr level
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach load $loads {
    [lindex $load 0] connect $scan_en
}

# chains from scan_in through QN to SI, the tail on scan_out
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set last_position [expr {[llength $flops] - 1}]
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 1]
        # The links into and out of the stripe are long. A buffer beside the flop that drives
        # each of them keeps that wire off the flop's functional net.
        if {$position == 1 || $position == $last_position} {
            set side [expr {$position == 1 ? "head" : "tail"}]
            set driver [lindex $flops [expr {$position - 1}] 1]
            set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "scan_link_buffer_${chain}_$side"]
            [$buffer findITerm A] connect $previous
            $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
            $buffer setPlacementStatus PLACED
            set previous [odb::dbNet_create $block "scan_link_${chain}_$side"]
            [$buffer findITerm Y] connect $previous
        }
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $previous
        }
        incr position
    }

    # Drive scan_out from a buffer beside the tail, so that the port wire does not load the
    # tail's functional net. Without it, a tail on a critical register lost 78 ps.
    set tail [lindex $flops end 1]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    $buffer setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_dead_driver $old
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
        error "scan_out\[$chain\] still has its constant driver"
    }
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lappend lengths [llength $flops]
    progress [format "chain %2d: %4d flops, %s to %s" $chain [llength $flops] [lindex $flops 0 0] [lindex $flops end 0]]
}
progress "chain lengths $lengths"

# remove the scan swap's tie cells, now without loads
foreach inst $ties {
    set net [[$inst findITerm L] getNet]
    if {[llength [$net getITerms]] != 1} {
        error "[$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
progress "removed [llength $ties] scan tie cells"

# chain list for the flush simulation
set list_file [open $results/scan_chains.txt w]
puts $list_file "# chain position instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    set position 0
    foreach flop [lindex $chains $chain] {
        puts $list_file "$chain $position [lindex $flop 0] $clock"
        incr position
    }
}
close $list_file
progress "wrote scan_chains.txt"
