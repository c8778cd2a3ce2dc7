# Fill, final database, netlist and parasitics

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $results/5_3_eco.odb
set block [ord::get_db_block]

# Fill the rows with filler cells of every Vt, and no decap. Decap cells added after routing can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
progress "filled the rows"

# Write the database and the DEF ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
progress "wrote 6_final.odb, 6_final.def and 6_final.v"

# extract with the kit's only rule set, for the flow's own timing
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
progress "wrote 6_final.spef"
