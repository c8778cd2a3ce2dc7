# Reflection estimator limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# signals up to M7, the top's power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# snapshot link
# The outputs take the tap link's 450 ps, because both cross the same lane DSP cluster.
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# tap command and status links
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# window throughput with three complex multipliers
[[goal]]
figure = "bench_window_cycles"
max = 2700

# outline frozen with the RTL: 166.536 x 249.750 um, 3:2 with the long edge west, 50% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 41592.0
max = 41593.0

[[goal]]
figure = "die_width_um"
min = 166.53
max = 166.54
