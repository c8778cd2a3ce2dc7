# Penstemon-RFE

Penstemon-RFE is the reflection estimator of a PAM4 receiver DSP. It collects 1,024-symbol windows from the eight lanes of one octal SerDes macro, accumulates the cross-spectrum of slicer error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections outside the FFE's fixed span, and moves each lane's four floating FFE taps onto them over a tap command link. It is one flat ASAP7 block, `rfe`, at 1.0 GHz, with 17 SRAM macros.

<img src="doc/images/rfe_routed.png" width="240" alt="routed block: capture banks west, work sets A and B north and south, twiddle and accumulator banks east">

The picture shows the routed block of run route-cm3-01.

## Targets and measured results

Figures come from the sign-off run signoff-02 on the ECO database of run eco-cm3-01, built by `make signoff` on a clean checkout of commit `a805ccf`, and from the project's own checks, which ran on that database or, where marked, on the routed database before the ECO (route-cm3-01, signoff-01, commit `2cd9ccb`). Timing is sign-off's, on its own extraction, in both modes at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, so they are estimates, and so are the macro power and the IR drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | +40.2 ps in `func`, +220.9 ps in `shift` (TT +182.0, FF +252.4 in `func`) | signoff-02 |
| hold | no negative slack at any corner | +2.6 ps at FF in both modes (+13.5 at SS) | signoff-02 |
| port budgets | snapshot 400 ps, tap 450 ps, ring 2.0 ns | met in the slack check; port register skew 42 ps | signoff-02 |
| clock pin slew at TT | at most 60 ps | 52.0 ps | signoff-02 |
| macro clock ahead of P and R at FF (R12) | at least 45 ps | 51.9 ps at the closest bank after the tree; macro input hold +23.9 ps at FF routed | cts-cm3-03, bank-eco-cm3-01 |
| bank read latency | five cycles from A to O, equal for every work bank, positive slack | 5 at every work and twiddle bank; farthest bank B0 at +368.3 ps | bank-eco-cm3-01 |
| window rate at W = 4 | at most 2,700 cycles a window | 2,468 | signoff-02 bench |
| placed cells | about 50,000 | 83,633 (80,471 at synthesis; 74,256 with two multipliers), listed | signoff-02, size-cm2 |
| SLVT share | at most 28% of cells | 2.8% | `make check-layout` |
| outline | 3:2, long edge west, 50% at the floorplan | die 166.536 x 249.750 um (ratio 1.4997), 50.00% at the floorplan, 54.0% routed | place-cm3-03, signoff-02 |
| reserved M7 tracks | every third track free | 868 of 2,602 tracks free in the routed DEF and the LEF abstract | `make check-m7` |
| static IR drop | 3% per rail | 0.64% (4.5 mV), fed over the 16 M7 straps of each rail | signoff-02 |
| DRC, LVS, routing | no error beyond a stock block's | 0 violations, LVS clean, 0 router violations | signoff-02 |
| scan | 16 chains flush | 16 of 16 before the ECO; the ECO netlist does not compile (listed) | route-cm3-01, signoff-02 |
| reset | no control output unknown after reset (R1) | none before the ECO; two ring outputs X on the ECO netlist (listed) | route-cm3-01, signoff-02 |

## What is closed and what is open

Closed:

* The specification, the interface guide, the design review table (R1 to R13 and W1 to W7), the integration notes with the hand-off views, the bank path table and the tap handoff model in `doc/`.
* The Murphi model of the tap link (`make model`), the bit-exact reference model with 44 unit tests, and the expected results it writes into `tests/cases/`.
* The whole RTL at full size with all 17 macros, and the self-checking testbench: all twelve runs pass on the RTL and on the synthesized and final netlists (sign-off's `bench` and `gatesim`), with 99.2% of lines and 97.9% of branches covered, and coverage in CI.
* The physical flow from synthesis to GDS: floorplan, 16 scan chains stitched by placement, a clock tree with the macros' early clock, global route with repair, detailed route to zero violations, an ECO stage on the routed database, fill and GDS (`make gds`).
* Sign-off on the routed block: 22 checks pass in signoff-02, among them slack in both modes at three corners, clocks, electrical, sdc, crossings, DRC, LVS, routing, IR drop, power and gatesim. The figures are recorded in `runs/signoff.csv`.
* The project's own checks, each seen to refuse a bad case: scan flush, four-state reset simulation, cell count and SLVT share, outline, reserved M7 tracks in the DEF and the LEF, IR feed points and the bank path table.
* The hand-off views (`make views`): GDS, LEF abstract with the reserved tracks free, Liberty models of SS, TT and FF each from a session of its own, netlist, SPEF and SDC.

Open, each listed in `signoff/pending`:

* `structure`, `equiv`, `rtl`, `scan-flush`, `reset-sim` and `views`: the ECO moved 14 ports onto new nets, and a netlist written from the database names each port's net after the port, so the port merges with the buffer's inner net. The layout is right (LVS passes). `flow/eco.tcl` now keeps each port on its own net (commit `adfc85c`), and the next `make signoff` reruns the ECO and these checks. Before the ECO all of them passed on the routed block (signoff-01, route-cm3-01), except structure, which then lacked only the allow entry for the five zero command bits.
* `mutants`: 25 of 30 caught in the draw over all modules, against 26 needed. The five survivors hold a clock gate open or reload a bank's read registers every cycle, which changes no port.
* `check-layout`: 83,633 placed cells against about 50,000. Three multipliers are kept, because two miss the window limit (run size-cm2).

The block is not signed off.

## RTL freeze

The RTL is frozen at commit `2cd9ccb`; the files in `rtl/` have not changed since commit `6d195e4`. From here an RTL change needs a reason from a report, a review or a failing test. The frozen outline at 50% utilization is a die of 166.536 x 249.750 um (`die_area_um2` 41,592.366) around a core of 164.376 x 247.590 um.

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
