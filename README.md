# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run closing-04.

**The block is not signed off.** Its last sign-off verdict is SIGNOFF OPEN with `mutants` open at 25 of 30 caught, against 26 needed, and every other check passing. The project's own `liberty-check` and `survivor-proofs` are open too. Release 1.0 is not declared.

## Status at commit 6f48b07

The figures below come from run closing-04 (runs/closing-04.rst). Its stages up to detailed routing were built from commit `8485cff` on a clean checkout into an empty build folder (run closing-02). The ECO, the final stage, the GDS and the views were then built again from commit `19cb6d9` on that routed database, and sign-off ran on the result. That sign-off failed only because the pending list still held the row of a setup miss that the ECO had fixed. It ran again with the corrected list from commit `6f48b07`, which changes only the pending list, run records and documents, and gave the verdict above. The release bars (`signoff run signoff/rfe.toml --release`) on the same build gave SIGNOFF FAIL with 27 checks passing and `mutants` failing, since they admit nothing open. A single `make signoff` from an empty build on one commit has not yet given these figures. Later commits change only run records, the recorded figures, the wording of the pending list and documents.

## Targets and measured results

Timing is sign-off's, on its own extraction, in both modes at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, so they are estimates, and so are the macro power and the IR drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +16.9 ps in `func`, +151.5 ps in `shift` (TT +201.3, FF +271.3 in `func`) | closing-04 |
| hold | no negative slack at any corner | +7.9 ps at FF in `func`, +8.0 ps in `shift` (SS +20.6, TT +14.3) | closing-04 |
| port budgets | snapshot 400 ps, tap 450 ps, ring 2.0 ns | met in the slack check; port register skew 43.4 ps at SS | closing-04 |
| clock pin slew at TT | at most 60 ps | 53.6 ps | closing-04 |
| macro clock ahead of P and R at FF (R12) | at least 45 ps | 52.9 ps at the closest bank after the tree; macro input hold +27.7 ps at FF routed | closing-02 (tree), closing-04 (`make bank-paths`) |
| bank read latency | five cycles from A to O, equal for every work bank, positive slack | 5 at every work and twiddle bank; farthest bank B0 at +342.2 ps | closing-04 (`make bank-paths`) |
| window rate at W = 4 | at most 2,700 cycles a window | 2,468, also with the slowest status delay the interface guide allows | closing-04 bench |
| placed cells | about 50,000 | 85,702 (81,583 at synthesis) against the corrected plan of about 84,000; the requirements' estimate is not met, because three complex multipliers and the full-size crossbars, candidate list and scan need that many cells (specification, section Sizes and margins) | closing-04 |
| SLVT share | at most 28% of cells | 2.6% | closing-04 (`make check-layout`) |
| outline | 3:2, long edge west, 50% at the floorplan | die 166.536 x 249.750 um (ratio 1.4997), frozen | closing-04 |
| reserved M7 tracks | every third track free | 868 of 868 reserved tracks free in the routed DEF and the LEF abstract | closing-04 (`make check-m7`) |
| static IR drop | 3% per rail | 0.66% (4.6 mV) on the worse rail, fed over the 16 M7 straps of each rail | closing-04 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged violations (85 of 425 windows; 29,007 markers in 16 rules that stock blocks break too), LVS clean, 0 router violations | closing-04 |
| scan | 16 chains flush | 16 of 16 on the final netlist | closing-04 (`make scan-flush`) |
| reset | no control output unknown after reset (R1) | none on the final netlist | closing-04 (`make reset-sim`) |
| power | reported | 72.0 mW at TT in the bench workload, of which 58.7 mW is the macros' assumed power (estimate) | closing-04 |

## What is closed and what is open

Closed:

* The specification with the corrected planned size, the interface guide, the design review table (R1 to R13, W1 to W7, S1 to S4, V1 to V11 and X1 to X7), the integration guide with the pin table generated from the abstract, the bank path table and the tap handoff model in `doc/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench: 26 cases in 12 bench runs pass on the RTL and on the synthesized and final netlists, among them a case for each of the review items V1, V2, V4, V5, V10, V11 and X1, and the window rate at the slowest allowed status delay (V9), with 99.3% of lines and 98.5% of branches covered.
* No input port reaches a clock gate enable (`make check-gate-enables`, with its bad case).
* The physical flow from synthesis to GDS in the frozen die, with an ECO stage on the routed database that buffers the ports, keeps hold buffers off the wires from the edge to the port buffers, moves registers far from their clock leaf to a nearer one, sizes for setup and adds hold buffers in both modes (`make gds`).
* Sign-off on the routed block of closing-04: every check but `mutants` passes, among them slack in both modes at three corners, clocks, electrical, sdc, crossings, equivalence, DRC, LVS, routing, IR drop, power, bench and gatesim. The figures are recorded in `runs/signoff.csv`.
* The project's own checks in closing-04, each seen to refuse a bad case: gate enables, scan flush, four-state reset simulation, floorplan, cell count and SLVT share, reserved M7 tracks in the DEF and the LEF, and the bank path table.
* Unit proofs of four of the five mutant survivors (9, 10, 5 and 7) in `scripts/prove_survivors.sh`, with two bad mutations that fail.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, Liberty models of SS, TT and FF each from a session of its own and without the boundary driver and load, netlist, SPEF and SDC, checked by `views_check`.

Open, each listed in `signoff/pending`:

* `mutants`: 25 of 30 caught in the draw over all modules, against 26 needed. Survivors 5, 7 and 24 hold a clock gate open and 9 and 10 reload bank B2's read registers every cycle. The unit proofs show 9, 10, 5 and 7 change no output of their units. The proof for the engine's clock gate (24) is undecided at 600 s and at 1,500 s, so the row has no `tool:` reason.
* `survivor-proofs`: the engine gate proof above, undecided. Its closed-gate check first gave a counterexample of 3,970 cycles that only changed the bin fields of the multiplier tags, which shift every cycle and are read with their xspec bit. With those fields allowed to differ, the check was proved in a separate run of 2,387 s: while the engine's gate is closed, no other register would change and no macro is accessed. That is not yet a proof that the open gate changes no output, because the registers that may differ must also be shown to be reloaded before they are read.
* `liberty-check`: the Liberty models agree with the flat block at every input, but `write_timing_model` writes one delay table for each arc, the latest, so the models are up to 274 ps optimistic for hold at the outputs, and up to 32 ps early for setup at outputs that share a driver (run closing-03). Until this is fixed, time hold at the block's outputs with the netlist and SPEF, as the integration guide says.
* X7 of the design review (variable handoff lengths can starve a lane) has no fix in this release.
* A `make signoff` from an empty build on one commit with these figures is still to be run, and the release bars fail for as long as `mutants` is open.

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
