# Hand-off view checks

set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set check $::env(VIEWS_CHECK)
set failures 0

# Print PASS or FAIL for a condition given as an expression of the caller.
proc verdict {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# pin names of the abstract, and their use
proc lef_pins {path} {
    set pins {}
    set pin ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*USE (\w+) ;} $line -> use]} {
            dict set pins $pin $use
            set pin ""
        }
    }
    return $pins
}

proc read_kit_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_corner_liberty {corner} {
    global platform
    set suffix [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Reserved M7 tracks in nm, on the kit's M7 grid of 64 from 16. No shape may come closer to a
# reserved centre than 48, where a minimum-width wire on the next track has its edge.
set m7_offset 16
set m7_pitch 64
set m7_width 32
set m7_clearance 48
set reserved_every $::env(M7_RESERVED_EVERY)
set reserved_first $::env(M7_RESERVED_FIRST)

# abstract
if {$check eq "abstract"} {
    read_kit_lefs
    read_lef $views/rfe.lef
    set master [[ord::get_db] findMaster rfe]
    if {$master eq "NULL"} {
        error "rfe.lef holds no macro rfe"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    verdict {[$master getType] eq "BLOCK"} "rfe.lef reads with the kit's LEF: macro rfe, class [$master getType],\
        [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

    # every shape by layer
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    if {![dict exists $shapes M7]} {
        dict set shapes M7 {}
    }

    # supply pins on M7, and nothing above it
    set m7_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    set above {}
    dict for {name boxes} $shapes {
        if {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $m7_level} {
            lappend above "$name ([llength $boxes])"
        }
    }
    verdict {![llength $above]} "no shape above M7[expr {[llength $above] ? ": $above" : ""}]"
    foreach net {VDD VSS} {
        set straps 0
        set mterm [$master findMTerm $net]
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M7"} {
                        incr straps
                    }
                }
            }
        }
        verdict {$straps > 0} "supply pin $net has $straps M7 straps"
    }

    # reserved tracks free, the other tracks covered
    set step [expr {$m7_pitch * $reserved_every}]
    set first [expr {$m7_offset + $m7_pitch * $reserved_first}]
    set crossing {}
    set covered {}
    foreach box [dict get $shapes M7] {
        lassign $box x1 y1 x2 y2
        for {set k [expr {max(0, ($x1 - $m7_clearance - $first) / $step)}]} {$first + $k * $step < $x2 + $m7_clearance} {incr k} {
            set centre [expr {$first + $k * $step}]
            if {$centre + $m7_clearance > $x1 && $centre - $m7_clearance < $x2} {
                lappend crossing [format "%.3f %.3f %.3f %.3f near %.3f" \
                    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] [expr {$centre / 1000.0}]]
            }
        }
        for {set track [expr {max(0, ($x1 - $m7_offset + $m7_width / 2 + $m7_pitch - 1) / $m7_pitch)}]} \
                {$m7_offset + $track * $m7_pitch + $m7_width / 2 <= $x2} {incr track} {
            dict lappend covered $track [list $y1 $y2]
        }
    }
    set reserved_count [expr {($width - $first) / $step + 1}]
    verdict {![llength $crossing]} "[llength [dict get $shapes M7]] M7 shapes leave all $reserved_count reserved\
        tracks free[expr {[llength $crossing] ? ", [llength $crossing] come closer than 0.048 um, first [lindex $crossing 0]" : ""}]"

    # Every other track must be obstructed or a pin over its whole length but for the
    # clearance at a strap's ends.
    set open {}
    for {set track 0} {$m7_offset + $track * $m7_pitch + $m7_width / 2 <= $width} {incr track} {
        if {$track % $reserved_every == $reserved_first} {
            continue
        }
        set reach 0
        set gaps 0
        if {[dict exists $covered $track]} {
            foreach span [lsort -integer -index 0 [dict get $covered $track]] {
                lassign $span low high
                if {$low > $reach} {
                    incr gaps [expr {$low - $reach}]
                }
                set reach [expr {max($reach, $high)}]
            }
        }
        incr gaps [expr {max(0, $height - $reach)}]
        if {$gaps > 2 * $m7_pitch + $m7_width} {
            lappend open [format "track %d at %.3f with %.3f um open" $track \
                [expr {($m7_offset + $track * $m7_pitch) / 1000.0}] [expr {$gaps / 1000.0}]]
        }
    }
    verdict {![llength $open]} "the block's own M7 tracks are covered[expr {[llength $open] ?\
        ", [llength $open] are not, first [lindex $open 0]" : ""}]"
}

# netlist
if {$check eq "netlist"} {
    read_kit_lefs
    read_verilog $views/rfe.v
    link_design rfe
    set block [ord::get_db_block]
    set counts {cells 0 macros 0 physical 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            dict incr counts physical
        } else {
            dict incr counts cells
        }
    }
    verdict {[dict get $counts cells] && [dict get $counts macros]} \
        "rfe.v links with the kit's LEF: [dict get $counts cells] cells and [dict get $counts macros] macros"
    verdict {![dict get $counts physical]} "rfe.v holds no tap, fill or decap cell"
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    set pins {}
    dict for {name use} [lef_pins $views/rfe.lef] {
        if {$use ni {POWER GROUND}} {
            lappend pins $name
        }
    }
    verdict {[lsort $ports] eq [lsort $pins]} "the netlist's [llength $ports] ports are the abstract's [llength $pins] signal pins"
}

# Liberty models
# Table values at the constraints' output load of 4 fF, by pin and arc. A delay table is looked up
# at that port load plus the pin's own capacitance, as a top does; a constraint table at its first
# point.
proc model_arcs {path} {
    set arcs {}
    set pin ""
    set capacitance 0.0
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set arcs $pin {}
            set capacitance 0.0
        } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
            set index {}
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {values\("([^"]+)"\)} $line -> numbers] && [info exists table]} {
            set values [split [string map {" " ""} $numbers] ,]
            set value [lindex $values 0]
            set load [expr {4.0 + $capacitance}]
            for {set i 1} {[string match cell_* $table] && $i < [llength $index]} {incr i} {
                set low [lindex $index $i-1]
                set high [lindex $index $i]
                if {$load <= $high || $i == [llength $index] - 1} {
                    set value [expr {[lindex $values $i-1] + ($load - $low) / ($high - $low) * ([lindex $values $i] - [lindex $values $i-1])}]
                    break
                }
            }
            dict lappend arcs $pin [list $related $type $table $value]
            unset table
        }
    }
    return $arcs
}

# worst value of an arc type over pins that match a pattern, with the pin
proc worst {arcs pattern type} {
    set found {}
    dict for {pin list} $arcs {
        if {![regexp $pattern $pin]} {
            continue
        }
        foreach arc $list {
            lassign $arc related arc_type table value
            if {$arc_type eq $type && (![llength $found] || $value > [lindex $found 0])} {
                set found [list $value $pin $related]
            }
        }
    }
    return $found
}

if {$check eq "liberty"} {
    set pins [dict keys [lef_pins $views/rfe.lef]]
    set figures {}
    foreach corner {ss tt ff} {
        set path $views/rfe_$corner.lib
        set read [expr {![catch {read_liberty $path} message]}]
        verdict {$read && [llength [get_lib_cells -quiet rfe_$corner/rfe]]} \
            "rfe_$corner.lib reads in OpenSTA[expr {$read ? " as cell rfe_$corner/rfe" : ": $message"}]"
        set arcs [model_arcs $path]
        dict set figures $corner $arcs
        verdict {[lsort [dict keys $arcs]] eq [lsort $pins]} "rfe_$corner.lib has the abstract's [llength $pins] pins"
        set count 0
        dict for {pin list} $arcs {
            incr count [llength $list]
        }
        verdict {$count > 0} "rfe_$corner.lib has $count timing tables"

        # the earliest model: same pins and tables, no delay later than the latest model's
        set path_min $views/rfe_${corner}_min.lib
        set read [expr {![catch {read_liberty $path_min} message]}]
        verdict {$read && [llength [get_lib_cells -quiet rfe_${corner}_min/rfe]]} \
            "rfe_${corner}_min.lib reads in OpenSTA[expr {$read ? " as cell rfe_${corner}_min/rfe" : ": $message"}]"
        set later {}
        set compared 0
        foreach {latest earliest} [list [read_text $path] [read_text $path_min]] {}
        set latest [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} $latest]
        set earliest [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} $earliest]
        if {[llength $latest] == [llength $earliest]} {
            foreach {- late} $latest {- early} $earliest {
                foreach a [split [string map {" " ""} $late] ,] b [split [string map {" " ""} $early] ,] {
                    incr compared
                    if {$b > $a} {
                        lappend later "$b > $a"
                    }
                }
            }
        } else {
            lappend later "[llength $earliest] against [llength $latest] table fields"
        }
        verdict {$compared > 0 && ![llength $later]} "rfe_${corner}_min.lib: $compared delay points, none later than\
            rfe_$corner.lib's[expr {[llength $later] ? ", [llength $later] are, first [lindex $later 0]" : ""}]"
    }

    # key arcs at 4 fF
    foreach {label pattern type} {
        "snap clock-to-output" {^snap_(ready|req_lane)} rising_edge
        "tap clock-to-output" {^tap_(cmd_valid|cmd_data|sts_ready)} rising_edge
        "snap input setup" {^snap_(valid|last|lane|data)} setup_rising
        "snap input hold" {^snap_(valid|last|lane|data)} hold_rising
        "core_clk insertion" {^core_clk$} max_clock_tree_path
        "ring_clk insertion" {^ring_clk$} max_clock_tree_path
    } {
        set line "$label:"
        foreach corner {ss tt ff} {
            lassign [worst [dict get $figures $corner] $pattern $type] value pin
            append line [format " %s %.1f ps (%s)" [string toupper $corner] $value $pin]
        }
        puts "FIGURE $line"
    }

    # Each clock-to-output arc must be faster at TT than at SS, and at FF than at TT.
    set slower {}
    set compared 0
    dict for {pin list} [dict get $figures ss] {
        if {![dict exists $figures tt $pin] || ![dict exists $figures ff $pin]} {
            lappend slower "$pin missing at TT or FF"
            continue
        }
        foreach slow $list typical [dict get $figures tt $pin] fast [dict get $figures ff $pin] {
            if {[lindex $slow 1] ne "rising_edge"} {
                continue
            }
            incr compared
            if {!([lindex $fast 3] < [lindex $typical 3] && [lindex $typical 3] < [lindex $slow 3])} {
                lappend slower [format "%s %s %.1f %.1f %.1f" $pin [lindex $slow 2] [lindex $slow 3] [lindex $typical 3] [lindex $fast 3]]
            }
        }
    }
    verdict {$compared > 0 && ![llength $slower]} "$compared clock-to-output tables fall from SS to TT to FF[expr {[llength $slower] ?\
        ", [llength $slower] do not, first [lindex $slower 0]" : ""}]"
}

# constraints of one mode and corner
if {$check eq "constraints"} {
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)
    set sdc $views/rfe_${mode}_$corner.sdc
    set helpers [regexp -all -inline {reference_pin|\msource\M|at_mean_arrival|/opt/signoff} [read_text $sdc]]
    verdict {![llength $helpers]} "rfe_${mode}_$corner.sdc stands alone[expr {[llength $helpers] ? ", it uses [lsort -unique $helpers]" : ""}]"
    read_corner_liberty $corner
    read_verilog $views/rfe.v
    link_design rfe
    puts "views_check: warnings count from here"
    flush stdout
    read_spef $views/rfe.spef
    read_sdc $sdc

    # The slack of every port and macro pin must equal the one under the project's constraints.
    set record [split [string trim [read_text $::env(VIEWS_WORK)/rfe_${mode}_$corner.slack]] "\n"]
    set differ {}
    foreach line $record {
        lassign $line name max min
        set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
        foreach side {max min} expected [list $max $min] {
            set actual [get_property $object slack_$side]
            if {$actual ne $expected && ($actual eq "INF" || $expected eq "INF" || abs($actual - $expected) > 0.05)} {
                lappend differ "$name $side $actual against $expected"
            }
        }
    }
    verdict {![llength $differ]} "rfe_${mode}_$corner.sdc gives the slack of all [llength $record] ports and macro pins within\
        0.05 ps[expr {[llength $differ] ? ", [llength $differ] differ" : ""}]"
    foreach line [lrange $differ 0 9] {
        puts "FAIL   $line"
    }
    flush stdout
    puts "views_check: warnings counted to here"
}

puts "views_check: $check done, $failures failed"
exit [expr {$failures > 0}]
