# Flow settings

# synthesis
export COMPLEX_MULTIPLIERS ?= 3
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export CORE_UTILIZATION = 0.50
export CORE_ASPECT = 1.5
export CORE_MARGIN = 1.08
# Keep the die that the RTL freeze fixed (sized at 50% from the netlist of 2cd9ccb), so that later
# RTL changes leave the outline that chip integration uses as it is.
export DIE_FROZEN = 166.536 249.750
export MACRO_HALO = 2.0
export TAP_DISTANCE = 25

# reserved M7 tracks, counted from the first track of the die
export M7_RESERVED_EVERY = 3
export M7_RESERVED_FIRST = 0

# power grid
export M7_STRAP_PITCH = 10.752

# placement
export PLACE_DENSITY = 0.60
export PLACE_TIMING_DRIVEN = 1
# spare clusters, placed after global placement
export SPARE_CLUSTER = INVx2:2 NAND2x1:2 NOR2x1:2 AOI22x1:1 OAI21x1:1 XOR2x1:1 AND2x2:1 BUFx4:1 SDFHx1:2
export SPARE_TIE = TIELOx1
export SPARE_SHARE_PLANNED = 0.01
# coverage that the final block must keep
export SPARE_SHARE = 0.008
export SPARE_MAX_DISTANCE = 25.0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# every run on at most this many threads
export FLOW_THREADS = 8
