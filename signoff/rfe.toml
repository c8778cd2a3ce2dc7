include = "signoff/rfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_shift.sdc"]

# At-speed scan: functional clocks in test mode, with scan_en switching 200 ps after a core_clk edge
[[mode]]
name = "capture"
sdc = ["constraints/rfe_capture.sdc"]

[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Boundary repeater on every input, its input plus a short stub on every output
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Shift mode keeps the functional budgets on every port and gives the scan ports a fifth of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# The capture mode keeps the functional budgets; its SDC bounds scan_en by a maximum delay from the port
[[timing.port]]
name = ["snap_*"]
modes = ["capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tap_*"]
modes = ["capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional mode keeps the scan ports' own budgets, a fifth of the core period on chains 0 to 14
# and of the ring period on chain 15, with scan_en low
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Macros: the kit's, with the project's model where the kit ships a stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Bits 20:16 of the tap command word are zero in every command
[[allow]]
what = "constant_output"
names = ["tap_cmd_data[16]", "tap_cmd_data[17]", "tap_cmd_data[18]", "tap_cmd_data[19]", "tap_cmd_data[20]"]
reason = "bits 20:16 of the tap command word are zero by the interface guide's command format"

# Estimated macro power at the workload
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement; functional mode holds scan_en and scan_mode at 0"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]", "u_ring_reset_sync.stage[1]"]
reason = "each domain's reset state reaches the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "the request and acknowledge of the ring node's four-phase handshake cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_addr", "u_ring.request_data", "u_ring.request_write"]
to = ["u_ring.access_addr", "u_ring.access_data", "u_ring.access_write"]
reason = "address, data and direction are held from the rise of the request until the acknowledge returns, and core_clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_error"]
to = ["u_ring.response_flit"]
reason = "the response is written before the acknowledge rises and held until the next request, and ring_clk loads it only on the synchronized acknowledge"
