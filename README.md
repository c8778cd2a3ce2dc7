# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run closing-08.

**Release 1.0 is built from commit `4ff05e6`, and the block is not signed off.** Sign-off gives SIGNOFF OPEN with one open item, `mutants` (25 of 30 caught, 26 needed), whose pending reason starts with `tool:`: each of the five survivors is proved to change no output of its unit by the project's own proofs, which the command's own analysis does not decide on a design of this size. Every other check passes. The release bars (`signoff run --release`) give SIGNOFF FAIL on that item alone. The release notes are in `doc/release.rst`.

## Status at commit 4ff05e6

The figures below come from run closing-08 (runs/closing-08.rst): `make signoff` on a clean clone of `4ff05e6`, with `build/` linked to an empty folder, rebuilt every stage from the committed files, from synthesis through routing, the ECO, the GDS and the views, and then ran sign-off and every project check. `signoff run signoff/rfe.toml --release` ran last on the same build. Later commits change only documents and run records.

Two runs of the same flow inputs do not repeat exactly. closing-06 and closing-08 have equal databases through placement. The clock tree stage then names a few of the delay buffers it adds in another order, because it takes registers in the order of their database handles, which are memory addresses. Every later stage meets the nets in another order, so the routed blocks differ by a few cells and their worst slacks by up to 11 ps (hold at FF +8.6 ps in closing-06, +4.2 ps in closing-08; runs/closing-08.rst, section The two runs differ).

## Targets and measured results

Timing is sign-off's, on its own extraction, in both modes at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, so they are estimates, and so are the macro power and the IR drop.

| target | limit | measured in closing-08 |
|---|---|---|
| core clock, setup | no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +29.8 ps in `func`, +184.8 ps in `shift` (TT +192.4, FF +279.2 in `func`) |
| hold | no negative slack at any corner | +4.2 ps at FF in `func`, +4.3 ps in `shift` (SS +20.9, TT +14.7) |
| port budgets | snapshot 400 ps, tap 450 ps, ring 2.0 ns | met in the slack check; port register skew 42.8 ps at SS (at most 50) |
| clock pin slew at TT | at most 60 ps | 50.5 ps |
| macro clock ahead of P and R at FF (R12) | at least 45 ps | 52.9 ps at the closest bank after the tree |
| bank read latency | five cycles from A to O, equal for every work bank, positive slack | 5 at every work and twiddle bank; farthest bank B0 at +354.3 ps at SS, macro input hold +27.6 ps at FF (`make bank-paths`) |
| window rate at W = 4 | at most 2,700 cycles a window | 2,468, also with the slowest status delay the interface guide allows |
| placed cells | about 50,000 | 85,689 (81,583 at synthesis) against the corrected plan of about 84,000; the requirements' estimate is not met, because three complex multipliers and the full-size crossbars, candidate list and scan need that many cells (specification, section Sizes and margins) |
| SLVT share | at most 28% of cells | 2.6% (`make check-layout`) |
| outline | 3:2, long edge west, 50% at the floorplan | die 166.536 x 249.750 um (ratio 1.4997), frozen |
| reserved M7 tracks | every third track free | 868 of 868 reserved tracks free in the routed DEF and the LEF abstract |
| static IR drop | 3% per rail | 0.66% (4.6 mV) on VDD, 0.64% (4.5 mV) on VSS, fed over the 16 M7 straps of each rail |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged violations (85 of 425 windows; 29,048 markers in 16 rules that stock blocks break too), LVS clean, 0 router violations |
| scan | 16 chains flush | 16 of 16 on the final netlist (`make scan-flush`) |
| reset | no control output unknown after reset (R1) | none on the final netlist |
| Liberty models | agree with the flat block | within 0.01 ps at every port in setup (latest model) and hold (earliest model) at SS, TT and FF |
| power | reported | 72.0 mW at TT in the bench workload, of which 58.7 mW is the macros' assumed power (estimate) |

## What is closed and what is open

Closed:

* The specification with the corrected planned size, the interface guide, the design review table (R1 to R13, W1 to W7, S1 to S4, V1 to V11 and X1 to X7), the integration guide with the pin table generated from the abstract, the bank path table, the tap handoff model and the release notes in `doc/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench: 26 cases in 12 bench runs pass on the RTL and on the synthesized and final netlists, among them a case for each of the review items V1, V2, V4, V5, V10, V11 and X1, and the window rate at the slowest allowed status delay (V9), with 99.3% of lines and 98.5% of branches covered.
* No input port reaches a clock gate enable (`make check-gate-enables`, with its bad case).
* The physical flow from synthesis to GDS in the frozen die, with an ECO stage on the routed database that buffers the ports, keeps hold buffers off the wires from the edge to the port buffers, moves registers far from their clock leaf to a nearer one, sizes for setup and adds hold buffers in both modes (`make gds`).
* Sign-off on the routed block of closing-08: every check but `mutants` passes, among them slack in both modes at three corners, clocks, electrical, sdc, crossings, equivalence, DRC, LVS, routing, IR drop, power, bench and gatesim. The figures are recorded in `runs/signoff.csv`.
* The project's own checks in closing-08, each seen to refuse a bad case: gate enables, scan flush, four-state reset simulation, floorplan, cell count and SLVT share, reserved M7 tracks in the DEF and the LEF, the bank path table, the Liberty models against the flat block, the pin table, and the unit proofs of the five mutant survivors.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, latest and earliest Liberty models of SS, TT and FF timed on the flat block, netlist, SPEF and SDC, checked by `views_check` and `make liberty-check`.

Open:

* `mutants`, listed in `signoff/pending` with a `tool:` reason: 25 of 30 caught in the draw over all modules, against 26 needed. Survivors 5, 7 and 24 hold a clock gate open and 9 and 10 reload bank B2's read registers every cycle. `scripts/prove_survivors.sh` proves each of them equivalent at its unit (the engine gate in two parts, runs/survivors-03.rst), and its three bad mutations fail. Two steps of the engine gate argument are argued and not checked by a tool, as that record says.
* X7 of the design review (variable handoff lengths can starve a lane) has no fix in this release.
* The placed cell count is above the requirements' estimate, as the table says.
* The flow does not repeat exactly from the clock tree stage on, as said above: the routed blocks of two runs of the same inputs differ by a few cells and by a few picoseconds of slack. Release 1.0 holds no fix for it. A probe (runs/repeat-cts-01.rst) took the registers in name order: two runs of the clock tree stage then differed only in the orientation of two cells, which the tool's own placement commands set.

## RTL freeze

The RTL was frozen at commit `2cd9ccb`, and the outline with it: a die of 166.536 x 249.750 um (`die_area_um2` 41,592.366) around a core of 164.376 x 247.590 um. The RTL has changed since for the review cases S1 and S2 (commits `2d13a42` and `f6a19fc`) and for the closure work (commits `3a07466`, `40b14e6` and `4df08ea`: no input port on a clock gate enable, accumulation that never waits for a handoff, owed handoffs, and a declaration order). The outline did not change: `DIE_FROZEN` in `flow/settings.mk` holds the die, and the changed netlist starts at 50.46% utilization in it.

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
