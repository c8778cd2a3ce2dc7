Runs base-12, metal-13-01 to metal-13-03, cm-13, signoff-13-01 and signoff-13-02: release 1.3's metal-only change
=================================================================================================================

Release 1.3 fixes design review item V22 in the metal layers of release 1.2's final block. These runs rebuilt that block from its commit, made the change from the spare cells and timed it. The change is right in function and does not meet timing: the handoff controller's decisions need ``CONTROL.ENABLE`` about 150 ps before the spares can bring it from its register. Release 1.3 is not released.

Run base-12: release 1.2's final block rebuilt
----------------------------------------------

``make base`` on 24 December 2026 unpacked commit ``06149a3`` from the history into ``build/base/src`` and ran that commit's ``make gds`` there, with an empty home, at its pinned thread counts (8 for the flow, 4 for the route stages). It took 1 h 46 min from synthesis to GDS. The final stage's timing is that of run closing-25:

.. code-block:: text

   flow: final_func setup_ss_wns_ps 23.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 190.6 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

``make base-hashes`` wrote ``flow/base_hashes.txt`` (``scripts/base_hashes.py``): the SHA-256 of ``6_final.def`` (``e5546a04a824``), ``6_final.v`` (``7759213dcd32``) and ``6_final.gds`` with its date words set to zero (``2e1aa7c342b0``). ``make base`` checks them on every run and the metal-only stage reads the base only after that check. The check was seen to fail on a hash file with the last eight digits of each hash changed.

Closing-25's own outputs were not at hand: its build folders were on a machine that has since been replaced, and its record gives no hash of the final DEF, netlist or GDS. The comparison with closing-25 therefore rests on what its record does give. The LEF abstract of the rebuilt base (``make views`` with ``VIEWS_FROM`` set to the base) has closing-25's hash ``657b677b10c6``, and the final stage's slack in both modes equals closing-25's figures above.

Run metal-13-01: the first metal-only change
--------------------------------------------

``make metal`` on commit ``9357534``'s RTL (release 1.3) with the stage scripts as later committed, but without the repeaters of the enable. ``scripts/eco_patch.py`` compared the base's final netlist with the resynthesized netlist of release 1.3 on 4,096 random states: 273 of 15,385 points differ (register inputs, clock gate enables, macro inputs and output ports), all in ``u_handoff``, and the only source that the changed points read and the base does not is ``u_ring.u_registers.cfg_enable``. Five patches make every point agree, on the search's states and on those of a second seed:

.. list-table::
   :header-rows: 1

   * - patch
     - signal replaced
     - function
     - loads moved
     - points mended
     - spares
   * - 0
     - ``_041847_``
     - ``n | !enable``
     - 4
     - 9 (the next phase and tap)
     - cluster 00: NOR2x1, INVx2
   * - 1
     - ``_035891_``
     - ``n | !enable``
     - 1
     - 7
     - cluster 58: NOR2x1, INVx2
   * - 2
     - ``_035771_``, the report's take, a buffer tree of 7 nets and 234 loads
     - ``n | !enable``
     - 1 at the tree's first buffer, 5 inverted
     - 239 (the report copy, the owed bits, ``HANDOFF_SKIPS``)
     - cluster 58: NOR2x1, INVx2
   * - 3
     - ``_035770_``, the idle state
     - ``n & enable``
     - 18
     - 17 (``report_lag`` of peaks 6 and 7)
     - cluster 54: INVx2, NOR2x1
   * - 4
     - ``_023700_``
     - ``n & enable``
     - 1 (``held_valid``)
     - 1
     - cluster 00: INVx2, NOR2x1

The stage moved the 10 spares' inputs off their tie nets, moved the 30 loads, and routed the 22 touched nets with no router violation (30 minutes at four threads). Setup at SS in ``func`` fell from +23.0 to -301.8 ps, with 261 endpoints failing; hold at FF stayed +10.1 ps. The worst path:

.. code-block:: text

   328.6  u_ring.u_registers.cfg_enable$_SDFFE_PN0P_/CLK
   625.2  .../QN  (SDFHx1, 49.6 fF, slew 633 ps)
   899.6  spare_58_NOR2x1_1/Y
   949.0  spare_58_INVx2_1/Y
  1044.0  place6735/Y  (BUFx5, fanout 48)
  1236.2  place6734/Y  (BUFx5, fanout 42)
  1400.5  place6733/Y  (BUFx3, fanout 34)
  1510.9  u_handoff.report_lag[0][5]$_DFFE_PP_/D   slack -301.8

The enable register stands in the ring register file, 140 um south of the handoff controller, and its scan flop drove the whole wire.

Run metal-13-02: the enable repeated
------------------------------------

The stage now carries each register that the patches read through spare BUFx4 cells: one beside the register, one beside the patches, and one every 60 um between (clusters 02, 04, 21 and 00 over 140 um). The same five patches took the same clusters. 14 spares were used and 29 nets routed with no router violation, in 32 minutes at four threads.

.. code-block:: text

   flow: metal_before_func setup_ss_wns_ps 23.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: metal_func setup_ss_wns_ps -147.4 setup_ss_tns_ps -13898.8 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 155 hold_failing 0
   flow: metal_shift setup_ss_wns_ps 190.8 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

Worst setup at SS through the moved loads, before and after (worst over all paths through them, in ps):

.. list-table::
   :header-rows: 1

   * - patch
     - setup before
     - metal-13-01
     - metal-13-02
     - hold at FF before
     - metal-13-02
   * - 0
     - +56.7
     - -42.2
     - +16.8
     - +53.4
     - +68.1
   * - 1
     - +153.7
     - -67.6
     - -10.1
     - +113.1
     - +129.4
   * - 2
     - +95.7
     - -301.8
     - -147.4
     - +109.7
     - +138.0
   * - 3
     - +454.8
     - +43.0
     - +219.3
     - +113.3
     - +127.1
   * - 4
     - +169.3
     - +43.0
     - +105.9
     - +67.1
     - +96.8

The repeaters brought the enable to the patches at 698 ps, but the report's take drives a tree of three buffer levels (450 ps) to 234 report registers, so the take must leave its patch by about 655 ps, and the enable's clock alone arrives at 329 ps, 75 ps after the capture registers' clock. No choice of spares closes that: the register's own clock-to-output at its base load is 134 ps, and four repeaters over 140 um take 236 ps. Patch 1 misses by 10 ps for the same reason.

What is missing, and the next step. A copy of the enable bit near the handoff controller is needed. A spare flop (SDFHx1, two in each cluster) beside the controller, clocked as the specification's rule for spare flops requires (the same clock and gate as the enable register, design review Y2), with the enable register's next-state net as its input, would give the enable at about 500 ps, where every patch would have 50 ps or more. That needs the project check of the spare flop clock rule first, which does not exist yet. For the next base, the spare plan should carry a spare flop cluster beside each unit's configuration consumers, or the base should take release 1.3's RTL, as ``make`` already builds it.

A trial that kept the report copy's enables as in release 1.2 (the copy loaded on every offer, taken or not, which changes nothing that a port shows) left 27 points to mend, but the search found no set of patches within its 40 searches, because the ``HANDOFF_SKIPS`` counter needs the enable together with ``peaks_valid``. It was not carried further, and the RTL stays as committed.

Run signoff-13-01: sign-off of metal-13-02
-------------------------------------------

``make signoff`` at commit ``9357534`` with the stage scripts of ``78f151e`` (before the states of mixed density) ran the views and ``signoff run signoff/rfe.toml`` on metal-13-02's block:

.. code-block:: text

   SIGNOFF FAIL rfe (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, slack, record; open: mutants; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 313 s
   FAIL  equiv        5 of 6 items passed, 558 s
           fail registers: 2 of 13993 registers' next states differ from the synthesised netlist: u_handoff.phase[0], u_handoff.phase[1]
   FAIL  gatesim      12 of 24 items passed, 1435 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL [133936.0 ns] watchdog: no progress while waiting for tap command 5 of 48

``frozen`` passed with ``base_layers``, ``pins`` and ``outline``: no cell added, removed, resized or moved. ``equiv`` found the patch wrong in the handoff controller's phase, and every bench run stalled at gate level after the first four queries of a handoff, so ``rtl``, ``power`` and ``ir`` (whose workload runs on the netlist) failed with it. The cause was patch 0: with uniformly random states, the search took a second net for a copy of ``_041847_`` and moved its load too; the two differ only in states with no lane owed, which uniform states of 27 owed and turn bits almost never give. The search's states now set bits with chances from 1/1024 to 1023/1024 (``scripts/eco_patch.py``), and with them patch 0 moves three loads, not four. ``lvs``, ``drc``, ``routing``, ``placement``, ``grid``, ``electrical``, ``clocks``, ``sdc``, ``crossings``, ``structure``, ``size``, ``macros``, ``corners``, ``parasitics``, ``constrained``, ``exceptions``, ``design``, ``bench``, ``coverage`` and ``lock`` passed. ``make signoff`` was stopped in the project checks, after the gate enables had passed, because the block was wrong.

Run metal-13-03: the patch found on states of mixed density
-----------------------------------------------------------

``make metal-gds`` at commit ``78f151e``, into a folder of its own, on the same base. 261 of 15,385 points differ on the new states, and the same five patches mend them, with patch 0 on three loads (``_101375_`` C among them no more). The same 14 spares, 28 nets routed with no router violation, in 35 minutes at four threads.

.. code-block:: text

   flow: metal_func setup_ss_wns_ps -146.0 setup_ss_tns_ps -13682.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 154 hold_failing 0
   flow: metal_shift setup_ss_wns_ps 190.8 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: patch 0: setup at SS 56.7 -> 9.5 ps, hold at FF 53.4 -> 67.3 ps
   flow: patch 1: setup at SS 153.7 -> -10.8 ps, hold at FF 113.1 -> 129.4 ps
   flow: patch 2: setup at SS 95.7 -> -146.0 ps, hold at FF 109.7 -> 138.9 ps
   flow: patch 3: setup at SS 454.8 -> 218.2 ps, hold at FF 113.3 -> 127.1 ps
   flow: patch 4: setup at SS 169.3 -> 106.1 ps, hold at FF 67.1 -> 96.7 ps

The timing is metal-13-02's within 1.5 ps, for the same cause.

Run signoff-13-02: sign-off of metal-13-03
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/rfe.toml -j 8`` at commit ``78f151e`` on metal-13-03's block, then ``make views layout-picture`` and ``scripts/project_checks.sh``:

.. code-block:: text

   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: slack, record; open: mutants; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  rtl          6 of 6 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 1527 s
   FAIL  slack        41 of 42 items passed, 378 s
           fail setup/func/SS: -0.14598 ns (at least 0), u_ring.u_registers.cfg_enable$_SDFFE_PN0P_/QN to u_handoff.report_lag[0][5]$_DFFE_PP_/D; 154 of 29263 endpoints miss, by 13.68 ns in all
   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: -0.14598, recorded as 0.023005 (within 0.02)

``frozen`` passes with ``base_layers``, ``pins`` and ``outline``, ``equiv`` against release 1.3's resynthesized netlist and ``rtl`` against its RTL, and the bench passes at gate level on the synthesized and the changed netlist from every start, the five V22 cases among its runs. Every other check of release 1.2 passes in both modes at SS, TT and FF, but for setup at SS in ``func``; hold at FF is +10.2 ps (at least 10), and the power of the workload is 71.8 mW at TT. ``record`` fails on the setup figure, against release 1.2's row of ``runs/signoff.csv``, which was not rewritten. ``mutants`` stays open with its ``tool:`` row.

The project checks on the changed block: gate enables, scan flush (16 chains of the base), four-state reset simulation, floorplan targets, cell count and SLVT share, spare coverage (805 free spares, 14 in use counted apart, largest distance 21.27 um), reserved M7 tracks, bank path table (``doc/bank_paths.rst`` generated again with the same figures), Liberty models against the flat block, pin table, unit proofs of the mutant survivors and the GDS compare against the base passed, each with its bad case refused. The script ended with 11 passed and 1 failed: the bank path table's bad case looked for a globally routed database of the current flow, which a build of the changed block does not make. Its bad case now edits the base's globally routed database, and ``make bank-paths-bad`` then refused the extra read stage in bank B2; ``scripts/project_checks.sh`` was not run again as a whole.

GDS against the base
--------------------

``scripts/gds_layers.py`` (``make metal-layers``) compared metal-13-03's GDS with the base's: the 632,505 cell instances of the top cell, fill and spares among them, are the base's, every kit cell is unchanged, and no shape changed on a base layer (FEOL and V0). The top cell's shapes changed on M2 (290 added, 214 removed), M3 (300, 181), M4 (104, 39), M5 (31, 4), M6 (3, 0) and M7 (1, 0), and the via instances on V1 (79 added, 66 removed), V2 (346, 188), V3 (112, 51), V4 (57, 7), V5 (4, 0) and V6 (2, 0). Each V1 via brings an M1 pad, so a respin needs the masks of M1 to M7 and V1 to V6. The compare refused a layout with a box added on V0 and one on the gate layer (``make metal-layers-bad``). Metal-13-02's GDS differed from the base's on the same layers.

The LEF abstract of the changed block (metal-13-02 and metal-13-03) has release 1.2's hash, ``657b677b10c6``, so the pin table is unchanged. ``python3 scripts/liberty_compare.py`` against the base's views (``make views`` with ``VIEWS_FROM`` set to the base) found 3 of 1,761 arcs moved by more than 1 ps at SS and at TT, 1 in each earliest model and none at FF: ``snap_ready`` from ``core_clk`` (+1.9 and +2.3 ps at SS, +1.3 ps at TT) and from ``core_rst_n`` (+1.9 ps at SS). The ``core_clk`` arcs pass through the enable register's output net, which now also drives the first repeater and was routed again; the ``core_rst_n`` arc was not traced. Only that port group moved by more than 1 ps.

Run cm-13: coverage and mutants on release 1.3's RTL
----------------------------------------------------

``signoff run signoff/rfe.toml -j 6 --only coverage,mutants --out build/signoff/cm`` at commit ``9357534``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 114 s
   OPEN  mutants      1 of 2 items passed, 490 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors of the draw over all modules are release 1.2's five mutations, renumbered by the new draw (6, 8 and 24 hold a clock gate open, 10 and 11 reload bank B2's read registers). The control draw passes with 17 of 20; its survivors 92 (``u_peak.take`` stuck at 1 in ``taken_value``), 101 (the load packer's ``loading`` stuck at 0) and 107 (the handoff clock gate held open under reset) were not given better tests in this run, and whether they survived release 1.2's bench too was not checked.

Not run
-------

* The metal-only stage a second time on the same base, for byte-equal outputs.
* ``make signoff`` and ``signoff run --release`` from an empty build of one commit.
* Port arcs against release 1.2 by ``scripts/port_paths.py``.
