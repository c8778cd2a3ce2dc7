# Repair and detailed placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage $results/3_1_global.odb $::env(FLOW_SDC)

# stitch the scan chains ahead of repair, which buffers scan_en
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Buffer the ports here, so that repair, the clock tree and both routers see the buffers.
set block [ord::get_db_block]
set port_buffer_prefix port_
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# spare clusters, kept to the end
source $::env(FLOW_SCRIPTS)/spares.tcl

# electrical repair
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_stage_timing repair_design

# setup repair on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect
write_db $results/3_2_repair.odb
progress "wrote 3_2_repair.odb"

# Legalize without optimize_mirroring, whose flips depend on heap addresses and need not repeat.
# The clock tree stage's detailed_placement puts every cell back in its row's orientation anyway.
detailed_placement
check_placement -verbose
require_legal_macros
require_supplies
estimate_parasitics -placement
report_stage_timing detail_place

write_db $results/3_place.odb
progress "wrote 3_place.odb"
