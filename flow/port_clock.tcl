# Registers on port paths and their clock arrival, for the ECO
#
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# of all of its clock's registers, at each corner. These procedures find those registers and time
# their clock pins; the mean is the constraints' own mean_clock_arrival.

proc port_clock_is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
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

