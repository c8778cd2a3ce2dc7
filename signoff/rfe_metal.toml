include = "signoff/rfe.limits.toml"
design = "design.json"

# The unchanged final block and the trial's outputs
[vars]
results = "build/flow/results"
trial = "build/flow/metal/results"

[files]
synth = "$results/1_synth.v"
odb = "$trial/6_metal.odb"
gds = "$trial/6_metal.gds"

# A metal-only change keeps every cell in its place, fill too, the pins, the outline and the
# logic, and may splice the spare inverters into a net as a pair.
[frozen]
start = "$results/6_final.odb"
keep = ["base_layers", "pins", "outline", "logic"]

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_shift.sdc"]

# Macros: the kit's, with the project's model where the kit ships a stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement; functional mode holds scan_en and scan_mode at 0"
