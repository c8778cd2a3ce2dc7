# Routed-database extraction for the ECO

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $results/5_2_route.odb

# Extract in a session of its own, because extraction drops the router's patches from the database.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
progress "wrote 5_2_route.spef"
