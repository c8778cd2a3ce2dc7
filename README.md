# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run closing-20 (release 1.1, commit `a4893b5`): cell density per 2 um bin, with the 17 banks named (`scripts/small_picture.py`, which `make layout-picture` runs).

**Release 1.2, the tapeout base, is in work on main and not released.** Its flow buffers every port at placement, adds 63 spare cell clusters (819 spares, `make check-spares`) after global placement, and moves cells with slack to RVT on the detailed route ahead of the ECO (`make vt-swap`, `make leakage`). Run closing-24 (commit `7741727`, runs/closing-24.rst) gives SIGNOFF OPEN with only the `mutants` `tool:` row open and all eleven project checks passing, setup +22.3 ps at SS and hold +10.04 ps at FF, and the cells' leakage at SS 27% below release 1.1's (0.472 against 0.648 mW; 2.663 against 2.840 mW with the macros). The metal-only trial (runs/metal-trial-01.rst) passes sign-off's `frozen` and `equiv` checks. Still open for release 1.2: halving the cells' leakage (a 5 ps hold floor for swapped flops reached 0.296 mW on the detailed route but has not been run through sign-off), and the release runs from two clean clones of one commit. The table below is still release 1.1's.

**Release 1.1 is built from commit `a4893b5`, and the block is not signed off.** Sign-off gives SIGNOFF OPEN with one open item, `mutants` (25 of 30 caught, 26 needed), whose pending reason starts with `tool:`. Every other check passes. The release bars (`signoff run --release`) admit nothing open and give SIGNOFF FAIL on that item alone, with 27 checks passing. All ten of the project's own checks pass, each with its bad case refused. The release notes are in `doc/release.rst`. Release 1.0 (commit `4ff05e6`) is the release before it. Release 1.1 was first declared from commit `71fd5e2` (runs closing-15 and closing-16) with the floorplan check open on its utilization; commits `cc40a5f` to `a4893b5` close that item and the two sign-off failures that its fix exposed.

Release 1.1 holds one functional change, a flow that repeats, and the fixes that its sign-off needed:

* Review item X7 is fixed. Owed lanes are served in turn from the lane after the last one taken, the skipped report of the lane in turn is held and handed off as soon as the running handoff ends, and a lane gives up its claim after two abandoned estimates in a row (specification, section Estimate sequence). The bench runs `x7_long_handoffs` and `x7_alternate_timeouts` fail on release 1.0's RTL and pass on 1.1's. Two fresh reviews of the change added V12 to V29 to `doc/design_review.rst`.
* The flow repeats. The clock tree stage takes registers in name order, and `optimize_mirroring`, whose flips follow heap addresses, is no longer run. Two runs from empty build folders give byte-equal databases through detailed routing, a byte-equal final DEF and netlist, and a GDS equal but for its date records (runs/closing-17.rst, runs/closing-19.rst).
* The floorplan removes the synthesized buffers that drive no port (6,818 of ABC's fanout trees, built before any cell has a place) before the outline is judged, and placement's repair builds the trees from the placed loads, as it did before for about as many (commit `cc40a5f`). The netlist starts at 49.67% utilization in the die frozen at RTL freeze, where it started at 50.89% after the X7 change.
* Every scan chain starts and ends on a register that a functional port reaches already (commit `8cce197`), so the scan ports add no register on the FFT engine's late branches to the port registers.
* The ECO runs in two passes on fresh extractions and buffers endpoints still short of the hold margin at their pins (runs/margins-01.rst), swaps to SLVT the logic cells of every functional path still within its 15 ps setup margin after sizing (commit `71fd5e2`), splits a slow net of more than 32 loads, and puts a clock buffer ahead of the port registers of a leaf that the tree clocks more than 35 ps ahead of the clock's mean arrival (commits `9346742` and `a4893b5`, runs/closing-17.rst).
* Every output port has its own driver, and no net inside the block reads a port net.

Runs closing-17 and closing-18 (runs/closing-17.rst) built commit `cc40a5f` side by side from two empty build folders, and failed sign-off on slew at one net and on port register skew. Runs closing-19 and closing-20 (runs/closing-19.rst) are the same two builds carried on at the release commit `a4893b5`, whose changes from `cc40a5f` are in the ECO stage's scripts alone: the stages up to detailed routing kept their databases from the empty-folder runs, since their inputs' content was unchanged, and the ECO, the final stage, the views, sign-off and the project checks ran again. The figures below are closing-20's; closing-19 gave the same final DEF, netlist and views byte for byte, the GDS equal but for its dates, and the same sign-off figures.

## Targets and measured results

Timing is sign-off's, on its own extraction, in both modes at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, so they are estimates, and so are the macro power and the IR drop.

| target | limit | measured in closing-20 (release 1.1) |
|---|---|---|
| core clock, setup | no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +23.2 ps in `func`, +229.0 ps in `shift` (TT +194.0, FF +283.3 in `func`) |
| hold | no negative slack at any corner | +10.0 ps at FF in `func` and +10.0 ps in `shift` (SS +16.6, TT +14.0) |
| port budgets | snapshot 400 ps, tap 450 ps, ring 2.0 ns | met in the slack check; port register skew 32.8 ps at SS (at most 50), 25.5 at TT, 22.9 at FF |
| clock pin slew at TT | at most 60 ps | 53.0 ps |
| macro clock ahead of P and R at FF (R12) | at least 45 ps | 50.2 ps at the closest bank after the tree |
| bank read latency | five cycles from A to O, equal for every work bank, positive slack | 5 at every work and twiddle bank; worst bank path +385.2 ps at SS and +12.2 ps of hold at FF, farthest bank T3 at +561.3 ps at SS, macro input hold +17.6 ps at FF (`make bank-paths`) |
| window rate at W = 4 | at most 2,700 cycles a window | 2,468, also with the slowest status delay the interface guide allows |
| placed cells | about 50,000 | 86,616 (83,020 at synthesis) against the corrected plan of about 84,000; the requirements' estimate is not met, because three complex multipliers and the full-size crossbars, candidate list and scan need that many cells (specification, section Sizes and margins) |
| SLVT share | at most 28% of cells | 2.9% (`make check-layout`) |
| outline | 3:2, long edge west, 50% at the floorplan | die 166.536 x 249.750 um (ratio 1.4997), frozen at RTL freeze; 49.67% at the floorplan (`make check-floorplan`) |
| reserved M7 tracks | every third track free | 868 of 868 reserved tracks free in the routed DEF and the LEF abstract |
| static IR drop | 3% per rail | 0.65% (4.6 mV) on VDD, 0.65% (4.5 mV) on VSS, fed over the 16 M7 straps of each rail |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged violations (85 of 425 windows; 28,739 markers in 14 rules that stock blocks break too), LVS clean, 0 router violations |
| scan | 16 chains flush | 16 of 16 on the final netlist (`make scan-flush`) |
| reset | no control output unknown after reset (R1) | none on the final netlist |
| Liberty models | agree with the flat block | within 0.01 ps at every port in setup (latest model) and hold (earliest model) at SS, TT and FF (0.00 ps on 984 arcs at each corner) |
| power | reported | 72.1 mW at TT in the bench workload, of which 58.7 mW is the macros' assumed power (estimate) |

Release 1.0's figures (run closing-08) and the changes between the releases are in the release notes.

## What is closed and what is open

Closed in release 1.1 (closing-20), on main:

* The specification with the corrected planned size, the interface guide, the design review table (R1 to R13, W1 to W7, S1 to S4, V1 to V29, X1 to X7 and Z1 to Z3), the integration guide with the pin table generated from the abstract, the bank path table, the tap handoff model and the release notes in `doc/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench. 30 cases in 12 bench runs pass on the RTL (sign-off's bench check, 16 of 16 items), among them a case for each of the review items V1, V2, V4, V5, V10, V11, X1 and X7 and the window rate at the slowest allowed status delay (V9), and sign-off's gate-level simulation passes on the final netlist.
* No input port reaches a clock gate enable (`make check-gate-enables`, with its bad case).
* The physical flow from synthesis to GDS in the frozen die, with an ECO stage on the routed database (`make gds`), repeating byte for byte from an empty build at the pinned thread counts (runs/closing-17.rst).
* Sign-off on the routed block of closing-20: every check but `mutants` passes. The figures are recorded in `runs/signoff.csv`.
* The project's own checks in closing-20, all ten passing and each seen to refuse a bad case: gate enables, scan flush (16 of 16 chains on the final netlist), four-state reset simulation, the floorplan and scan targets, cell count and SLVT share, reserved M7 tracks in the DEF and the LEF, the bank path table, the Liberty models against the flat block, the pin table (unchanged), and the unit proofs of the mutant survivors.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, latest and earliest Liberty models of SS, TT and FF, netlist, SPEF and SDC. The LEF abstract is byte-equal to release 1.0's, so the pin table is unchanged, and the Liberty port arcs are compared with those of release 1.0's commit rebuilt (run closing-21, runs/closing-21.rst).
* The tap handoff models (`make model`): the two-lane tap link model and the eight-lane report model of the owed-lane rule, each with its planted faults (`bash formal/run_models.sh --check-faults`).

Open:

* `mutants`, listed in `signoff/pending` with a `tool:` reason: 25 of 30 caught in closing-20, against 26 needed, the same five survivors as release 1.0; retried alone with signoff 1.6d on 24 December 2026 with the same result. Survivors 5, 7 and 24 hold a clock gate open and 9 and 10 reload bank B2's read registers every cycle. `scripts/prove_survivors.sh` proves each of them equivalent at its unit (the engine gate in two parts, runs/survivors-03.rst), and its three bad mutations fail. Two steps of the engine gate argument are argued and not checked by a tool, as that record says.
* Setup at SS is +23.2 ps in `func`, 6.6 ps less than release 1.0's +29.8 ps. The worst path is the ring unit's register file read from `u_ring.access_addr[0]` into `u_ring.u_registers.table_word[6]`: with the synthesized buffers removed, placement's repair drives the address decode through four buffers of fanout 21, 6, 58 and 50, and the capture register is clocked 61 ps ahead of the launch register (runs/closing-17.rst). It has the margin to spare that the target asks, and the ECO's setup sizing and SLVT swap act only within 15 ps of a miss, so it was left as it is.
* The Liberty port arcs moved by more than 5 ps on 1,517 of the 1,761 arcs at SS against release 1.0's commit rebuilt. runs/closing-21.rst splits each port group's change into the clock tree's insertion delay, which fell by 29 ps on `core_clk` and 41 ps on `ring_clk` at SS, and the data path, and names the causes that were traced; the cause of each single arc was not traced. Release 1.0's own builds differed by more than 5 ps on 296 arcs at SS (closing-06 against closing-08), and its rebuild here is not closing-08 byte for byte.
* The release build is not from an empty folder at `a4893b5` itself: its stages up to detailed routing come from the empty-folder runs at `cc40a5f`, whose inputs to those stages are the same files byte for byte, as the content stamps show.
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
| `make signoff` | the block from its sources to GDS and the views, `signoff run` in both modes at SS, TT and FF, then the project's own checks (hours) |
| `make` | synthesis, floorplan and placement into `build/flow` |
| `make cts global-route detail-route eco final gds` | the stages after placement, each kept while its inputs' content is unchanged |
| `make views` | the hand-off views in `build/views` |
| `make liberty-check`, `make survivor-proofs` | the Liberty models against the flat block, and the unit proofs of the mutant survivors, each with a `-bad` target |
| `make scan-flush SCAN_FLUSH_ODB=build/flow/results/6_final.odb` | the scan flush simulation on the routed netlist |
| `make reset-sim`, `make check-layout`, `make check-m7`, `make bank-paths` | the project's own checks of the routed block, each with a `-bad` target |
| `make bench`, `make mutants` | the bench and the mutant check through sign-off |
| `make model`, `make cases` | the Murphi model check, and the bench's expected results from the reference model |
| `make picture`, `make layout-picture` | the placed and the routed block's pictures |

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
