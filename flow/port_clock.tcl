# Port register clock taps, for the tree stage
#
# Port budgets count from the mean clock arrival at the registers on port paths, and each of
# those registers must be clocked within 5% of the period of that mean. The scan chain ends are
# port registers too (scan_in to SI, QN to scan_out), and the chains that cross the FFT engine
# start and end on engine registers by the south edge, where the engine's gated tree arrives
# last: in runs closing-09 and closing-10 five of them were clocked 52 to 60 ps after the mean at
# sign-off. The tree stage's own estimate put them 87 to 97 ps after it, but no step looked.
# Here each late port register leaves its leaf net for a tap buffer of its group beside it,
# whose input is tapped on a higher net of the same branch (never above the clock gate), one
# net higher each round until the group comes within the aim of the mean.

# the aim, as a fraction of each clock's period: half the 5% that the specification allows
set port_clock_aim 0.025

proc port_clock_is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc port_clock_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Registers on port paths, by the clock port that drives them: forward from each data input
# and back from each output through cells that are not registers or macros. Clocks, resets
# and the scan enables are held or bounded by exceptions in every mode, so their registers
# set no budget.
proc port_clock_registers {} {
    set block [ord::get_db_block]
    set front {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en|scan_mode)$} $name] ||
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
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[port_clock_is_register $inst]} {
                        dict set found [$inst getName] $inst
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] forward]
                        }
                    }
                }
            } else {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
                    continue
                }
                set inst [$driver getInst]
                if {[port_clock_is_register $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [list [$input getNet] back]
                    }
                }
            }
        }
        set front $next
    }
    set by_clock {}
    foreach name [lsort [dict keys $found]] {
        set inst [dict get $found $name]
        dict lappend by_clock [port_clock_source [[$inst findITerm CLK] getNet]] $inst
    }
    return $by_clock
}

# the clock port behind a clock net, through buffers and clock gates
proc port_clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName], neither buffer nor clock gate"
        }
        set net [$input getNet]
    }
}

# midpoint of the early and late rising clock arrival at a pin, in ps
proc port_clock_arrival {pin corner} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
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
        error "no clock arrival at $pin at $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# tree nets from a leaf up to, and not past, the clock gate or the root
proc port_clock_branch {net} {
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

# arrival of each clock's port registers at SS: mean, and the registers off it by more than the aim
proc port_clock_table {by_clock} {
    global port_clock_aim
    # bring the arrivals up to date, which the path iterators below do not
    sta::worst_slack_cmd max
    set table {}
    dict for {clock registers} $by_clock {
        set period [expr {1e12 * [[sta::find_clock $clock] period]}]
        set aim [expr {$port_clock_aim * $period}]
        set arrivals {}
        foreach inst $registers {
            lappend arrivals [port_clock_arrival [$inst getName]/CLK ss]
        }
        set mean [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
        set late {}
        set worst 0.0
        foreach inst $registers arrival $arrivals {
            set offset [expr {$arrival - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {$offset > $aim} {
                lappend late $inst
            }
        }
        dict set table $clock [list $mean $aim $worst $late [llength $registers]]
    }
    return $table
}

proc port_clock_report {stage table} {
    global flow_dir
    set lines {}
    dict for {clock entry} $table {
        lassign $entry mean aim worst late count
        lappend lines [format "%s %s port_registers %d mean_ss_ps %.1f worst_offset_ps %.1f aim_ps %.1f late %d" \
            $stage $clock $count $mean $worst $aim [llength $late]]
    }
    foreach line $lines {
        progress $line
    }
    set report [open $flow_dir/reports/${stage}_port_clock.txt w]
    puts $report [join $lines "\n"]
    close $report
}

# Move late port registers to tap buffers, one net higher on their branch each round for the
# groups still late, and one net lower again for a group that came out early. After each
# round's edits, the caller's update command legalizes and estimates the parasitics again.
proc repair_port_clock {stage update} {
    global flow_dir
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set by_clock [port_clock_registers]
    set table [port_clock_table $by_clock]
    port_clock_report ${stage}_port_clock_before $table
    # tap by leaf net name: buffer, branch, level, settled
    set taps {}
    for {set round 1} {$round <= 6} {incr round} {
        set moves {}
        set lower {}
        dict for {clock entry} $table {
            lassign $entry mean aim worst late
            foreach inst $late {
                set pin [$inst findITerm CLK]
                set leaf_name [regsub {_port_tap$} [[$pin getNet] getName] ""]
                if {[dict exists $taps $leaf_name] && [lindex [dict get $taps $leaf_name] 3]} {
                    continue
                }
                dict lappend moves $leaf_name $pin
            }
            dict for {leaf_name tap} $taps {
                lassign $tap buffer branch level settled
                if {$settled || $level < 2} {
                    continue
                }
                set tap_net [[$buffer findITerm Y] getNet]
                foreach iterm [$tap_net getITerms] {
                    if {[$iterm isInputSignal] &&
                        [port_clock_arrival [port_clock_pin_name $iterm] ss] < $mean - $aim} {
                        dict set lower $leaf_name 1
                    }
                }
            }
        }
        if {![dict size $moves] && ![dict size $lower]} {
            break
        }
        foreach leaf_name [dict keys $lower] {
            lassign [dict get $taps $leaf_name] buffer branch level
            incr level -1
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $branch $level]
            dict set taps $leaf_name [list $buffer $branch $level 1]
        }
        dict for {leaf_name pins} $moves {
            if {[dict exists $lower $leaf_name]} {
                continue
            }
            if {[dict exists $taps $leaf_name]} {
                lassign [dict get $taps $leaf_name] buffer branch level
                incr level
                if {$level >= [llength $branch]} {
                    progress "port clock round $round: $leaf_name is already tapped at the top of its branch"
                    dict set taps $leaf_name [list $buffer $branch [expr {$level - 1}] 1]
                    continue
                }
                set input [$buffer findITerm A]
                $input disconnect
                $input connect [lindex $branch $level]
                dict set taps $leaf_name [list $buffer $branch $level 0]
            } else {
                set leaf [$block findNet $leaf_name]
                set branch [port_clock_branch $leaf]
                if {[llength $branch] < 2} {
                    error "port clock: $leaf_name has no tree net above it on its branch"
                }
                set buffer [odb::dbInst_create $block $master ${leaf_name}_port_tap_buffer]
                set tap_net [odb::dbNet_create $block ${leaf_name}_port_tap]
                $tap_net setSigType CLOCK
                [$buffer findITerm A] connect [lindex $branch 1]
                [$buffer findITerm Y] connect $tap_net
                dict set taps $leaf_name [list $buffer $branch 1 0]
            }
            # the buffer sits at the centre of its registers, so the long wire is on its input
            lassign [dict get $taps $leaf_name] buffer
            set tap_net [[$buffer findITerm Y] getNet]
            foreach pin $pins {
                if {[$pin getNet] ne $tap_net} {
                    $pin disconnect
                    $pin connect $tap_net
                }
            }
            set x 0
            set y 0
            set loads 0
            foreach iterm [$tap_net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [[$iterm getInst] getLocation] load_x load_y
                    incr x $load_x
                    incr y $load_y
                    incr loads
                }
            }
            $buffer setLocation [expr {$x / $loads}] [expr {$y / $loads}]
            $buffer setPlacementStatus PLACED
        }
        global_connect
        uplevel #0 $update
        set table [port_clock_table $by_clock]
        set late 0
        dict for {clock entry} $table {
            incr late [llength [lindex $entry 3]]
        }
        progress "port clock round $round: [dict size $moves] groups tapped higher,\
            [dict size $lower] lower, $late port registers still late"
    }
    set lines {}
    foreach leaf_name [lsort [dict keys $taps]] {
        lassign [dict get $taps $leaf_name] buffer branch level
        set tap_net [[$buffer findITerm Y] getNet]
        lappend lines [format "%s tapped %d nets up on %s, %d registers" $leaf_name $level \
            [[lindex $branch $level] getName] [expr {[llength [$tap_net getITerms]] - 1}]]
    }
    foreach line $lines {
        progress "  $line"
    }
    set report [open $flow_dir/reports/${stage}_port_clock_taps.txt w]
    puts $report [join $lines "\n"]
    close $report
    port_clock_report ${stage}_port_clock $table
}
