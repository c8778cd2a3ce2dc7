Penstemon-RFE releases
======================

Release 1.1
-----------

Release 1.1 hands ``rfe`` to chip integration again, in the same frozen die of 166.536 x 249.750 um and with the same pins as release 1.0. It is built from commit ``a4893b5``; the commits after it change only documents, run records and a report mode of ``scripts/liberty_compare.py`` that no stage runs. It changes one function (design review item X7), makes the flow repeat, and holds the fixes that its sign-off and the floorplan check needed: the scan chain ends, the ECO's SLVT swap, the removal of the synthesized buffers at the floorplan, and the ECO's net split and port register clock delay. Release 1.0 is described below, and its commit ``4ff05e6`` still builds from its own checkout (run closing-21).

Release 1.1 was first declared from commit ``71fd5e2`` (runs closing-15 and closing-16), with the same sign-off verdict and with the project's floorplan check open on its utilization (50.89% in the frozen die). Commits ``cc40a5f`` to ``a4893b5`` close that item; the views of ``71fd5e2`` are superseded by those of this section.

The block is not signed off. ``signoff run`` gives SIGNOFF OPEN with one open item, ``mutants`` (25 of 30 caught, 26 needed), whose pending reason starts with ``tool:``, and every other check passes. The release bars (``signoff run --release``) admit nothing open and give SIGNOFF FAIL on that item alone, with 27 checks passing. All ten of the project's own checks pass, each with its bad case refused.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - change
     - release 1.0
     - release 1.1
   * - owed lanes (design review X7, V12 to V29)
     - an idle controller takes the report of any owed lane; at eight lanes a lane can go unserved for ever
     - owed lanes in turn, the skipped report of the lane in turn held, the claim given up after two abandoned estimates in a row; the eight-lane model bounds the skips of an owed lane at 10 in a row (commit ``ef9c455``)
   * - handoffs per report, every handoff at 1.05 / 2.05 estimates (reference model)
     - 0.44 / 0.33
     - 0.74 / 0.20
   * - bench
     - 26 cases in 12 runs
     - 30 cases in 12 runs; ``x7_long_handoffs`` and ``x7_alternate_timeouts`` fail on release 1.0's RTL
   * - repeatability
     - two runs of the same inputs differ from the clock tree stage on, by up to 15 ps of worst slack
     - registers in name order and no ``optimize_mirroring``: two runs from empty build folders give byte-equal databases through detailed routing, a byte-equal final DEF and netlist, and a GDS equal but for its dates (runs closing-17 to closing-20)
   * - synthesized buffers
     - removed by placement's repair, after the floorplan check has counted them
     - removed at the floorplan, but for those that drive a port (6,818, commit ``cc40a5f``); utilization at the floorplan 50.46% in release 1.0, 49.67% in release 1.1 (50.89% with the buffers)
   * - scan chain ends
     - wherever the strip begins and ends, by the south edge
     - on registers that a functional port reaches already, so the scan ports add no register to the port registers (commit ``8cce197``)
   * - ECO
     - one pass on the detailed route's extraction; sign-off hold at FF +4.2 ps
     - two passes on fresh extractions with pin buffers; an SLVT swap of the logic cells on paths within the 15 ps setup margin after sizing (commit ``71fd5e2``); a slow net of more than 32 loads split, and a BUFx2 ahead of the port registers of a leaf clocked more than 35 ps ahead of the clock's mean (commits ``9346742`` and ``a4893b5``; one net and six leaves in closing-20); hold at FF +10.0 ps
   * - output ports
     - ``tap_cmd_data[15:11]`` buffered from the port net of ``tap_cmd_data[10]``
     - every output port has its own driver, and no net inside the block reads a port net
   * - peak unit clock tree
     - end buffers of 5 to 14 leaf buffers, 34 ps of skew on the worst setup path (run margins-01)
     - end buffers of more than ten leaf buffers split

Sign-off figures before and after (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (closing-08)
     - release 1.1 (closing-20)
   * - setup at SS, ``func`` / ``shift``
     - +29.8 / +184.8
     - +23.2 / +229.0
   * - setup at TT / FF, ``func``
     - +192.4 / +279.2
     - +194.0 / +283.3
   * - hold at FF, ``func`` / ``shift``
     - +4.2 / +4.3
     - +10.0 / +10.0
   * - hold at SS / TT
     - +20.9 / +14.7
     - +16.6 / +14.0
   * - port register skew at SS
     - 42.8
     - 32.8
   * - clock pin slew at TT
     - 50.5
     - 53.0
   * - least macro clock lead at FF after the tree
     - 52.9
     - 50.2
   * - placed cells
     - 85,689
     - 86,616
   * - static IR drop, VDD / VSS
     - 0.66% / 0.64%
     - 0.65% / 0.65%
   * - power at TT in the bench workload (estimate)
     - 72.0 mW
     - 72.1 mW

The worst setup path at SS is ``u_ring.access_addr[0]`` into ``u_ring.u_registers.table_word[6]`` in ``func``, 6.6 ps short of release 1.0's figure. With the synthesized buffers removed at the floorplan, placement's repair drives the ring register file's address decode through four buffers of fanout 21, 6, 58 and 50, and the capture register is clocked 61 ps ahead of the launch register (``runs/closing-17.rst``). The path has the margin that the target asks, and the ECO's setup sizing and SLVT swap act only within 15 ps of a miss, so it was left as it is. The ``shift`` figure is the reset assertion from ``core_rst_n`` to ``tap_cmd_valid`` under its port budget, 44.2 ps more than release 1.0's. The worst hold paths at FF end at the 10 ps that the ECO aims at in both modes. The macro clock lead at FF fell from 52.9 to 50.2 ps and stays above the 45 ps of R12, and the clock pin slew at TT rose from 50.5 to 53.0 ps against the limit of 60.

Release runs
~~~~~~~~~~~~

Runs closing-17 and closing-18 (``runs/closing-17.rst``): two clean clones of commit ``cc40a5f``, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff`` side by side at the pinned thread counts. Every database up to detailed routing, the final DEF and netlist came out byte-equal, and the GDS equal but for its dates. Sign-off failed on slew at the far pins of one net of 89 loads (350 ps against 320) and on port register skew (54.7 ps against 50), which the ECO of ``9346742`` and ``a4893b5`` took on.

Runs closing-19 and closing-20 (``runs/closing-19.rst``): the same two clones, moved to commit ``a4893b5``, whose changes from ``cc40a5f`` are in the ECO stage's scripts alone, ran ``make signoff`` again. The stages whose inputs' content was unchanged kept their databases, so synthesis to detailed routing are those of the empty-folder runs, and the ECO, the final stage, the views, sign-off and the project checks ran again. ``signoff run signoff/rfe.toml --release`` ran on closing-20's build. The two builds gave a byte-equal final DEF, netlist, LEF abstract, Liberty models and SDC files, a SPEF equal but for its date line, a GDS equal once its 175 date records are set to zero, and the same sign-off figures but for the bench's run time. The LEF abstract is byte-equal to release 1.0's, so the pin table is unchanged.

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks: 10 passed, 0 open, 0 failed
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The last line is the release bars. The lock check found no locked copy beside the clone, so it was not applicable there.

Run closing-21 (``runs/closing-21.rst``) rebuilt release 1.0's commit ``82983a5`` (documents after ``4ff05e6`` only) to its views, for the comparison of the Liberty port arcs.

What was not run
~~~~~~~~~~~~~~~~

* The release build was not made from an empty folder at ``a4893b5`` itself: its stages up to detailed routing come from the empty-folder runs at ``cc40a5f``, whose inputs to those stages are the same files byte for byte, as the content stamps show.
* The Liberty port arcs are compared with those of release 1.0's commit rebuilt in run closing-21, not with closing-08's own views, which were not on the machine. Each port group's change is split into the clock tree's insertion delay and the data path, and the causes that were traced are named in ``runs/closing-21.rst``; the cause of each single arc was not traced.
* Sign-off was not run on the release 1.0 rebuild.
* The items of release 1.0's list below (dynamic IR drop, SRAM views, DRC windows, antenna rules, Liberty interpolation, the engine gate proof's two argued steps) hold for release 1.1 as well.

Building the release
~~~~~~~~~~~~~~~~~~~~

Check out ``a4893b5``, link ``build/`` to an empty folder, and run ``make signoff``. It takes about two and a half hours on eight threads and ends with the sign-off verdict and the project checks. The views are then in ``build/views/``, listed under Contents below.

Release 1.0
-----------

Release 1.0 hands ``rfe``, the reflection estimator of the PAM4 receiver DSP, to chip integration: one flat ASAP7 block at 1.0 GHz with 17 SRAM macros, in the frozen die of 166.536 x 249.750 um. It is built from commit ``4ff05e6``. The commits after it up to ``82983a5`` change only documents and run records, and the later ones belong to release 1.1.

The block is not signed off. ``signoff run`` gives SIGNOFF OPEN with one open item, ``mutants`` (25 of 30 caught, 26 needed), whose pending reason starts with ``tool:``, and every other check passes. The release bars (``signoff run --release``) admit nothing open and give SIGNOFF FAIL on that item alone. The five surviving mutants are each proved to change no output of their unit by the project's own proofs, which the command's equivalence analysis does not decide on a design of this size.

Contents
~~~~~~~~

Every file below is built by ``make signoff`` from the committed sources. None of the views is committed, so you build them yourself (section Building the release).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``build/views/rfe.gds``
     - the routed block as streamed by the flow, with the fakeram macros as empty cells named by their LEF
   * - ``build/views/rfe.lef``
     - the abstract of class BLOCK, with every reserved M7 track free
   * - ``build/views/rfe_ss.lib``, ``rfe_tt.lib``, ``rfe_ff.lib``
     - the latest timing models, for setup
   * - ``build/views/rfe_ss_min.lib``, ``rfe_tt_min.lib``, ``rfe_ff_min.lib``
     - the earliest timing models, for hold
   * - ``build/views/rfe.v``
     - the flat netlist of the routed block
   * - ``build/views/rfe.spef``
     - its parasitics, one rule set for all three corners
   * - ``build/views/rfe_func_*.sdc``, ``rfe_shift_*.sdc``
     - the constraints of each mode at each corner, with the port budgets as plain numbers
   * - ``doc/bank_paths.rst``
     - the bank path table of the routed block (generated by ``make bank-paths``)
   * - ``doc/pin_table.rst``
     - the pins by edge with their layers and positions (generated by ``make pin-table``)
   * - ``doc/integration.rst``
     - the integration guide: placement, supplies, clocks, port budgets, resets, scan, derates, software set-up and views
   * - ``doc/specification.rst``, ``doc/interface.rst``
     - the plan of the block and its interface guide

Sign-off run
~~~~~~~~~~~~

The release run is closing-08 (``runs/closing-08.rst``). A clean clone of ``4ff05e6`` ran ``make signoff`` with ``build/`` linked to an empty folder under /var/cache and an empty home, so every stage was built from the committed files: synthesis, placement, the clock tree, routing, the ECO, the GDS, the views, sign-off and the project checks. ``signoff run signoff/rfe.toml --release`` ran last on the same build.

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks: 10 passed, 0 open, 0 failed
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The last line is the release bars. The lock check found no locked copy beside the clone, so it was not applicable there.

Targets
~~~~~~~

Timing is sign-off's, on its own extraction, in both modes at SS (0.63 V, 100 C), TT and FF. Paths through the SRAM macros rest on their typical-only views with a 10% derate, and the macro power is assumed, so those figures and the IR drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - limit
     - closing-08
   * - setup
     - no negative slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty
     - +29.8 ps in ``func``, +184.8 ps in ``shift`` (TT +192.4, FF +279.2 in ``func``)
   * - hold
     - no negative slack at any corner
     - +4.2 ps at FF in ``func``, +4.3 ps in ``shift`` (SS +20.9, TT +14.7)
   * - port register skew at SS
     - at most 50 ps
     - 42.8 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 50.5 ps
   * - macro clock ahead of its registers at FF
     - at least 45 ps
     - 52.9 ps at the closest bank after the tree
   * - bank read latency
     - five cycles, equal at every work bank
     - five at every work and twiddle bank, farthest bank B0 at +354.3 ps at SS
   * - window rate at W = 4
     - at most 2,700 cycles a window
     - 2,468, also at the slowest status delay that the interface guide allows
   * - placed cells
     - about 50,000 (requirements), about 84,000 (corrected plan)
     - 85,689, not within the requirements' estimate (specification, section Sizes and margins)
   * - SLVT share
     - at most 28%
     - 2.6%
   * - reserved M7 tracks
     - every third track free
     - 868 of 868
   * - static IR drop
     - 3% per rail
     - 0.66% (4.6 mV) on VDD, 0.64% on VSS (estimate)
   * - DRC, LVS, routing
     - no error beyond a stock block's
     - 0 judged DRC violations, LVS clean, 0 router violations
   * - power
     - reported
     - 72.0 mW at TT in the bench workload, 58.7 mW of it the macros' assumed power (estimate)
   * - Liberty models
     - agree with the flat block
     - within 0.01 ps at every port, SS, TT and FF (``make liberty-check``)

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - figure and reason
   * - ``mutants``
     - 25 of 30 caught, 26 needed. Survivors 5, 7 and 24 hold a clock gate open and 9 and 10 reload bank B2's read registers every cycle. ``make survivor-proofs`` proves each of them equivalent at its unit, the engine gate (24) in two parts within 600 s (389 s in closing-08), and its three bad mutations fail. The pending reason starts with ``tool:``, because the command's own analysis would set such mutants aside but does not decide them on a design of this size.
   * - placed cells
     - 85,689 against the requirements' estimate of about 50,000. Three complex multipliers, full-size crossbars, the 64-entry candidate list and scan need that many cells. ``check-layout`` holds the count to the corrected plan of about 84,000, which it meets.
   * - repeatability
     - Two runs of the same flow inputs, closing-06 and closing-08, have equal databases through placement and then differ by a few cells, and their worst slacks by up to 11 ps (hold at FF +8.6 ps in closing-06, +4.2 ps in closing-08). The clock tree stage takes registers in the order of their database handles, which are memory addresses, and so names a few delay buffers in another order (``runs/closing-08.rst``). The figures above are those of closing-08. Release 1.0 holds no fix for it. With the registers taken in name order, two runs of the clock tree stage differed only in the orientation of two cells, which the tool's own placement commands set (``runs/repeat-cts-01.rst``).
   * - X7
     - Variable handoff lengths can starve a lane of handoffs (design review). No fix is in this release. The interface guide gives the bound within which no report is skipped.

What was not run
~~~~~~~~~~~~~~~~

* No dynamic IR drop, electromigration or signal-integrity analysis. The static drop rests on the assumed macro power.
* No check of the SRAM macros beyond their LEF and typical Liberty views. Their layouts are empty cells in the GDS, and LVS treats them as black boxes. The kit has no LVS deck, so LVS traces metal and vias to the cells' pins without extracting devices.
* DRC on 85 of the die's 425 windows, as the sign-off command draws them. 29,048 markers in 16 rules that stock blocks break too are not judged.
* The kit has no antenna rules, so no antenna check ran.
* The Liberty check compares the models with the flat block at 4 fF, a table point, and does not judge the interpolation between points.
* The engine gate proof rests on two steps that are argued and not checked by a tool: the original copy's traces in the two-copy model are traces of the closed-gate model, and reading an always-equal register through its twin changes nothing (``runs/survivors-03.rst``).

Building the release
~~~~~~~~~~~~~~~~~~~~

Check out the release commit, link ``build/`` to an empty folder, and run ``make signoff``. It takes about three hours on eight threads and ends with the sign-off verdict and the project checks. The views are then in ``build/views/``.
