# Two-corner stage setup

# read every Vt at SS and FF, with the macros' single view in both
proc read_corner_libraries {} {
    global platform
    define_corners ss ff
    foreach corner {ss ff} {
        set suffix [string toupper $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                read_liberty -corner $corner \
                    [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
            }
        }
        foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

# Estimate clock wires as M5, where the tree runs. The platform's clock RC (51 ohm/um) is more
# than twice that layer's and would inflate the insertion delay.
proc load_corners {database sdc} {
    global platform
    read_db $database
    read_corner_libraries
    read_constraints $sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::env(SYNTH_DONT_USE)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    progress "loaded [file tail $database] at SS and FF"
}

# Keep a third of M2 and M3 free for pin access, because the register strips beside the
# banks are the densest rows.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
}

# setup at SS and hold at FF, in ps
proc report_corner_timing {stage} {
    global flow_dir
    set line [format "%s setup_ss_wns_ps %.1f setup_ss_tns_ps %.1f hold_ff_wns_ps %.1f hold_ff_tns_ps %.1f setup_failing %d hold_failing %d" \
        $stage \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    progress $line
    file mkdir $flow_dir/reports
    set report [open $flow_dir/reports/$stage.txt w]
    puts $report $line
    close $report
}

# Read the flow constraints with the scan ports' hold 25 ps harder than sign-off's. With scan_en
# held high, OpenSTA passes no edge through the clock gates, so shift mode takes its mean clock
# arrival from other registers, and its reference moved by more than 10 ps against this one.
proc read_flow_constraints {} {
    read_constraints $::env(FLOW_SDC)
    set core [at_mean_arrival core_clk]
    set ring [at_mean_arrival ring_clk]
    set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
    set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
    set_input_delay {*}$core -min -25 $core_in
    set_output_delay {*}$core -min -25 $core_out
    set_input_delay {*}$ring -min -25 [get_ports {scan_in[15]}]
    set_output_delay {*}$ring -min -25 [get_ports {scan_out[15]}]
    progress "scan port hold budgets 25 ps harder"
}
