Penstemon-RFE releases
======================

Release 1.4
-----------

Release 1.4 mends three faults and lays the block out again from synthesis in its frozen die, with the pins of release 1.1 (the LEF abstract's hash is ``657b677b10c6`` again). ``make signoff`` builds it from commit ``78a1572`` on, and its figures come from runs flow-14-02 and signoff-14-03 (``runs/flow-14-02.rst``). Like releases 1.2 and 1.3 it is not signed off: sign-off gives SIGNOFF OPEN with one open item, ``mutants``, whose pending reason starts with ``tool:``, and all eleven project checks pass.

* ``STATUS`` after an abandoned estimate: bits 3:0 now show the abandoned lane as running until the next estimate loads its first window, for every kind of abandonment. The capture unit passes each abandonment and its lane to the engine (``abandon_valid``, ``abandon_lane``).
* The lane of an estimate: the collection alone chooses lanes. An estimate follows ``snap_req_lane`` until it loads its first window and keeps its lane from then on, only a time-out moves the collection, an estimate whose lane is disabled after its first window loads nothing more and is abandoned at its next request, and a window whose lane was disabled after its capture is dropped. A lane DSP that sends only the lane named no longer has its windows dropped after a write to ``LANE_ENABLE``. The interface guide's sections Snapshot link, Estimates and Registers and the specification's section Estimate sequence give the rules, and the design review's section on the estimate's lane gives the findings L1 to L12 of the review of the changed sections, all of them settled in those sections.
* ``scan_en`` at speed: sign-off times it in a third mode, ``capture``. There ``scan_en`` is bounded from its port as an input without a clock, by 800 ps less the mean clock arrival of the ``core_clk`` registers with each flop's clock latency and uncertainty, which is the check of 200 ps after a ``core_clk`` edge, and the ``ring_clk`` flip-flops take the same bound. The RVT swap keeps the scan enable tree, whose RVT buffers missed that budget by 42.3 ps on release 1.2's block (run capture-12). The mode makes no hold check on ``scan_en``.

Seven new bench cases pass on release 1.4's RTL. Six of them (``abandon_timeout``, ``abandon_disable``, ``lane_added``, ``lanes_restored``, ``lane_pulse`` and ``single_pulse``) fail on release 1.3's RTL, with the failing line of each in the cases guide, and ``lane_blip`` was run only against a draft of the change in which a disable's abandonment moved the collection, where it fails. ``wincount``'s register check now keeps lane 0 enabled.

The interface guide now states that the ``STATUS`` count rises when an estimate's profile ends, 6 to 56 core cycles before its report reaches the ``PEAK`` registers, so that with ``GUARD`` at 6 or 7 a read of ``PEAK_INFO`` sent as soon as a ``STATUS`` read returns can give the previous report. Wait 20 ns after the ``STATUS`` response, or read another register first (design review L12). The RTL is unchanged here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (signoff-13-03)
     - release 1.4 (signoff-14-03)
   * - setup at SS, ``func``
     - +9.4 ps
     - +15.9 ps
   * - setup at SS, ``capture``
     - not timed
     - +15.9 ps, ``scan_en`` +131.4 ps
   * - hold at FF, every mode
     - +10.2 ps
     - +10.0 ps
   * - clock pin slew at TT
     - 54.4 ps
     - 52.6 ps
   * - port register skew at SS
     - 30.7 ps
     - 34.7 ps
   * - placed cells
     - 87,393
     - 87,488
   * - LEF abstract
     - ``657b677b10c6``
     - ``657b677b10c6``

A top that timed release 1.3's Liberty models must time the block again, since the block was laid out anew: 1,513 of 1,761 port arcs moved by more than 5 ps at SS (``runs/flow-14-02.rst``).

Release 1.3's base and metal-only stages (``flow/base.mk``, ``flow/metal_eco.mk``, ``flow/metal_eco.tcl``, ``scripts/eco_patch.py``, ``scripts/base_hashes.py`` and ``scripts/gds_layers.py``) stay in the tree, outside the build and CI. They run at commit ``8a7f64d``.

Release 1.3
-----------

Release 1.3 fixes design review item V22 in the metal layers of release 1.2's final block, as it would be fixed on a block already placed on 64 instances of a chip. It is built by ``make signoff`` at commit ``8a7f64d``, whose ``flow/base.mk`` and ``flow/metal_eco.mk`` later commits keep in the tree outside the build, and its figures come from runs base-12-02, metal-13-05, metal-13-06 and signoff-13-03 (``runs/metal-13.rst``). Like release 1.2 it is not signed off: sign-off gives SIGNOFF OPEN with one open item, ``mutants``, whose pending reason starts with ``tool:``.

Change of function
~~~~~~~~~~~~~~~~~~

Release 1.2 let a held report start its handoff after the running one even while ``CONTROL.ENABLE`` was 0, so tap commands went on for up to two handoffs after a clear. In release 1.3 no handoff starts and no report is held while ``ENABLE`` is 0. A report held at the clear is dropped and its lane stays owed, and every report made while ``ENABLE`` is 0 is published, counted in ``HANDOFF_SKIPS`` and owed. The interface guide's section Estimates and its table of requests that meet give every outcome, and the design review's section on the clear of ``ENABLE`` gives the findings E1 to E9 of the review of the changed sections. The RTL adds one term to the take of a report, one to the start of the held handoff and one to the held report's valid bit, and no register. Five bench cases (``pause_held``, ``pause_brief``, ``pause_edge``, ``pause_reset`` and ``pause_idle``) fail on release 1.2's RTL and pass on release 1.3's, and the tap handoff model's bound that no handoff starts while ``ENABLE`` is 0 fails under release 1.2's rule (scenarios 16 and 17 of the tap handoff model).

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds release 1.2's final block from commit ``06149a3`` by that commit's own flow under ``build/base`` and checks its final DEF, netlist and GDS against ``flow/base_hashes.txt``. ``make metal`` then synthesizes release 1.3's RTL, finds the patch with ``scripts/eco_patch.py``, builds it from spare cells and routes only the nets that it touched. Five patches put the enable on five signals of the handoff controller. The enable itself comes from a spare flop beside the controller that clones ``cfg_enable``: its D is the register's D net carried by four spare BUFx4, its clock the nearest leaf of the register's own clock root (``core_clk`` with no clock gate), and it joins scan chain 1. Two patches are folded into spare NAND2 cells, so the take's later input passes one gate as in the base. 18 spares in six clusters are used (the clone, 4 BUFx4, 5 INVx2, 4 NOR2x1, 2 AND2x2 and 2 NAND2x1), and no cell is added, removed, resized or moved. The stage gave the same DEF, netlist and chain list twice (runs metal-13-05 and metal-13-06).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (closing-25)
     - release 1.3 (signoff-13-03)
   * - setup at SS, ``func``
     - +23.0 ps
     - +9.4 ps
   * - setup at SS, ``shift``
     - +190.6 ps
     - +190.1 ps
   * - hold at FF, ``func`` and ``shift``
     - +10.2 ps
     - +10.2 ps
   * - spares used
     - none of 819
     - 18, a spare flop among them
   * - scan chains
     - 16, 13,986 flops
     - 16, 13,987 flops (chain 1 holds the clone)
   * - LEF abstract
     - ``657b677b10c6``
     - ``657b677b10c6``, so the pin table is unchanged

The worst setup path of release 1.3 is the clone's D, through the four repeaters. Release 1.2's 15 ps setup margin is therefore not kept there, while sign-off's limit of 0 is met.

The layers that a respin of release 1.3 would need are M1 to M7 and V1 to V6: ``make metal-layers`` compares the GDS with the base's layer by layer and finds no shape changed on a base layer (FEOL and V0). Against release 1.2's Liberty models, 4 of 1,761 arcs moved by more than 1 ps at SS and 3 at TT and FF: ``snap_data[204]`` by 1.1 to 1.9 ps, and at SS the setup of ``core_rst_n`` by +24.2 ps (549.4 to 573.6 ps), whose cause was not traced. A top that budgeted release 1.2's model must time ``core_rst_n`` again.

Sign-off of the changed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-13-03 judged metal-13-06's block with ``signoff/rfe.toml``: ``frozen`` against the rebuilt base (``base_layers``, ``pins``, ``outline``), ``equiv`` against release 1.3's resynthesized netlist, ``rtl`` against its RTL, and every other check of release 1.2 in both modes at SS, TT and FF.

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote release 1.3's figures to ``runs/signoff.csv``. The bench passes at gate level on the changed netlist, the five V22 cases among its runs. The project's own twelve checks pass on the changed block, each with its bad case refused, the spare coverage with the new check of the spare flop clock rule (design review Y2) and the scan flush with the clone in chain 1.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``mutants`` stays open with its ``tool:`` row: 25 of 30 caught in runs cm-13, mutants-13b and signoff-13-03, the same five mutations as before under new numbers. The control draw passes with 17 of 20, and its survivors 92, 101 and 107 have no better test yet.
* The bench's ``pause_edge`` case steers a CONTROL write to one edge from delays it measures inside the run, and the write's latency varies with the ring node's handshake (7.6 or 15.6 cycles were seen), so a change of ring timing can make it fail. It fails loudly when the edge moves.
* Not run: ``make signoff`` as one command from an empty build (its steps were run one by one from an empty ``build``), ``signoff run --release``, and ``scripts/port_paths.py`` against release 1.2.
* Base-layer item for the next base: the RVT swap leaves port buffers by their names, so 25 output drivers that placement counted as port buffers but that are not named ``port_buffer_N`` (the 16 ``scan_out_buffer_N`` and 9 repair buffers) moved to RVT against the specification's rule. No metal-only change can mend that.
* Release 1.2's open items below stay open, V22 and the check of the spare flop clock rule aside.

Release 1.2
-----------

Release 1.2 is the tapeout base of ``rfe``: the same RTL, pins and frozen die of 166.536 x 249.750 um as release 1.1, with no change of function, and with three things in the base layers that a block taken to tapeout 64 times carries. Every signal port is buffered at placement, 63 clusters of spare cells wait for fixes in the metal layers, and cells with slack are moved to RVT, which more than halves the standard cells' leakage at SS. It is built from commit ``06149a3``; the commits after it change only documents, run records and two report scripts that no stage runs (``scripts/gds_compare.py`` and ``scripts/port_paths.py``). Release 1.1's commit ``a4893b5`` still builds from its own checkout: run closing-22 rebuilt its flow from ``04605e4``, which adds later documents only, with the same flow figures as closing-20.

The block is not signed off. ``signoff run`` gives SIGNOFF OPEN with one open item, ``mutants`` (25 of 30 caught, 26 needed), whose pending reason starts with ``tool:``, and every other check passes, ``lock`` included. The release bars (``signoff run --release``) admit nothing open and give SIGNOFF FAIL on that item alone, with 28 checks passing. All eleven of the project's own checks pass, each with its bad case refused.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - change
     - release 1.1
     - release 1.2
   * - port buffers
     - placement's repair buffered most ports on its own, and the ECO's first pass put 62 BUFx6f into the routed block
     - the detailed placement stage buffers every signal port that lacks one (433 ``port_buffer_N``, BUFx6f at the loads' centre or at the output pin), so that repair, the tree and both routers see them; the ECO buffered none (specification, section Port buffers)
   * - spare cells
     - none
     - 63 clusters of 13 LVT spares and a tie cell after global placement (819 spares, 0.95% of the logic cells), dont_touch through every stage, in the netlist, the GDS and LVS; every logic cell within 25 um of a cluster (``make check-spares``); the metal-only trial on the release's final block passes ``frozen`` and ``equiv`` (run metal-trial-02)
   * - threshold voltage
     - mapped and repaired with LVT, RVT and SLVT freely; 19,659 LVT and 2,553 SLVT cells
     - a stage on the detailed route moves cells with slack to their RVT twins in rounds, ahead of the ECO, and puts back any that leaves a path under 25 ps of setup at SS or 10 ps of hold at FF; the clock network, port buffers, synchronizers and spares keep their cells; 3,189 LVT and 1,384 SLVT cells (specification, section Leakage and threshold voltage)
   * - decoupling
     - plain filler, not stated
     - plain filler; the integration guide states that the block carries no decap and that its dynamic drop is not analysed
   * - design review
     - 
     - Y1 to Y5 (the tapeout base) and T1 to T6 (the swap floor) in the design review

Figures before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (closing-20, leakage from closing-22)
     - release 1.2 (closing-25 and closing-26)
   * - setup at SS, ``func`` / ``shift``
     - +23.2 / +229.0 ps
     - +23.0 / +190.6 ps
   * - setup at TT / FF, ``func``
     - +194.0 / +283.3 ps
     - +206.6 / +258.9 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.0 / +10.0 ps
     - +10.2 / +10.2 ps
   * - hold at SS / TT
     - +16.6 / +14.0 ps
     - +22.1 / +14.5 ps
   * - port register skew at SS
     - 32.8 ps
     - 30.7 ps
   * - clock pin slew at TT
     - 53.0 ps
     - 54.4 ps
   * - least macro clock lead at FF after the tree (R12)
     - 50.2 ps
     - 52.4 ps
   * - bank paths: worst setup at SS, worst hold at FF, macro input hold at FF
     - +385.2, +12.2, +17.6 ps (closing-20)
     - +239.9, +11.9, +33.0 ps
   * - leakage at TT, sign-off (workload)
     - 2.287 mW
     - 2.233 mW
   * - leakage at SS, ``make leakage``: standard cells, all
     - 0.648 mW, 2.840 mW
     - 0.296 mW (0.286 without the spares), 2.487 mW
   * - leakage at TT, ``make leakage``: standard cells, all
     - 0.073 mW, 2.265 mW
     - 0.032 mW, 2.223 mW
   * - total power at TT (workload)
     - 72.08 mW
     - 71.79 mW
   * - logic cells (``make check-layout``), spares and ties apart
     - 86,616
     - 86,511, with 819 spares and 63 ties beside them
   * - LVT / RVT / SLVT logic cells
     - 19,659 / 64,404 / 2,553 (closing-22)
     - 3,189 / 81,938 / 1,384
   * - SLVT share
     - 2.9%
     - 1.6%
   * - placed cells (sign-off)
     - 86,616
     - 87,393
   * - utilization at the floorplan
     - 49.67%
     - 49.67%
   * - final utilization (sign-off), with and without spares
     - 55.2%
     - 55.5%, 55.2%
   * - spare coverage (``make check-spares``)
     - none
     - 63 clusters, 819 spares (0.95%), largest distance 21.27 um (at most 25)
   * - static IR drop, VDD
     - 0.65%
     - 0.64% (4.5 mV)
   * - wire length
     - 613,093 um
     - 612,054 um


The cells' leakage at SS is 54% below release 1.1's, and the block's total 12% below it. Half of the total is out of reach for any change to the cells, because the 17 macros' 2.19 mW, an estimate from their single 25 C Liberty view, are more than half of it. The cells that stay fast are the clock network and the port buffers, kept by plan, and the flops and gates on paths within the swap's limits of 35 ps of setup at SS and 10 ps of hold at FF (``runs/closing-25.rst``, section Leakage).

The clock pin slew at TT rose from 53.0 to 54.4 ps, within the limit of 60. The swap leaves the clock network, so the rise comes with the clock tree built among the port buffers and spares (54.9 ps in closing-24). Setup in ``shift`` at SS fell from +229.0 to +190.6 ps and the worst bank path setup at SS from +385.2 to +239.9 ps, because the swap spends slack wherever paths have it. The port arcs of the Liberty models moved with it (section Liberty models below).

Release runs
~~~~~~~~~~~~

Runs closing-25 and closing-26 (``runs/closing-25.rst``): two clean clones of commit ``06149a3``, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff`` side by side at the pinned thread counts in about three hours. Every database up to the RVT swap, the final DEF and netlist, the LEF abstract, the Liberty models and the SDC files came out byte-equal, the SPEF equal but for its date line, the GDS equal once its 177 date records are set to zero, and the sign-off figures equal but for the bench's run time. ``signoff run signoff/rfe.toml --release`` ran on closing-26's build.

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 11 passed, 0 open, 0 failed
   SIGNOFF FAIL rfe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The last line is the release bars. The clones stood beside the locked copies, so the ``lock`` check ran and passed.

Release 1.2's figures come from empty builds of the one commit that it names, unlike release 1.1's, which were carried through a commit change on kept databases.

Liberty models
~~~~~~~~~~~~~~

The LEF abstract has release 1.1's hash, ``657b677b10c6``, so the pin table is unchanged. Of the 1,761 Liberty arcs, 1,417 moved by more than 5 ps at SS (1,188 at TT, 961 at FF) against release 1.1's models, rebuilt from closing-22's routed block. The clock arrivals at the port registers moved by less than 5 ps, so the changes are in the data paths: the RVT swap of the port registers and the cells behind them lengthened most clock to output arcs (medians +13 to +51 ps at SS by port group) and the setup constraints of several inputs (up to +86 ps, ``ring_in_valid``), and the port buffers at placement shortened the ``ring_in_data`` paths by replacing their hold buffers (-23 ps median setup constraint). ``runs/closing-25.rst`` gives each port group's change and its traced cause. A top that budgeted release 1.1's models must time its paths to the block again with release 1.2's, in particular the hold of ``snap_data`` (earliest model at FF up to +24.1 ps) and ``scan_in`` (up to +15.5 ps). Every port budget of the interface guide is met.

What was not run
~~~~~~~~~~~~~~~~

* ``mutants`` stays open with its ``tool:`` row, as in releases 1.0 and 1.1.
* The RVT swap leaves port buffers by their names, so 25 output drivers that the placement stage counted as the ports' buffers but that are not named ``port_buffer_N`` (the 16 ``scan_out_buffer_N`` and 9 buffers of placement's repair) moved to RVT, against the specification's rule that port buffers keep their cells. Their outputs' budgets are met.
* The Liberty port arcs' changes are split on each port's worst path at SS only, and the arcs marked "not traced" in the run record have no traced cause.
* The items of release 1.0's list below hold for release 1.2 as well.

Building the release
~~~~~~~~~~~~~~~~~~~~

Check out ``06149a3``, link ``build/`` to an empty folder, and run ``make signoff``. It takes about three hours on eight threads and ends with the sign-off verdict and the project checks. The views are then in ``build/views/``, listed under Contents in section Release 1.0.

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
