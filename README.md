# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run flow-14-02 (release 1.4): cell density per 2 um bin, with the 17 banks named (`scripts/small_picture.py`, which `make layout-picture` runs).

**Release 1.4 is built by `make signoff` from commit `78a1572` on, and like releases 1.2 and 1.3 it is not signed off.** Sign-off gives SIGNOFF OPEN with one open item, `mutants` (25 of 30 caught, 26 needed, the same five survivors), whose pending reason starts with `tool:`; every other check passes, and the release bars (`signoff run --release`) give SIGNOFF FAIL on that item alone with 28 checks passing. All eleven of the project's own checks pass, each with its bad case refused. Release 1.4 mends `STATUS` after an abandoned estimate, makes the collection alone choose the lane of each estimate, so that a lane DSP that sends only the lane named keeps its windows whatever software writes to `LANE_ENABLE`, and times `scan_en` at speed on the final block in a sign-off mode of its own (`capture`). The RTL change adds registers, so the block is laid out again from synthesis in its frozen die, with release 1.1's pins. The figures below come from run flow-14-02, `make gds layout-picture views` from an empty build at commit `78a1572`, and run signoff-14-03, `make signoff` at commit `0dae46f` on that build, whose layout inputs are the same (runs/flow-14-02.rst; the earlier runs flow-14-01 and signoff-14-01 in runs/release-14.rst). The release notes are in `doc/release.rst`.

**Release 1.3 fixes design review item V22 in the metal layers of release 1.2's base, and like release 1.2 it is not signed off; `make signoff` at commit `8a7f64d` builds it.** Sign-off gives SIGNOFF OPEN with one open item, `mutants` (25 of 30 caught, 26 needed), whose pending reason starts with `tool:`; every other check passes, and all twelve of the project's own checks pass, each with its bad case refused. Once `CONTROL.ENABLE` is 0 no handoff starts and no report is held, and five bench cases that fail on release 1.2's RTL pass on release 1.3's. `make signoff` rebuilds release 1.2's final block from commit `06149a3` (run base-12-02, checked against `flow/base_hashes.txt`), patches it from 18 spare cells, a spare flop that clones the enable beside the handoff controller among them, with no cell added, removed, resized or moved, and signs the changed block off. The figures below come from runs metal-13-05, metal-13-06 (the same stage again, byte-equal) and signoff-13-03 at commit `5feded5` (runs/metal-13.rst); the release notes are in `doc/release.rst`.

**Release 1.2, the tapeout base, is built from commit `06149a3`.** Sign-off gives SIGNOFF OPEN with one open item, `mutants` (25 of 30 caught, 26 needed), whose pending reason starts with `tool:`. Every other check passes, the bench lock included. The release bars (`signoff run --release`) admit nothing open and give SIGNOFF FAIL on that item alone, with 28 checks passing. All eleven of the project's own checks pass, each with its bad case refused. The figures below come from runs closing-25 and closing-26, two `make signoff` runs from empty build folders of that commit, which gave the same final DEF, netlist and views byte for byte, the same GDS but for its dates, and the same sign-off figures (runs/closing-25.rst). The release notes are in `doc/release.rst`. Release 1.1 (commit `a4893b5`) is the release before it.

Release 1.2 has the RTL, pins and frozen die of release 1.1 and no change of function. Its base layers carry what a block taken to tapeout 64 times needs:

* Every signal port is buffered at placement (433 `port_buffer_N`), so that repair, the clock tree and both routers see the buffers. The ECO buffered no port (specification, section Port buffers).
* 63 clusters of spare cells (819 spares and 63 ties) are placed after global placement and kept through every stage, so that a later fix can change the metal layers alone. Every logic cell is within 25 um of a cluster (`make check-spares`). A metal-only trial that splices a spare inverter pair into a handoff controller net passes sign-off's `frozen` and `equiv` checks on the release's final block (runs/metal-trial-02.rst).
* A stage on the detailed route moves cells with slack to RVT ahead of the ECO (`make vt-swap`). The standard cells' leakage at SS (0.63 V, 100 C) fell from 0.648 to 0.296 mW, 54% (`make leakage`). The block's total fell from 2.840 to 2.487 mW, 12%, because the macros' 2.19 mW are more than half of it and no cell change reaches them.
* The integration guide states that the block carries no decap cells and that its dynamic drop is not analysed.

## Targets and measured results

Timing is sign-off's, on its own extraction, in its three modes (`func`, `shift` and `capture`) at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, so they are estimates, and so are the macro power, the macro leakage and the IR drop.

| target | limit | measured in signoff-14-03 (release 1.4) |
|---|---|---|
| core clock, setup | no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +15.9 ps in `func` and `capture` (release 1.3: +9.4), +151.8 ps in `shift` (TT +188.4, FF +247.5 in `func`) |
| hold | no negative slack at any corner | +10.0 ps at FF in every mode (SS +17.6, TT +12.6) |
| port budgets | snapshot 400 ps, tap 450 ps, ring 2.0 ns | met in the slack check; port register skew 34.7 ps at SS (at most 50) |
| at-speed `scan_en` | 200 ps after a `core_clk` edge (integration guide, Scan) | met in the `capture` mode: +131.4 ps at SS at the worst flip-flop (`u_ring.request_data[25]`), +233.8 ps at the worst `core_clk` flip-flop |
| clock pin slew at TT | at most 60 ps | 52.6 ps |
| macro clock ahead of P and R at FF (R12) | at least 45 ps | 50.7 ps at the closest bank after the tree (flow report of flow-14-02) |
| bank read latency | five cycles from A to O, equal for every work bank, positive slack | 5 at every work and twiddle bank; worst bank path +197.2 ps at SS and +10.5 ps of hold at FF, macro input hold +24.4 ps at FF (`make bank-paths`) |
| window rate at W = 4 | at most 2,700 cycles a window | 2,468, also with the slowest status delay the interface guide allows |
| placed cells | about 50,000 | 87,488 in sign-off, of which 86,606 logic cells and 882 spares and ties (82,948 at synthesis), against the corrected plan of about 84,000; the requirements' estimate is not met, because three complex multipliers and the full-size crossbars, candidate list and scan need that many cells (specification, section Sizes and margins) |
| SLVT share | at most 28% of cells | 1.5% (`make check-layout`, spares apart) |
| leakage | SLVT limited for 64 instances | 2.234 mW at TT in sign-off (workload); 2.491 mW at SS, 0.300 mW of it in the standard cells (`make leakage` on flow-14-02's block) |
| outline | 3:2, long edge west, 50% at the floorplan | die 166.536 x 249.750 um (ratio 1.4997), frozen at RTL freeze; 49.66% at the floorplan, 55.5% final |
| spare cells | about 1% of the logic cells, every cell near a cluster (specification) | 819 free spares (0.95%), none in use, largest distance 20.27 um, at most 25 (`make check-spares`) |
| reserved M7 tracks | every third track free | 868 of 868 reserved tracks free in the routed DEF and the LEF abstract |
| static IR drop | 3% per rail | 0.64% (4.5 mV) on VDD, fed over the 16 M7 straps of each rail |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged violations (28,645 markers in rules that stock blocks break too), LVS clean with the spares, 0 router violations |
| scan | 16 chains flush | 16 of 16 on the final netlist (`make scan-flush`), the free spare flops outside the chains |
| reset | no control output unknown after reset (R1) | none on the final netlist |
| Liberty models | agree with the flat block | within 0.01 ps at every port in setup (latest model) and hold (earliest model) at SS, TT and FF (0.00 ps on 984 arcs at each corner) |
| power | reported | 71.7 mW at TT in the bench workload, of which 58.7 mW is the macros' assumed power (estimate) |

Release 1.1's figures and the changes between the releases are in the release notes.

## What is closed and what is open

Release 1.4 (runs capture-12, flow-14-01, signoff-14-01, survivors-04, flow-14-02, signoff-14-02 and signoff-14-03, runs/release-14.rst and runs/flow-14-02.rst; figures from commits `78a1572` and `0dae46f`):

* Closed: `STATUS` shows an abandoned lane as running until the next first window, for every kind of abandonment; the collection alone chooses lanes; the rules in the interface guide and the specification, reviewed again against the requirements (L1 to L12, settled in the documents); the reference model (89 tests); seven new bench cases, six of them failing on release 1.3's RTL (16 of 16 bench items pass); `scan_en` timed at speed in the `capture` mode in sign-off, bounded from its port without a clock so that its flip-flops are no port registers, with the swap keeping the scan enable tree; the ECO's port clock delay buffers drive at most eight registers; the layout from an empty build, whose LEF abstract has release 1.1's hash `657b677b10c6`; the unit proof of the capture gate survivor, decided again (run survivors-04); sign-off (SIGNOFF OPEN with the `mutants` row alone) and all eleven project checks.
* Open: `mutants` with its `tool:` row, as in releases 1.2 and 1.3. Design review L12: the `STATUS` count rises 6 to 56 core cycles before the `PEAK` registers change, so with `GUARD` at 6 or 7 a read of `PEAK_INFO` sent as soon as a `STATUS` read returns can give the previous report; the interface guide states it with a 20 ns wait, the RTL is not changed, and no stale read was seen in a run. No bench case covers review items L2, L3, L6, L7, L11 and L12. The capture mode has no hold check on `scan_en` (+80.3 ps as a clocked input on flow-14-01's block), and the hand-off views carry no `capture` constraints.
* Not run for release 1.4: a second build from empty for byte-equal final outputs (the stages up to the RVT swap repeated flow-14-01's byte for byte). The Liberty port arcs moved by more than 5 ps on 1,513 of 1,761 arcs at SS against release 1.3's models, and the causes of the single port groups were not traced (runs/flow-14-02.rst).
* Release 1.3's base and metal-only stages (`flow/base.mk`, `flow/metal_eco.mk`, `flow/metal_eco.tcl`, `scripts/eco_patch.py`, `scripts/base_hashes.py`, `scripts/gds_layers.py`) stay in the tree, outside the build and CI, and run at commit `8a7f64d`.

Release 1.3 (runs base-12 to metal-13-06, cm-13, mutants-13b and signoff-13-01 to signoff-13-03, runs/metal-13.rst; figures from commit `5feded5`):

* Closed: the rule for a clear of `CONTROL.ENABLE` in the interface guide and the specification, the review of the changed sections (E1 to E9), the RTL change, the reference model, the tap handoff model with clear and set events (its bound fails under release 1.2's rule), five bench cases that fail on release 1.2's RTL and pass on release 1.3's, coverage (3 of 3), the base rebuilt from `06149a3` with its hashes, the metal-only stage from spare cells with a spare flop clone of the enable (setup at SS +9.4 ps, from -146.0 ps with the enable repeated), repeated byte for byte, sign-off of the changed block (SIGNOFF OPEN with the `mutants` row alone; `frozen`, `equiv`, `rtl` and `gatesim` with the V22 cases pass), the check of the spare flop clock rule (design review Y2) in `make check-spares`, the scan flush with the clone in chain 1, and the GDS compared with the base's layer by layer (`make metal-layers`). The LEF abstract and the pin table are release 1.2's.
* Open: `mutants` with its `tool:` row, as in release 1.2, tried again in run mutants-13b with the same result. The Liberty setup arc of `core_rst_n` at SS moved by +24.2 ps against release 1.2's model, and its cause was not traced. Release 1.2's 15 ps setup margin is not kept on the clone's D path (+9.4 ps against sign-off's limit of 0).
* Not run for release 1.3: `make signoff` as one command from an empty build (its steps were run one by one from an empty `build`), `signoff run --release`, and the port paths against release 1.2.

Closed in release 1.2 (closing-25 and closing-26), on main:

* The specification with the port buffer, spare cell, threshold voltage and decoupling plans, the interface guide, the design review table (R1 to R13, W1 to W7, S1 to S4, V1 to V29, X1 to X7, Y1 to Y5, T1 to T6 and Z1 to Z3), the integration guide with the pin table generated from the abstract and the spare cells, the bank path table, the tap handoff model and the release notes in `doc/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench, locked for this release (sign-off's `lock` check). 30 cases in 12 bench runs passed on release 1.2's RTL (sign-off's bench check, 16 of 16 items), and 35 in 12 runs pass on release 1.3's, and sign-off's gate-level simulation passes on the final netlist.
* The physical flow from synthesis to GDS in the frozen die, with the port buffers at placement, the spare clusters, the RVT swap and an ECO stage on the routed database (`make gds`), repeating from an empty build at the pinned thread counts (runs/closing-25.rst).
* Sign-off on the routed block: every check but `mutants` passes. The figures are recorded in `runs/signoff.csv`.
* The project's own checks, all eleven passing and each seen to refuse a bad case: gate enables, scan flush, four-state reset simulation, the floorplan and scan targets, cell count and SLVT share, reserved M7 tracks in the DEF and the LEF, the bank path table, the Liberty models against the flat block, the pin table (unchanged), the unit proofs of the mutant survivors, and the spare coverage.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, latest and earliest Liberty models of SS, TT and FF, netlist, SPEF and SDC. The LEF abstract's hash is release 1.1's (`657b677b10c6`), so the pin table is unchanged. The Liberty port arcs are compared with release 1.1's by port group, with each group's cause (runs/closing-25.rst).
* The tap handoff models (`make model`).

Open:

* `mutants`, listed in `signoff/pending` with a `tool:` reason: 25 of 30 caught in closing-25 and closing-26, against 26 needed, the same five survivors as releases 1.0 and 1.1. Survivors 5, 7 and 24 hold a clock gate open and 9 and 10 reload bank B2's read registers every cycle. `scripts/prove_survivors.sh` proves each of them equivalent at its unit (the engine gate in two parts, runs/survivors-03.rst), and its three bad mutations fail. Two steps of the engine gate argument are argued and not checked by a tool, as that record says.
* Leakage: half of release 1.1's total at SS is out of reach, since the macros' estimated 2.19 mW are more than half of it. The standard cells reached 54% below release 1.1's. What stays fast is the clock network and the port buffers, kept by plan, and the cells on paths within the swap's limits (runs/closing-25.rst).
* The RVT swap leaves port buffers by their names, so 25 output drivers that placement counted as port buffers but that are not named `port_buffer_N` (the 16 `scan_out_buffer_N` and 9 repair buffers) moved to RVT, against the specification's rule. Their budgets are met.
* The Liberty port arcs moved by more than 5 ps on 1,417 of 1,761 arcs at SS against release 1.1, mostly from the RVT swap. A top that budgeted release 1.1's models must time the block again. Some arcs' causes were not traced (runs/closing-25.rst).
* V18 of the design review: with one held report, handoffs longer than two estimates hand off fewer reports than release 1.0 did (0.20 against 0.33 of the reports at 2.05 estimates). `WINDOWS` of 10 or more keeps every handoff within one estimate at the status limit.
* V21 and V25 of the design review: edges inside the block that no port shows, and a `LANE_ENABLE` pulse between two reports, are stated as limits and not tested.
* The placed cell count is above the requirements' estimate, as the table says.

## RTL freeze

The RTL was frozen at commit `2cd9ccb`, and the outline with it: a die of 166.536 x 249.750 um (`die_area_um2` 41,592.366) around a core of 164.376 x 247.590 um. The RTL has changed since for the review cases S1 and S2 (commits `2d13a42` and `f6a19fc`), for the closure work of release 1.0 (commits `3a07466`, `40b14e6` and `4df08ea`: no input port on a clock gate enable, accumulation that never waits for a handoff, owed handoffs, and a declaration order), and for review item X7 in release 1.1 (commit `ef9c455`: owed lanes in turn, the held report and the give-up after two abandoned estimates, with no port changed). The outline did not change: `DIE_FROZEN` in `flow/settings.mk` holds the die. The changed netlist starts at 49.67% utilization in it once the floorplan has removed the synthesized buffers that drive no port (50.89% with them).

## Using the repository

You need the installed tools of the `chip` machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command. `make model` also needs rumur (Debian package `rumur`).

| command | does |
|---|---|
| `make ci` | the test command: model unit tests, the bench and its coverage through `signoff run --only lock,design,bench,coverage`, the mutant check, synthesis to global placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make signoff` | the block from its sources to GDS, the views, `signoff run` in the `func`, `shift` and `capture` modes at SS, TT and FF, then the project's own checks (hours) |
| `make` | synthesis, floorplan and placement into `build/flow` |
| `make cts global-route detail-route eco final gds` | the stages after placement, each kept while its inputs' content is unchanged |
| `make views` | the hand-off views in `build/views` |
| `make liberty-check`, `make survivor-proofs` | the Liberty models against the flat block, and the unit proofs of the mutant survivors, each with a `-bad` target |
| `make reset-sim`, `make check-layout`, `make check-m7`, `make bank-paths` | the project's own checks of the routed block, each with a `-bad` target |
| `make bench`, `make mutants` | the bench and the mutant check through sign-off |
| `make model`, `make cases` | the Murphi model check, and the bench's expected results from the reference model |
| `make picture`, `make layout-picture` | the placed and the routed block's pictures |
| `make check-spares`, `make vt-swap`, `make leakage` | the spare coverage of the routed block (with a `-bad` target), the RVT swap stage, and the leakage at SS and TT by flavour |
| `python3 scripts/gds_compare.py A.gds B.gds`, `python3 scripts/port_paths.py OLD NEW --corner ss` | two GDS streams compared without their dates, and the ports' worst paths of two views folders split into clock arrival and data path |

`build/` holds every generated file. Nothing in it is committed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rfe` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | the bench's inputs and expected results, and the bad cases of the project's checks |
| `formal/` | the Murphi model of the tap link |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS settings and the project's own Tcl stages to GDS, the ECO and the views |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface guide, design review, bank path table, tap handoff model, integration notes |
