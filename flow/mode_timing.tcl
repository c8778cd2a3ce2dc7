# Stage timing in one mode at SS and FF

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set mode $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
set sdc $::env(RFE_ROOT)/constraints/rfe_$mode.sdc
set ::clock_tree_built 1
load_corners $results/$::env(TIMING_DB) $sdc

# Read the constraints again once wires are estimated, so that the port budgets take the
# register nearest the real mean clock arrival as their reference.
# The routes are not kept in the database, so route again with the stage's own adjustments.
if {$::env(TIMING_PARASITICS) eq "global_routing"} {
    set_route_adjustments
    global_route -congestion_iterations 50 -allow_congestion
}
if {$::env(TIMING_PARASITICS) eq "spef"} {
    foreach corner {ss ff} {
        read_spef -corner $corner $results/[file rootname $::env(TIMING_DB)].spef
    }
} else {
    estimate_parasitics -$::env(TIMING_PARASITICS)
}
read_constraints $sdc
report_corner_timing ${stage}_$mode

# worst endpoints at SS and FF
set report $flow_dir/reports/${stage}_timing_$mode.txt
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $report
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
progress "paths in [file tail $report]"
