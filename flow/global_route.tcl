# Global route

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
load_corners $results/4_cts.odb $::env(FLOW_SDC)
set block [ord::get_db_block]

# stop unless the reserved M7 tracks are still blocked
set m7 [[ord::get_db_tech] findLayer M7]
set blocked 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr blocked
    }
}
if {!$blocked} {
    error "no routing obstruction on M7, the reserved tracks are open"
}
progress "$blocked reserved M7 tracks blocked"

# layer adjustments
set_route_adjustments

# route
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/grt_congestion.rpt \
    -allow_congestion -verbose
progress "global route done"

# timing on global-route parasitics
estimate_parasitics -global_routing
read_flow_constraints
report_corner_timing grt_routed

# repair on global-route parasitics and route the changed nets again
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_repair.rpt
check_placement -verbose
progress "repaired and routed again"

estimate_parasitics -global_routing
report_corner_timing grt
report_stage_timing grt_cells

# congestion picture
proc draw_congestion {file} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.15 $file
}
gui::show "draw_congestion $results/5_1_grt_congestion.png" false
if {![file exists $results/5_1_grt_congestion.png]} {
    error "no congestion picture written"
}
progress "wrote 5_1_grt_congestion.png"

write_db $results/5_1_grt.odb
progress "wrote 5_1_grt.odb"
