# Timing views of one corner

source $::env(FLOW_SCRIPTS)/common.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
set view $::env(VIEWS_VIEW)
set constraints $::env(RFE_ROOT)/constraints

# Load this corner's Liberty alone. With several corners in one session the fast model takes
# the slow corner's clock-to-output.
read_db $::env(VIEWS_FROM).odb
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $views/rfe.spef
set ::clock_tree_built 1
progress "$view $corner: read [file tail $::env(VIEWS_FROM)].odb, $suffix Liberty and rfe.spef"

# timing model
if {$view eq "model"} {
    # Keep the boundary driver and load out of the model. The top adds its own, and
    # write_timing_model counts the constraints' ones into every arc: the BUFx4 went into
    # each input's setup and hold once more, and the 4 fF load moved each output's table by
    # 4 fF (26 ps later at SS on ring_out_data).
    proc ::set_driving_cell {args} {}
    proc ::set_load {args} {}
    read_constraints $constraints/rfe_func.sdc

    # stop if the model's constraints still drive a port or load one
    write_sdc -no_timestamp $work/model_$corner.sdc
    set written [open $work/model_$corner.sdc]
    set boundary [regexp -all -inline -line {^set_(driving_cell|load) .*$} [read $written]]
    close $written
    if {[llength $boundary]} {
        error "the model's constraints keep [lindex $boundary 0]"
    }
    progress "model $corner: no driving cell and no load on the ports"

    # The arcs come out without the derates, which write_timing_model leaves aside. Its output
    # delay tables hold the latest path alone; scripts/liberty_tables.py times them again on the
    # flat block for the latest and earliest models.
    write_timing_model -library_name rfe_$corner -cell_name rfe $work/rfe_$corner.wtm.lib
    progress "model $corner: wrote rfe_$corner.wtm.lib"
    exit
}

# Constraints of one mode with the port budgets as plain numbers. The project's SDC sets them
# against the clock at a register near the mean arrival, which needs the sign-off's helper, so
# this corner's arrival at that register is added here instead.
read_constraints $constraints/rfe_$view.sdc
set raw $work/rfe_${view}_$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set in [open $raw]
set text [read $in]
close $in
regsub -all {\\\n\s*} $text " " text

# port delays
set commands {}
set references {}
set output_latency {}
foreach command [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $command \
            -> direction value middle pin rest]} {
        lappend commands $command
        continue
    }
    if {[string match "*-min *" $middle]} {
        set side min
    } elseif {[string match "*-max *" $middle]} {
        set side max
    } else {
        error "port delay for both sides in one command: $command"
    }
    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $middle -> clock
    set edge [expr {[string match "*-clock_fall*" $middle] ? "fall" : "rise"}]
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set latency [expr {[get_property [get_pins $pin] arrival_${side}_$edge] - $edge_time}]
    dict set references "$clock $side $edge" "$pin [format %.1f $latency]"
    if {$direction eq "input"} {
        set value [expr {$value + $latency}]
    } else {
        set value [expr {$value - $latency}]
        regexp {\[get_ports \{([^\}]*)\}\]} $rest -> port
        dict set output_latency "$port $side" $latency
    }
    lappend commands [format "set_%s_delay %.4f %s%s" $direction $value $middle $rest]
}
dict for {key reference} $references {
    progress "$view $corner: $key arrival [lindex $reference 1] ps at [lindex $reference 0]"
}

# A path delay that ignores clock latency ignores a reference pin's too, so give the output
# ports that end one the latency back by tightening the delay for them alone.
set resolved {}
set tightened 0
foreach command $commands {
    if {![regexp {^set_(max|min)_delay .*-ignore_clock_latency} $command -> side] ||
            ![regexp {^(.*) -to (.*) (\S+)$} $command -> head targets value]} {
        lappend resolved $command
        continue
    }
    set groups {}
    foreach {token port} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $targets] {
        if {[dict exists $output_latency "$port $side"]} {
            dict lappend groups [dict get $output_latency "$port $side"] $port
            set targets [string map [list $token ""] $targets]
        }
    }
    if {[regexp {get_} $targets]} {
        lappend resolved "$head -to [regsub -all {\s+} $targets " "] $value"
    }
    dict for {latency ports} $groups {
        lappend resolved [format "%s -to \[get_ports {%s}\] %.4f" $head $ports [expr {$value - $latency}]]
        incr tightened [llength $ports]
    }
}

# write_sdc leaves out the derates set on library cells, so copy them from the source.
set in [open $constraints/rfe_$view.sdc]
set derates [lsearch -all -inline -regexp [split [read $in] "\n"] {^set_timing_derate .*get_lib_cells}]
close $in

set out [open $views/rfe_${view}_$corner.sdc w]
puts $out "# rfe $view mode at [string toupper $corner], port budgets from the routed clock tree"
puts $out [join $resolved "\n"]
puts $out [join $derates "\n"]
close $out
progress "$view $corner: wrote rfe_${view}_$corner.sdc, [dict size $references] reference arrivals resolved,\
    $tightened path delays to ports tightened, [llength $derates] cell derates kept"

# Keep the slack of every signal port and macro pin, which the resolved constraints must reproduce.
set objects {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend objects [get_ports [$bterm getName]]
    }
}
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set out [open $work/rfe_${view}_$corner.slack w]
foreach object $objects {
    puts $out [format "%s %s %s" [get_full_name $object] \
        [get_property $object slack_max] [get_property $object slack_min]]
}
close $out
progress "$view $corner: slack of [llength $objects] ports and macro pins kept"
