# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run eco-cm3-02.

## Status at commit 4df08ea

The closing run closing-01 (runs/closing-01.rst) built the RTL of `0b092b5` from an empty build on a clean checkout. It gave SIGNOFF FAIL: one functional setup path at SS misses by 22 ps (`snap_valid` to `u_capture.drop_length[9]`, behind a shift-mode hold buffer that the ECO added), the new figures were not recorded, and `mutants` stays open at 25 of 30. Hold is +9.0 ps at FF in both modes, and DRC, LVS, routing, IR drop, the bench and `check-layout` against the corrected plan of about 84,000 placed cells pass. The ECO fix (commit `d2f6488`) had not finished its run when this was written. The block is not signed off. The table below still gives the figures of signoff-04 (commit `7613d56`).

## Targets and measured results

Figures come from the sign-off run signoff-04 on the ECO database of run eco-cm3-02, built from commit `7613d56`, and from the project's own checks on the same database. On a clean checkout of that commit, with `build/` linked to the build cache so that every flow stage was kept, `make gds layout-picture` ran first and then `make signoff-only SIGNOFF_FLAGS=--record`, `make views` and `scripts/project_checks.sh` side by side. The verdict was SIGNOFF OPEN (27 checks pass, `mutants` open), and the project checks gave 5 passed, 1 open. Later commits change only documents, run records and the pending list. Timing is sign-off's, on its own extraction, in both modes at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, so they are estimates, and so are the macro power and the IR drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +26.1 ps in `func`, +628.5 ps in `shift` (TT +163.2, FF +238.9 in `func`) | signoff-04 |
| hold | no negative slack at any corner | +2.8 ps at FF in both modes (+11.3 at SS) | signoff-04 |
| port budgets | snapshot 400 ps, tap 450 ps, ring 2.0 ns | met in the slack check; port register skew 44.7 ps (core) and 11.3 ps (ring) at SS | signoff-04 |
| clock pin slew at TT | at most 60 ps | 53.3 ps | signoff-04 |
| macro clock ahead of P and R at FF (R12) | at least 45 ps | 52.2 ps at the closest bank after the tree; macro input hold +26.4 ps at FF routed | cts-cm3-04, bank-eco-cm3-02 |
| bank read latency | five cycles from A to O, equal for every work bank, positive slack | 5 at every work and twiddle bank; farthest bank B0 at +338.7 ps | bank-eco-cm3-02 |
| window rate at W = 4 | at most 2,700 cycles a window | 2,468 | signoff-04 bench |
| placed cells | about 50,000 | 85,025 (81,865 at synthesis), listed | signoff-04, size-cm2 |
| SLVT share | at most 28% of cells | 2.7% | `make check-layout` |
| outline | 3:2, long edge west, 50% at the floorplan | die 166.536 x 249.750 um (ratio 1.4997), frozen; 50.46% at the floorplan of the changed RTL | place-cm3-04 |
| reserved M7 tracks | every third track free | 868 of 2,602 tracks free in the routed DEF and the LEF abstract | `make check-m7` |
| static IR drop | 3% per rail | 0.64% (4.5 mV) on VDD and VSS, fed over the 16 M7 straps of each rail | signoff-04 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged violations (85 of 425 windows; 28,448 markers in 15 rules that stock blocks break too), LVS clean, 0 router violations | signoff-04 |
| scan | 16 chains flush | 16 of 16 on the final netlist | `make scan-flush` |
| reset | no control output unknown after reset (R1) | none on the final netlist | `make reset-sim` |

## What is closed and what is open

Closed:

* The specification, the interface guide, the design review table (R1 to R13, W1 to W7, S1 to S4 and V1 to V11), the integration notes with the hand-off views, the bank path table and the tap handoff model in `doc/`.
* Lane enable and time limits: `LANE_ENABLE` takes lanes out of the order, an estimate that waits longer than `WINDOW_LIMIT` for a window is abandoned, a handoff that waits longer than `STATUS_LIMIT` for a status is abandoned, and both are counted, so that one silent lane no longer stops the other seven (S2).
* The seed weight follows the correlation sum through the report's exponent and the `SEED` gain and shift, so a weak reflection beside a strong one is seeded to its own size (S1).
* The Murphi model of the tap link (`make model`), the bit-exact reference model with 53 unit tests, and the expected results it writes into `tests/cases/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench: 16 cases in 12 bench runs pass on the RTL and on the synthesized and final netlists (sign-off's `bench` and `gatesim`), among them `scale`, `guard_chain`, `lane_stall`, `status_stall` and `reset_read` for the cases S1 to S4, with 99.3% of lines and 98.2% of branches covered, and coverage in CI.
* The physical flow from synthesis to GDS in the frozen die: floorplan, 16 scan chains stitched by placement, a clock tree with the macros' early clock, global route with repair, detailed route to zero violations, an ECO stage on the routed database with port buffers, clock buffer sizing, setup sizing and hold buffers in the functional mode, fill and GDS (`make gds`).
* Sign-off on the routed block: 27 checks pass in signoff-04, among them structure, equivalence, RTL against layout, slack in both modes at three corners, clocks, electrical, sdc, crossings, DRC, LVS, routing, IR drop, power and gatesim. The figures are recorded in `runs/signoff.csv`.
* The project's own checks, each seen to refuse a bad case: scan flush, four-state reset simulation, cell count and SLVT share, outline, reserved M7 tracks in the DEF and the LEF, IR feed points and the bank path table.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, Liberty models of SS, TT and FF each from a session of its own, netlist, SPEF and SDC.

Open, each listed in `signoff/pending`:

* `mutants`: 25 of 30 caught in the draw over all modules, against 26 needed (17 of 20 in control logic pass). The five survivors hold a clock gate open or reload bank B2's read registers every cycle, which changes no port, and the tool's proof of that did not finish, also with four times the time (run mutants-02). A test that sees a clock gate from the ports does not exist, so no better test has been found yet.
* `check-layout`: 85,025 placed cells against about 50,000. Three multipliers are kept, because two miss the window limit (run size-cm2).
* The design review items V1, V2, V4, V5, V10 and V11 are stated in the interface guide, but no bench run forces those cases yet, and the rate condition of V9 (a handoff must end within one estimate) is not measured with a slow lane DSP.

The block is not signed off.

## RTL freeze

The RTL was frozen at commit `2cd9ccb`, and the outline with it: a die of 166.536 x 249.750 um (`die_area_um2` 41,592.366) around a core of 164.376 x 247.590 um. The RTL has changed once since, for the review cases S1 and S2 (commits `2d13a42` and `f6a19fc`). The outline did not change: `DIE_FROZEN` in `flow/settings.mk` holds the die, and the changed netlist starts at 50.46% utilization in it.

## Using the repository

You need the installed tools of the `chip` machine: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command. `make model` also needs rumur (Debian package `rumur`).

| command | does |
|---|---|
| `make ci` | the test command: model unit tests, the bench and its coverage through `signoff run --only lock,design,bench,coverage`, the mutant check, synthesis to global placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make signoff` | the block from its sources to GDS and the views, `signoff run` in both modes at SS, TT and FF, then the project's own checks (hours) |
| `make` | synthesis, floorplan and placement into `build/flow` |
| `make cts global-route detail-route eco final gds` | the stages after placement, each kept while its inputs' content is unchanged |
| `make views` | the hand-off views in `build/views` |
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
