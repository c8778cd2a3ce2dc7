# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run closing-09 (the release 1.1 candidate, commit `c0504cf`): cell density per 2 um bin, with the 17 banks named (`scripts/small_picture.py`, which `make layout-picture` runs).

**Release 1.0 is built from commit `4ff05e6`, and the block is not signed off.** Sign-off gives SIGNOFF OPEN with one open item, `mutants` (25 of 30 caught, 26 needed), whose pending reason starts with `tool:`. Every other check passes. The release bars (`signoff run --release`) give SIGNOFF FAIL on that item alone. The release notes are in `doc/release.rst`.

**Release 1.1 is in progress on main and has not completed sign-off.** It holds one functional change and a flow that repeats:

* Review item X7 is fixed. Owed lanes are served in turn from the lane after the last one taken, the skipped report of the lane in turn is held and handed off as soon as the running handoff ends, and a lane gives up its claim after two abandoned estimates in a row (specification, section Estimate sequence). The bench runs `x7_long_handoffs` and `x7_alternate_timeouts` fail on release 1.0's RTL and pass on 1.1's. Two fresh reviews of the change added V12 to V29 to `doc/design_review.rst`.
* The flow repeats. Two side-by-side runs from the same inputs gave byte-equal databases through global routing (runs/repeat-cts-02.rst), and a byte-equal final DEF and netlist, and a GDS equal but for its date records, after detailed routing, the ECO and the final stage (runs/repeat-route-01.rst). The clock tree stage takes registers in name order, and `optimize_mirroring`, whose flips follow heap addresses, is no longer run.
* The ECO runs in two passes on fresh extractions and buffers endpoints still short of the hold margin at their pins, because its own route cost up to 9 ps of hold that its repair could not see (runs/margins-01.rst). On a routed block of release 1.0's RTL, sign-off hold at FF went from +4.2 to +9.5 ps in both modes.
* Every output port has its own driver, and no net inside the block reads a port net.

Runs closing-09 and closing-10 (runs/closing-09.rst) built release 1.1's candidate, commit `c0504cf`, side by side from two empty build folders. Every stage matched between the two: byte-equal databases through detailed routing, and a byte-equal final DEF, netlist, LEF abstract, pin table and Liberty models, and a GDS equal but for its date records. Sign-off timing is the same in both: setup at SS +24.0 ps in `func` and +135.1 ps in `shift`, hold at FF +9.8 ps in both modes (release 1.0: +29.8, +184.8 and +4.2 ps). Sign-off's `clocks` check failed in both on port register skew, 59.8 ps at SS against at most 50 (release 1.0: 42.8 ps). The five late registers are scan chain ends, port registers through `scan_in` and `scan_out`, on the FFT engine's gated tree, whose south branches reach them last (runs/port-clock-01.rst); it is listed in `signoff/pending` with no fix yet. Sign-off ended SIGNOFF FAIL on `clocks` alone with `mutants` open (25 of 30, the same five survivors), and 25 checks passed. Of the project checks, gate enables, scan flush, reset simulation, check-layout and check-m7 passed and check-floorplan is open. The bank path table, Liberty check, pin table check and survivor proofs, run afterwards on closing-09's build, passed, each with its bad case refused. The release bars were not run, and with `clocks` failing, **release 1.1 is not released**, and release 1.0 stays the current release.

Runs closing-11 and closing-12 (runs/closing-11.rst) tried a fix: the tree stage tapped the late port registers higher on their own branch (commit `55fc0d2`). The two builds were again equal, but sign-off read worse: port register skew 57.2 ps at SS with 148 registers over, setup at SS +3.0 ps, and one hold miss of 0.3 ps at FF. The taps were taken out (commit `9302f38`), so main builds the flow of closing-09 again.

## Figures of release 1.0

Until release 1.1 completes its sign-off, the figures below are release 1.0's, from run closing-08 (runs/closing-08.rst): `make signoff` on a clean clone of `4ff05e6`, with `build/` linked to an empty folder, rebuilt every stage from the committed files and then ran sign-off and every project check. Two runs of release 1.0's inputs differed from the clock tree stage on, by up to 15 ps of worst slack, which release 1.1 removes.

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

Closed in release 1.0 (closing-08), and still standing on main unless the list of open items says otherwise:

* The specification with the corrected planned size, the interface guide, the design review table (R1 to R13, W1 to W7, S1 to S4, V1 to V29 and X1 to X7), the integration guide with the pin table generated from the abstract, the bank path table, the tap handoff model and the release notes in `doc/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench. On main, 30 cases in 12 bench runs pass on the RTL (sign-off's bench check in CI, 16 of 16 items), among them a case for each of the review items V1, V2, V4, V5, V10, V11, X1 and X7 and the window rate at the slowest allowed status delay (V9). Release 1.0's closing-08 ran them on the synthesized and final netlists as well.
* No input port reaches a clock gate enable (`make check-gate-enables`, with its bad case).
* The physical flow from synthesis to GDS in the frozen die, with an ECO stage on the routed database (`make gds`).
* Sign-off on the routed block of closing-08: every check but `mutants` passes. The figures are recorded in `runs/signoff.csv`.
* The project's own checks in closing-08, each seen to refuse a bad case: gate enables, scan flush, four-state reset simulation, floorplan, cell count and SLVT share, reserved M7 tracks in the DEF and the LEF, the bank path table, the Liberty models against the flat block, the pin table, and the unit proofs of the mutant survivors.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, latest and earliest Liberty models of SS, TT and FF, netlist, SPEF and SDC.
* The tap handoff models (`make model`): the two-lane tap link model and the eight-lane report model of the owed-lane rule, each with its planted faults (`bash formal/run_models.sh --check-faults`).

Open:

* Release 1.1's sign-off is not complete. In closing-09 and closing-10 the `clocks` check failed on port register skew (59.8 ps at SS, at most 50), listed in `signoff/pending` with no fix yet: the late registers are the scan chain ends in the FFT engine (runs/port-clock-01.rst), and the tree stage's taps of closing-11 and closing-12 made sign-off worse and were taken out. On closing-09's build the other project checks passed but for the floorplan item listed in `signoff/pending`; the release bars were not run.
* Release 1.1's Liberty port arcs moved by more than 5 ps on most ports against release 1.0's, for the causes given in runs/closing-09.rst (own port buffers, the changed tree, the ECO's hold buffers on input paths). Its pin table is identical to release 1.0's.
* Release 1.1 gives up 5.8 ps of setup at SS against release 1.0 (+24.0 against +29.8 ps). Its worst path in closing-09 is the input `snap_valid` into the capture unit's drop length counter `u_capture.drop_length[13]`, which had +125.6 ps in closing-08 with the same RTL for that counter. In closing-09 the capture register is clocked 47 ps ahead of the port register mean from which the input budget counts, and the input passes the ECO's own port buffer; which of the causes costs how much was not measured.
* `mutants`, listed in `signoff/pending` with a `tool:` reason. Release 1.0 caught 25 of 30 against 26 needed. Survivors 5, 7 and 24 hold a clock gate open and 9 and 10 reload bank B2's read registers every cycle. `scripts/prove_survivors.sh` proves each of them equivalent at its unit (the engine gate in two parts, runs/survivors-03.rst), and its three bad mutations fail. Two steps of the engine gate argument are argued and not checked by a tool, as that record says. On main (commit `1d34c11`, `signoff run --only mutants`) the draw again catches 25 of 30, with the same five survivors. The change first added survivor 12 (the held copy of `GUARD` losing bit 0), which `x7_long_handoffs` now catches. Of the draw over control logic, survivor 100 is new: the register that passes a time-out's lane to the handoff controller is never loaded, so every time-out is taken as lane 0's. The new bench case `stopped_lane`, in which lane 2's lane DSP stops while lane 2 is in turn, catches it.
* The floorplan check's utilization item, listed in `signoff/pending`: the X7 change raised the starting utilization in the frozen die from 50.46% to 50.89%, above the 50 +- 0.5% band.
* V18 of the design review: with one held report, handoffs longer than two estimates hand off fewer reports than release 1.0 did (0.20 against 0.33 of the reports at 2.05 estimates). `WINDOWS` of 10 or more keeps every handoff within one estimate at the status limit.
* V21 and V25 of the design review: edges inside the block that no port shows, and a `LANE_ENABLE` pulse between two reports, are stated as limits and not tested.
* The placed cell count is above the requirements' estimate, as the table says.

## RTL freeze

The RTL was frozen at commit `2cd9ccb`, and the outline with it: a die of 166.536 x 249.750 um (`die_area_um2` 41,592.366) around a core of 164.376 x 247.590 um. The RTL has changed since for the review cases S1 and S2 (commits `2d13a42` and `f6a19fc`), for the closure work of release 1.0 (commits `3a07466`, `40b14e6` and `4df08ea`: no input port on a clock gate enable, accumulation that never waits for a handoff, owed handoffs, and a declaration order), and for review item X7 in release 1.1 (commit `ef9c455`: owed lanes in turn, the held report and the give-up after two abandoned estimates, with no port changed). The outline did not change: `DIE_FROZEN` in `flow/settings.mk` holds the die, and the changed netlist starts at 50.89% utilization in it.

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
