# Reflection estimator at-speed scan enable

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# The reset synchronizers are bypassed during test.
set_case_analysis 1 [get_ports scan_mode]
# A test holds both resets high, since they act on the logic directly while scan_mode is high.
set_case_analysis 1 [get_ports core_rst_n]
# Same for the ring side.
set_case_analysis 1 [get_ports ring_rst_n]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64}]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# snapshot link
set snap_in [get_ports {snap_valid snap_last snap_lane[*] snap_data[*]}]
set_input_delay {*}$core -max 400 $snap_in
set_input_delay {*}$core -min 0 $snap_in
set snap_out [get_ports {snap_ready snap_req_lane[*]}]
set_output_delay {*}$core -max 450 $snap_out
set_output_delay {*}$core -min 0 $snap_out

# tap command and status links
set tap_in [get_ports {tap_cmd_ready tap_sts_valid tap_sts_data[*]}]
set_input_delay {*}$core -max 450 $tap_in
set_input_delay {*}$core -min 0 $tap_in
set tap_out [get_ports {tap_cmd_valid tap_cmd_data[*] tap_sts_ready}]
set_output_delay {*}$core -max 450 $tap_out
set_output_delay {*}$core -min 0 $tap_out

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan enable and scan data
# scan_en switches between shift and capture at most 200 ps after a core_clk edge, as seen at the
# core_clk registers' mean clock arrival. A clocked input delay would make every flip-flop a port
# register of core_clk, so scan_en is bounded from its port as an input without a clock: the period
# less the 200 ps and the latest mean arrival of the session's corners. The bound counts the clock
# latency and uncertainty at each flip-flop, so it is the clocked check with the port's edge at the mean.
# The ring_clk flops take the same bound, which is tighter than the 1 ns that the integration guide
# leaves between a change and a ring_clk edge.
set core_mean 0.0
foreach corner [sta::scenes] {
    set core_mean [expr {max($core_mean, [mean_clock_arrival core_clk $corner])}]
}
set_max_delay [expr {1000 - 200 - $core_mean}] -from [get_ports scan_en]
# scan_en changes no earlier than a core_clk edge at the registers' mean arrival, and its buffer tree
# is slower than the spread of the clock tree: timed as a clocked input with no delay, its hold slack
# at FF was +80.3 ps (run signoff-14-01). As a port without a clock it keeps no hold check.
set_false_path -hold -from [get_ports scan_en]
# Chains 0 to 14 shift on core_clk and chain 15 on ring_clk. Each keeps a fifth of its clock period outside.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 200 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 200 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# Both resets are held high above, so they start no path in this mode and take no exception.

# clock domain crossings
# The ring handshake holds address and data for two destination cycles before the request is seen, so one core period bounds the skew between bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound from the ring side into core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning. The two-flop synchronizers take care of metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for the opposite direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
