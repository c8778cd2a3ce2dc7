# Bank path table

set root [file normalize [file join [file dirname [info script]] ..]]

# settings of flow/common.tcl for a run outside make
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 FLOW_DIR $root/build/flow FLOW_THREADS 2] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source $root/flow/common.tcl

set work_banks {a0 a1 a2 a3 b0 b1 b2 b3}
set twiddle_banks {t1 t2 t3}
set read_limit 5
set segment_names {
    a_p "A to P"
    w_p "W to P"
    p_m "P to macro"
    m_r "macro to R"
    r_x "R to X"
    x_o "X to O"
}
set failures {}

proc say {message} {
    puts "bank_paths: $message"
    flush stdout
}

proc fail {message} {
    lappend ::failures $message
    say "FAIL $message"
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "missing file $path"
    }
    return $path
}

# names without escapes or the synthesis suffix, for the tables
proc short_name {name} {
    set name [string map {\\ ""} $name]
    regsub {\$_[A-Z0-9_]+_} $name "" name
    regsub {^u_engine\.} $name "" name
    return $name
}

# path from the project root when it lies inside it
proc project_path {path} {
    set path [file join [pwd] $path]
    set prefix $::root/
    if {[string first $prefix $path] == 0} {
        return [string range $path [string length $prefix] end]
    }
    return $path
}

# Netlist queries

proc is_sequential {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::sequential($name)]} {
        set ::sequential($name) [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
    }
    return $::sequential($name)
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc data_pin {inst} {
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} {
        error "[$inst getName] has no D pin"
    }
    return $pin
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    error "[$inst getName] has no clock pin"
}

# output pins of the registers and macros that drive the pins through combinational cells
proc fanin {pins} {
    set found {}
    set seen {}
    while {[llength $pins]} {
        set pin [lindex $pins end]
        set pins [lrange $pins 0 end-1]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            dict set found $driver 1
        } elseif {![dict exists $seen $inst]} {
            dict set seen $inst 1
            lappend pins {*}[signal_pins $inst in]
        }
    }
    return [dict keys $found]
}

# register D pins and macro inputs that the output pins reach through combinational cells
proc fanout {pins} {
    set found {}
    set seen {}
    while {[llength $pins]} {
        set pin [lindex $pins end]
        set pins [lrange $pins 0 end-1]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set terminal [[$load getMTerm] getName]
            if {[is_sequential $inst]} {
                if {$terminal eq "D" || ([is_macro $inst] && $terminal ne "clk")} {
                    dict set found $load 1
                }
            } elseif {![dict exists $seen $inst]} {
                dict set seen $inst 1
                lappend pins {*}[signal_pins $inst out]
            }
        }
    }
    return [dict keys $found]
}

proc instances_of {pins} {
    set found {}
    foreach pin $pins {
        dict set found [$pin getInst] 1
    }
    return [dict keys $found]
}

proc register_fanin {inst} {
    if {![info exists ::fanin_cache($inst)]} {
        set ::fanin_cache($inst) [instances_of [fanin [list [data_pin $inst]]]]
    }
    return $::fanin_cache($inst)
}

proc register_fanout {inst} {
    if {![info exists ::fanout_cache($inst)]} {
        set ::fanout_cache($inst) [instances_of [fanout [signal_pins $inst out]]]
    }
    return $::fanout_cache($inst)
}

proc in_set {inst set} {
    return [dict exists $set $inst]
}

proc as_set {insts} {
    set result {}
    foreach inst $insts {
        dict set result $inst 1
    }
    return $result
}

# Register stages between a macro pin and the nearest register of a set, walking back from an
# input or forward from an output. Zero means the set is not reached within eight stages.
proc stages {pin targets direction} {
    set step [expr {$direction eq "back" ? "fanin" : "fanout"}]
    set frontier [instances_of [$step [list $pin]]]
    set seen [as_set $frontier]
    for {set level 1} {$level <= 8 && [llength $frontier]} {incr level} {
        foreach inst $frontier {
            if {[in_set $inst $targets]} {
                return $level
            }
        }
        set next {}
        foreach inst $frontier {
            if {[is_macro $inst] || [$inst findITerm D] eq "NULL"} {
                continue
            }
            foreach other [register_$step $inst] {
                if {![dict exists $seen $other]} {
                    dict set seen $other 1
                    lappend next $other
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Bank structure

proc macro_pins {macro pattern} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc find_bank {bank} {
    set block [ord::get_db_block]
    set name u_engine.u_bank_$bank
    set macro [$block findInst $name.u_macro]
    if {$macro eq "NULL"} {
        error "no macro $name.u_macro in the database"
    }
    set port u_engine.u_port_$bank.

    # port and read registers beside the bank
    set inputs [concat [macro_pins $macro addr_in*] [macro_pins $macro ce_in] [macro_pins $macro we_in] [macro_pins $macro wd_in*]]
    set outputs [macro_pins $macro rd_out*]
    set p_regs [instances_of [fanin $inputs]]
    set r_regs [instances_of [fanout $outputs]]
    foreach {role regs} [list P $p_regs R $r_regs] {
        if {![llength $regs]} {
            error "$name: no $role registers found"
        }
        foreach inst $regs {
            if {![string match $port* [$inst getName]]} {
                error "$name: $role register [$inst getName] is not in u_engine.u_port_$bank"
            }
        }
    }

    # Sources of P: the engine's own registers are A, the write crossbar's (the twiddle write
    # registers for T banks) are W, and the port's feedback and the reset synchronizer are left out.
    set a_regs {}
    set w_regs {}
    foreach inst [instances_of [fanin [lmap reg $p_regs {data_pin $reg}]]] {
        set reg_name [$inst getName]
        if {[string match u_engine.u_write_crossbar.* $reg_name] || [string match u_engine.twiddle_write_* $reg_name]} {
            lappend w_regs $inst
        } elseif {[regexp {^u_engine\.[^.]+$} $reg_name]} {
            lappend a_regs $inst
        }
    }

    # return registers at the datapath edge, then the operand registers behind the crossbar
    set x_regs {}
    foreach inst [instances_of [fanout [concat {*}[lmap reg $r_regs {signal_pins $reg out}]]]] {
        if {[string match u_engine.u_read_crossbar.* [$inst getName]]} {
            lappend x_regs $inst
        }
    }
    set x_set [as_set $x_regs]
    set o_regs {}
    foreach inst [instances_of [fanout [concat {*}[lmap reg $x_regs {signal_pins $reg out}]]]] {
        if {[string match u_engine.u_read_crossbar.* [$inst getName]] && ![in_set $inst $x_set]} {
            lappend o_regs $inst
        }
    }
    foreach {role regs} [list A $a_regs W $w_regs X $x_regs O $o_regs] {
        if {![llength $regs]} {
            error "$name: no $role registers found"
        }
    }
    return [dict create name $name macro $macro inputs $inputs outputs $outputs \
        P $p_regs R $r_regs A $a_regs W $w_regs X $x_regs O $o_regs]
}

# Count the stages pin by pin. Every read input that an A register reaches must be the same
# number of stages from it, and so must every output from O and every input from W. The outputs
# count to the operand registers of all banks of the kind, so that a bit whose own X is missing
# still reaches O.
proc count_stages {info o_set} {
    set name [dict get $info name]
    set a_set [as_set [dict get $info A]]
    set w_set [as_set [dict get $info W]]
    set counts {}
    foreach pin [dict get $info inputs] {
        set terminal [[$pin getMTerm] getName]
        if {[regexp {^(addr_in|ce_in)} $terminal]} {
            set depth [stages $pin $a_set back]
            if {$depth} {
                dict lappend counts read_in $depth $terminal
            } else {
                fail "$name: $terminal has no A register behind it"
            }
        }
        set depth [stages $pin $w_set back]
        if {$depth} {
            dict lappend counts write_in $depth $terminal
        } else {
            fail "$name: $terminal has no W register behind it"
        }
    }
    foreach pin [dict get $info outputs] {
        set terminal [[$pin getMTerm] getName]
        set depth [stages $pin $o_set forward]
        if {$depth} {
            dict lappend counts read_out $depth $terminal
        } else {
            fail "$name: $terminal reaches no O register"
        }
    }
    set result {}
    foreach {part label} {read_in "inputs from A" read_out "outputs to O" write_in "inputs from W"} {
        if {![dict exists $counts $part]} {
            fail "$name: no $label"
            dict set result $part 0
            continue
        }
        set depths [lsort -integer -unique [lmap {depth terminal} [dict get $counts $part] {set depth}]]
        if {[llength $depths] > 1} {
            set groups {}
            foreach depth $depths {
                set pins {}
                foreach {d terminal} [dict get $counts $part] {
                    if {$d == $depth} {
                        lappend pins $terminal
                    }
                }
                lappend groups "[llength $pins] in $depth ([join [lrange $pins 0 2] { }][expr {[llength $pins] > 3 ? " ..." : ""}])"
            }
            fail "$name: the $label differ in stages: [join $groups {, }]"
        }
        dict set result $part [lindex $depths end]
    }
    dict set result read [expr {[dict get $result read_in] + [dict get $result read_out]}]
    dict set result write [dict get $result write_in]
    return $result
}

proc slack_message {bank label check slack launch capture} {
    return [format "u_engine.u_bank_%s: %s %s slack %.1f ps at %s, from %s" $bank $label $check $slack \
        [short_name $capture] [short_name $launch]]
}

# Geometry

proc location {iterm} {
    set inst [$iterm getInst]
    set box [expr {[is_macro $inst] ? [$iterm getBBox] : [$inst getBBox]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
    lassign [location $from] x1 y1
    lassign [location $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# launch and capture pins of each segment, and its longest connected register pair
proc segment_pins {info segment} {
    set macro [dict get $info macro]
    switch $segment {
        a_p - w_p {
            set sources [as_set [dict get $info [string toupper [string index $segment 0]]]]
            set ends [lmap reg [dict get $info P] {data_pin $reg}]
        }
        p_m {
            set sources [as_set [dict get $info P]]
            set ends [dict get $info inputs]
        }
        m_r {
            set sources [as_set [list $macro]]
            set ends [lmap reg [dict get $info R] {data_pin $reg}]
        }
        r_x {
            set sources [as_set [dict get $info R]]
            set ends [lmap reg [dict get $info X] {data_pin $reg}]
        }
        x_o {
            set sources [as_set [dict get $info X]]
            set ends [lmap reg [dict get $info O] {data_pin $reg}]
        }
    }
    set launches {}
    set captures {}
    set longest 0.0
    foreach end $ends {
        set linked 0
        foreach driver [fanin [list $end]] {
            set inst [$driver getInst]
            if {![in_set $inst $sources]} {
                continue
            }
            set linked 1
            dict set launches $inst 1
            set longest [expr {max($longest, [distance $driver $end])}]
        }
        if {$linked} {
            lappend captures $end
        }
    }
    set from {}
    foreach inst [dict keys $launches] {
        set clock [expr {[is_macro $inst] ? "clk" : "CLK"}]
        lappend from [sta::find_pin [$inst getName]/$clock]
    }
    set to [lmap pin $captures {sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    return [list $from $to $longest]
}

# worst path of a segment: slack in ps, launch and capture pins, length in um, pins without parasitics
proc worst_path {from to side} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set slack [$end slack]
        if {abs($slack) > 1e-6} {
            continue
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $end]
        }
    }
    if {![llength $worst]} {
        return {}
    }
    lassign $worst slack end

    # The path runs back from the capture pin through the clock tree, so find its launch clock
    # pin. A macro launches from its output pin, the next pin on the path.
    set pins [[$end path] pins]
    set capture [sta::sta_to_db_pin [lindex $pins 0]]
    set index 0
    foreach pin $pins {
        if {$pin in $from} {
            break
        }
        incr index
    }
    if {$index >= [llength $pins]} {
        error "no launch pin on the path to [get_full_name [lindex $pins 0]]"
    }
    set launch [sta::sta_to_db_pin [lindex $pins $index]]
    if {[is_macro [$launch getInst]]} {
        set launch [sta::sta_to_db_pin [lindex $pins $index-1]]
    }
    set launch_name [[$launch getInst] getName]/[[$launch getMTerm] getName]
    set capture_name [[$capture getInst] getName]/[[$capture getMTerm] getName]
    set bare {}
    foreach pin $pins {
        if {[dict exists $::unannotated [get_full_name $pin]]} {
            lappend bare [get_full_name $pin]
        }
    }
    return [list [expr {1e12 * $slack}] $launch_name $capture_name [distance $launch $capture] $bare]
}

# database edits of a test case
proc apply_case {file} {
    set block [ord::get_db_block]
    set handle [open [need_file $file]]
    set lines [split [read $handle] "\n"]
    close $handle
    set edits 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign $line action target
        if {$action ne "stage_after"} {
            error "$file: unknown edit '$action'"
        }
        set register {}
        foreach inst [$block getInsts] {
            if {[string map {\\ ""} [$inst getName]] eq $target} {
                set register $inst
                break
            }
        }
        if {$register eq ""} {
            error "$file: no register $target"
        }

        # Insert a flop after the register, on its clock net, with every load moved onto it. Both
        # nets take the old net's route guides, which cover the flop and every load.
        set output [lindex [signal_pins $register out] 0]
        set net [$output getNet]
        set guides [lmap guide [$net getGuides] {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
        }]
        set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
        set stage [odb::dbInst_create $block $master [$register getName]_case_stage]
        set stage_net [odb::dbNet_create $block [$register getName]_case_stage]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $stage_net
            }
        }
        [$stage findITerm D] connect $net
        [$stage findITerm CLK] connect [[clock_pin $register] getNet]
        [$stage findITerm QN] connect $stage_net
        lassign [$register getLocation] x y
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        foreach edited [list $net $stage_net] {
            foreach guide $guides {
                odb::dbGuide_create $edited {*}$guide
            }
        }
        say "case edit: [$stage getName] after $target"
        incr edits
    }
    if {!$edits} {
        error "$file holds no edit"
    }
}

# Edited copy of a database for a test case

proc edit_step {} {
    set database [need_file [need_env BANK_DB]]
    set case [need_file [need_env BANK_CASE]]
    set copy [need_env BANK_EDITED]
    read_db $database
    apply_case $case
    file mkdir [file dirname $copy]
    write_db $copy
    say "wrote $copy, [file tail $database] edited by [file tail $case]"
}

# Corner session

proc corner_step {} {
    global platform work_banks twiddle_banks segment_names read_limit
    set database [need_file [need_env BANK_DB]]
    set corner [need_env BANK_CORNER]
    if {$corner ni {ss ff}} {
        error "BANK_CORNER is $corner, not ss or ff"
    }
    set output [need_env BANK_OUT]
    set start [clock seconds]

    # The flow may write a new database while a table is made, so each corner keeps its digest.
    set digest [lindex [exec sha256sum $database] 0]
    read_db $database

    # Read this corner's Liberty only. A session holds one corner, because OpenSTA mixes the
    # clock latencies of corners loaded together.
    define_corners $corner
    set suffix [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [need_file [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]]
        }
    }
    foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
        read_liberty [need_file $platform/lib/NLDM/$macro.lib]
    }
    say "read [file tail $database] (sha256 [string range $digest 0 11]) with the $suffix libraries"

    # parasitics: extracted when given, otherwise estimated on the global routes
    if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
        set spef [need_file $::env(BANK_SPEF)]
        read_spef $spef
        set parasitics [list spef $spef]
    } else {
        if {![grt::have_routes]} {
            error "[file tail $database] has no global routes to estimate parasitics on"
        }
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -global_routing
        set parasitics [list estimate global_routing]
    }
    say "parasitics: $parasitics"

    # drivers left without parasitics, so that no path in the table runs over a missing net
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set ::unannotated {}
    foreach line [split $annotation "\n"] {
        if {[string match " *" $line]} {
            dict set ::unannotated [string trim $line] 1
        }
    }
    say "drivers without parasitics: [dict size $::unannotated]"

    set ::clock_tree_built 1
    read_constraints $::env(RFE_ROOT)/constraints/rfe_func.sdc
    sta::worst_slack_cmd max
    say [format "timing updated in %d s" [expr {[clock seconds] - $start}]]

    set lines {}
    lappend lines [list database [project_path $database] $digest]
    lappend lines [list corner $corner]
    lappend lines [list parasitics {*}$parasitics]

    # structure and stage counts of every bank
    set side [expr {$corner eq "ss" ? "max" : "min"}]
    set check [expr {$corner eq "ss" ? "setup" : "hold"}]
    set banks {}
    set operands {}
    foreach bank [concat $work_banks $twiddle_banks] {
        set info [find_bank $bank]
        dict set banks $bank $info
        set kind [expr {$bank in $work_banks ? "work" : "twiddle"}]
        foreach inst [dict get $info O] {
            dict set operands $kind $inst 1
        }
    }
    foreach bank [concat $work_banks $twiddle_banks] {
        set info [dict get $banks $bank]
        set stages [count_stages $info [dict get $operands [expr {$bank in $work_banks ? "work" : "twiddle"}]]]
        dict set banks $bank [dict merge $info $stages]
        set counts [lmap role {A W P R X O} {llength [dict get $info $role]}]
        lappend lines [list bank $bank [expr {$bank in $work_banks ? "work" : "twiddle"}] {*}$counts \
            [dict get $stages read] [dict get $stages write]]
        say [format "%-4s A %2d W %3d P %2d R %2d X %2d O %3d  read %d stages, write %d" $bank {*}$counts \
            [dict get $stages read] [dict get $stages write]]
    }

    # equal stage counts within each kind, and the read limit for work banks
    foreach {kind members} [list work $work_banks twiddle $twiddle_banks] {
        foreach part {read write} {
            set groups {}
            foreach bank $members {
                dict lappend groups [dict get $banks $bank $part] $bank
            }
            if {[dict size $groups] > 1} {
                set text [lmap {count names} $groups {format "%d at %s" $count [join $names " "]}]
                fail "$kind banks differ in $part stages: [join $text {, }]"
            }
        }
    }
    foreach bank $work_banks {
        if {[dict get $banks $bank read] > $read_limit} {
            fail "u_engine.u_bank_$bank: read path has [dict get $banks $bank read] stages from A to O, more than $read_limit"
        }
    }

    # worst path of each segment at this corner
    foreach bank [concat $work_banks $twiddle_banks] {
        set info [dict get $banks $bank]
        foreach {segment label} $segment_names {
            lassign [segment_pins $info $segment] from to longest
            if {![llength $from] || ![llength $to]} {
                fail "[dict get $info name]: no connected registers for $label"
                continue
            }
            set worst [worst_path $from $to $side]
            if {![llength $worst]} {
                fail "[dict get $info name]: no timed $check path for $label"
                continue
            }
            lassign $worst slack launch capture length bare
            if {[llength $bare]} {
                fail "[dict get $info name]: $label $check path has no parasitics at [join $bare {, }]"
            }
            lappend lines [list path $bank $segment $check [format %.1f $slack] $launch $capture \
                [format %.1f $length] [format %.1f $longest]]
            if {$slack < 0} {
                fail [slack_message $bank $label $check $slack $launch $capture]
            }
        }
        say "timed $bank"
    }

    foreach message $::failures {
        lappend lines [list fail $message]
    }
    file mkdir [file dirname $output]
    set handle [open $output w]
    puts $handle [join $lines "\n"]
    close $handle
    say [format "wrote %s in %d s" $output [expr {[clock seconds] - $start}]]
}

# Merge of the two corners

proc read_corner {file} {
    set handle [open [need_file $file]]
    set content [read $handle]
    close $handle
    set result {}
    foreach line [split $content "\n"] {
        if {$line eq ""} {
            continue
        }
        set key [lindex $line 0]
        switch $key {
            corner {
                dict set result corner [lindex $line 1]
            }
            database {
                dict set result database [lindex $line 1]
                dict set result digest [lindex $line 2]
            }
            parasitics {
                dict set result parasitics [lrange $line 1 end]
            }
            bank {
                lassign $line - bank kind a w p r x o read write
                dict set result banks $bank [dict create kind $kind A $a W $w P $p R $r X $x O $o read $read write $write]
            }
            path {
                lassign $line - bank segment check slack launch capture length longest
                dict set result paths $bank $segment [dict create check $check slack $slack launch $launch \
                    capture $capture length $length longest $longest]
            }
            fail {
                dict lappend result failures [lindex $line 1]
            }
            default {
                error "$file: unknown line '$key'"
            }
        }
    }
    foreach key {database corner parasitics banks} {
        if {![dict exists $result $key]} {
            error "$file holds no $key"
        }
    }
    return $result
}

proc rst_table {header rows} {
    set lines [list ".. list-table::" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    return [join $lines "\n"]
}

proc path_text {path} {
    return [format "``%s`` to ``%s``, %.1f um" [short_name [dict get $path launch]] [short_name [dict get $path capture]] \
        [dict get $path length]]
}

proc merge_step {} {
    global work_banks twiddle_banks segment_names
    set ss [read_corner [need_env BANK_SS]]
    set ff [read_corner [need_env BANK_FF]]
    set report [need_env BANK_REPORT]
    set doc [need_env BANK_DOC]
    set run [expr {[info exists ::env(BANK_RUN)] && $::env(BANK_RUN) ne "" ? $::env(BANK_RUN) : "unnamed"}]

    # both corners must come from one database and parasitics source
    if {[dict get $ss corner] ne "ss" || [dict get $ff corner] ne "ff"} {
        error "the corner files are [dict get $ss corner] and [dict get $ff corner], not ss and ff"
    }
    if {[dict get $ss database] ne [dict get $ff database] || [dict get $ss digest] ne [dict get $ff digest]} {
        error "the corners come from different databases: [dict get $ss database] [dict get $ss digest] at SS,\
            [dict get $ff database] [dict get $ff digest] at FF"
    }
    if {[lindex [dict get $ss parasitics] 0] ne [lindex [dict get $ff parasitics] 0]} {
        error "the corners differ in parasitics: [dict get $ss parasitics] and [dict get $ff parasitics]"
    }
    foreach message [concat [expr {[dict exists $ss failures] ? [dict get $ss failures] : {}}] \
            [expr {[dict exists $ff failures] ? [dict get $ff failures] : {}}]] {
        if {$message ni $::failures} {
            fail $message
        }
    }
    foreach bank [concat $work_banks $twiddle_banks] {
        foreach corner {ss ff} {
            if {![dict exists [set $corner] banks $bank]} {
                error "the $corner file has no bank $bank"
            }
        }
        if {[dict get $ss banks $bank] ne [dict get $ff banks $bank]} {
            fail "u_engine.u_bank_$bank: the corners disagree on the bank's registers or stages"
        }
        foreach {segment label} $segment_names {
            foreach corner {ss ff} {
                if {![dict exists [set $corner] paths $bank $segment]} {
                    fail "u_engine.u_bank_$bank: $label has no path at [string toupper $corner]"
                    continue
                }
                dict with $corner paths $bank $segment {
                    if {$slack < 0} {
                        set message [slack_message $bank $label $check $slack $launch $capture]
                        if {$message ni $::failures} {
                            fail $message
                        }
                    }
                }
            }
        }
    }
    set database [dict get $ss database]
    set digest [string range [dict get $ss digest] 0 11]
    set estimate [expr {[lindex [dict get $ss parasitics] 0] eq "estimate"}]
    set source [expr {$estimate ? "global-route estimates (estimate_parasitics -global_routing)" :
        "SPEF [file tail [lindex [dict get $ss parasitics] 1]] at SS and [file tail [lindex [dict get $ff parasitics] 1]] at FF"}]

    # farthest bank by its longest register pair, and the worst macro input hold
    set farthest {}
    set hold {}
    foreach bank [concat $work_banks $twiddle_banks] {
        foreach segment [dict keys $segment_names] {
            if {![dict exists $ss paths $bank $segment]} {
                continue
            }
            set longest [dict get $ss paths $bank $segment longest]
            if {![llength $farthest] || $longest > [lindex $farthest 1]} {
                set farthest [list $bank $longest $segment]
            }
        }
        if {[dict exists $ff paths $bank p_m]} {
            set slack [dict get $ff paths $bank p_m slack]
            if {![llength $hold] || $slack < [lindex $hold 1]} {
                set hold [list $bank $slack [dict get $ff paths $bank p_m capture]]
            }
        }
    }
    if {![llength $farthest] || ![llength $hold]} {
        error "no paths in the corner files"
    }
    lassign $farthest far_bank far_length far_segment
    set far_setup {}
    set far_hold {}
    foreach segment [dict keys $segment_names] {
        foreach {corner var} {ss far_setup ff far_hold} {
            if {[dict exists [set $corner] paths $far_bank $segment]} {
                set slack [dict get [set $corner] paths $far_bank $segment slack]
                if {![llength [set $var]] || $slack < [lindex [set $var] 0]} {
                    set $var [list $slack [dict get $segment_names $segment]]
                }
            }
        }
    }

    # text report
    set lines {}
    lappend lines "Bank path table of rfe"
    lappend lines "database    $database (sha256 $digest)"
    lappend lines "parasitics  $source[expr {$estimate ? ", ESTIMATE" : ""}]"
    lappend lines "run         $run"
    lappend lines ""
    lappend lines [format "%-5s %-8s %3s %4s %3s %3s %3s %4s %6s %6s" bank kind A W P R X O read write]
    foreach bank [concat $work_banks $twiddle_banks] {
        dict with ss banks $bank {
            lappend lines [format "%-5s %-8s %3d %4d %3d %3d %3d %4d %6d %6d" $bank $kind $A $W $P $R $X $O $read $write]
        }
    }
    lappend lines ""
    lappend lines [format "%-5s %-11s %8s %9s %9s  %s" bank segment longest setup_ss hold_ff "setup path at SS; hold path at FF"]
    foreach bank [concat $work_banks $twiddle_banks] {
        foreach {segment label} $segment_names {
            if {![dict exists $ss paths $bank $segment] || ![dict exists $ff paths $bank $segment]} {
                continue
            }
            set setup [dict get $ss paths $bank $segment]
            set hold_path [dict get $ff paths $bank $segment]
            lappend lines [format "%-5s %-11s %8.1f %9.1f %9.1f  %s -> %s %.1f um; %s -> %s %.1f um" $bank \
                [string map {" " _} $label] [dict get $setup longest] [dict get $setup slack] [dict get $hold_path slack] \
                [dict get $setup launch] [dict get $setup capture] [dict get $setup length] \
                [dict get $hold_path launch] [dict get $hold_path capture] [dict get $hold_path length]]
        }
    }
    lappend lines ""
    lappend lines [format "farthest bank %s, %.1f um (%s), worst setup %.1f ps at SS (%s), worst hold %.1f ps at FF (%s)" \
        $far_bank $far_length [dict get $segment_names $far_segment] {*}$far_setup {*}$far_hold]
    lappend lines [format "worst macro input hold %.1f ps at FF, %s" [lindex $hold 1] [lindex $hold 2]]
    foreach message $::failures {
        lappend lines "FAIL $message"
    }
    lappend lines "verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $lines "\n"]
    close $handle
    say "wrote $report"

    # reStructuredText table
    set work_reads [lsort -unique [lmap bank $work_banks {dict get $ss banks $bank read}]]
    set twiddle_reads [lsort -unique [lmap bank $twiddle_banks {dict get $ss banks $bank read}]]
    set writes [lsort -unique [lmap bank [concat $work_banks $twiddle_banks] {dict get $ss banks $bank write}]]
    foreach corner {ss ff} {
        set slacks {}
        dict for {bank paths} [dict get [set $corner] paths] {
            dict for {segment path} $paths {
                lappend slacks [dict get $path slack]
            }
        }
        set worst($corner) [tcl::mathfunc::min {*}$slacks]
    }
    set text {}
    lappend text ".. Generated by scripts/bank_paths.tcl from $database (sha256 $digest) with $source, run $run."
    lappend text "   Regenerate it with make [expr {$estimate ? "bank-paths-grt" : "bank-paths"}] rather than editing it."
    lappend text ""
    lappend text "Penstemon-RFE bank path table"
    lappend text "============================="
    lappend text ""
    if {$estimate} {
        lappend text "This table is an estimate. It was generated by ``scripts/bank_paths.tcl`` from ``$database`` on global-route parasitic estimates, not on extracted parasitics, in run $run. You regenerate it with ``make bank-paths-grt``, and the routed table with ``make bank-paths``."
    } else {
        lappend text "This table was generated by ``scripts/bank_paths.tcl`` from ``$database`` with the extracted parasitics of each corner, in run $run. You regenerate it with ``make bank-paths``."
    }
    lappend text ""
    lappend text [format "The farthest bank is ``u_bank_%s``, which has the longest distance between two connected registers of any bank, %.1f um in its %s cycle. Its worst setup slack at SS is %+.1f ps (%s), and its worst hold slack at FF is %+.1f ps (%s). The worst macro input hold slack at FF is %+.1f ps, at ``%s``, after the macro's 50 ps hold time." \
        $far_bank $far_length [dict get $segment_names $far_segment] {*}$far_setup {*}$far_hold [lindex $hold 1] [short_name [lindex $hold 2]]]
    lappend text ""
    lappend text [format "Every work bank reads in %s stages from A to O, and every twiddle bank in %s. The macro of every bank latches a write %s stages after W. Over all banks and segments the worst setup slack at SS is %+.1f ps and the worst hold slack at FF is %+.1f ps." \
        [join $work_reads " or "] [join $twiddle_reads " or "] [join $writes " or "] $worst(ss) $worst(ff)]
    if {[llength $::failures]} {
        lappend text ""
        lappend text "The table fails:"
        lappend text ""
        foreach message $::failures {
            lappend text "* $message"
        }
    }
    lappend text ""
    lappend text "Stages"
    lappend text "------"
    lappend text ""
    lappend text "A is the engine's address register, W the write register (the write crossbar's output register, or the twiddle write register of a T bank), P the bank port register, R the read register, X the return register and O the operand register. The register columns give how many of each the netlist holds for the bank. Stages are counted pin by pin through the netlist, from A to the macro's address and enable inputs, from W to every macro input, and from the macro outputs to O."
    lappend text ""
    set rows {}
    foreach bank [concat $work_banks $twiddle_banks] {
        dict with ss banks $bank {
            lappend rows [list ``u_bank_$bank`` $kind $A $W $P $R $X $O $read $write]
        }
    }
    lappend text [rst_table {bank kind A W P R X O "read, A to O" "write, W to macro"} $rows]
    lappend text ""
    lappend text "Paths"
    lappend text "-----"
    lappend text ""
    lappend text "Each segment gives the longest distance between two connected registers (Manhattan, um), and the worst setup path at SS and the worst hold path at FF with their slack and length. A macro end is its pin."
    lappend text ""
    set rows {}
    foreach bank [concat $work_banks $twiddle_banks] {
        foreach {segment label} $segment_names {
            if {![dict exists $ss paths $bank $segment] || ![dict exists $ff paths $bank $segment]} {
                continue
            }
            set setup [dict get $ss paths $bank $segment]
            set hold_path [dict get $ff paths $bank $segment]
            lappend rows [list ``u_bank_$bank`` $label [format %.1f [dict get $setup longest]] \
                [format %+.1f [dict get $setup slack]] [path_text $setup] \
                [format %+.1f [dict get $hold_path slack]] [path_text $hold_path]]
        }
    }
    lappend text [rst_table {bank segment "longest (um)" "setup at SS (ps)" "worst setup path" "hold at FF (ps)" "worst hold path"} $rows]
    file mkdir [file dirname $doc]
    set handle [open $doc w]
    puts $handle [join $text "\n"]
    close $handle
    say "wrote $doc"
}

# Run one step and exit non-zero on any failure or error
if {![info exists ::env(RFE_ROOT)]} {
    set ::env(RFE_ROOT) $root
}
set step [expr {[info exists ::env(BANK_STEP)] ? $::env(BANK_STEP) : "corner"}]
if {$step ni {corner merge edit}} {
    say "ERROR BANK_STEP is $step, not corner, merge or edit"
    exit 1
}
if {[catch {${step}_step} message]} {
    say "ERROR $message"
    exit 1
}
if {$step eq "edit"} {
    exit 0
}
if {[llength $failures]} {
    say "[llength $failures] failures, see above"
    exit 1
}
say "PASS"
exit 0
