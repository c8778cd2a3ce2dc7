Runs base-12 to metal-13-06, cm-13, mutants-13b and signoff-13-01 to signoff-13-03: release 1.3's metal-only change
===================================================================================================================

Release 1.3 fixes design review item V22 in the metal layers of release 1.2's final block. These runs rebuilt that block from its commit, made the change from the spare cells and timed it. The first changes were right in function and missed timing, because the handoff controller's decisions needed ``CONTROL.ENABLE`` about 150 ps before the spares could bring it from its register. A spare flop that clones the enable beside the controller, and a patch folded into a spare NAND2, then met timing (metal-13-05), and sign-off of the changed block gives SIGNOFF OPEN with only release 1.2's ``mutants`` row open (signoff-13-03).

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

For metal-13-06 (run signoff-13-03's project checks) the compare again found the base's 632,505 cell instances unchanged and no shape changed on a base layer. The top cell changed on M2 (373 shapes added, 276 removed), M3 (419, 265), M4 (141, 56), M5 (34, 1), M6 (3, 0) and M7 (1, 0), and the via instances on V1 (98, 78), V2 (499, 285), V3 (169, 91), V4 (62, 2), V5 (4, 0) and V6 (2, 0), so a respin still needs M1 to M7 and V1 to V6. The LEF abstract's hash is ``657b677b10c6`` again. Against the base's views, rebuilt with ``make views VIEWS_FROM`` set to base-12-02's block, 4 of 1,761 arcs moved by more than 1 ps at SS and 3 at TT and FF: ``snap_data[204]`` (1.1 to 1.9 ps at every corner) and, at SS, the setup of ``core_rst_n`` against ``core_clk`` (549.4 to 573.6 ps, +24.2 ps). The ``core_rst_n`` arc was not traced; its reset synchronizer sits on a clock leaf that the change did not touch. A top that budgeted release 1.2's model must time ``core_rst_n`` again.

Run cm-13: coverage and mutants on release 1.3's RTL
----------------------------------------------------

``signoff run signoff/rfe.toml -j 6 --only coverage,mutants --out build/signoff/cm`` at commit ``9357534``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 114 s
   OPEN  mutants      1 of 2 items passed, 490 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors of the draw over all modules are release 1.2's five mutations, renumbered by the new draw (6, 8 and 24 hold a clock gate open, 10 and 11 reload bank B2's read registers). The control draw passes with 17 of 20; its survivors 92 (``u_peak.take`` stuck at 1 in ``taken_value``), 101 (the load packer's ``loading`` stuck at 0) and 107 (the handoff clock gate held open under reset) were not given better tests in this run, and whether they survived release 1.2's bench too was not checked.

Run base-12-02: the base rebuilt on a new machine
-------------------------------------------------

The machine was replaced after base-12, so ``make base`` on 25 December 2026 rebuilt the base from ``06149a3`` in an empty ``build/base``, in 1 h 43 min. It printed ``base_hashes: PASS, the base block matches`` against ``flow/base_hashes.txt``, so the final DEF, netlist and GDS equal base-12's.

Run metal-13-04: the enable cloned by a spare flop
--------------------------------------------------

The stage now clones each register that the patches read, instead of repeating its output. The clone is a spare SDFHx1 of the cluster nearest the patches. Its D takes the register's D net through four spare BUFx4 over 146 um, its clock the leaf of the register's own clock root nearest to it, and its SI and SE a link of the nearest ``core_clk`` chain. ``cfg_enable`` is clocked from ``core_clk`` through the tree with no clock gate, so the clone went on ``clknet_leaf_15_core_clk_regs``, 14.4 um away. The patches are metal-13-03's five.

.. code-block:: text

   flow: metal_func setup_ss_wns_ps -89.7 setup_ss_tns_ps -5783.8 hold_ff_wns_ps -15.1 hold_ff_tns_ps -15.1 setup_failing 134 hold_failing 1
   flow: patch 2: setup at SS 95.7 -> -89.7 ps, hold at FF 109.7 -> 114.0 ps
   flow: clone spare_00_SDFHx1_0 D: setup at SS 9.2 ps, hold at FF 197.5 ps
   flow: clone spare_00_SDFHx1_0 SI: setup at SS 820.4 ps, hold at FF -15.1 ps

The enable now leaves the clone at 364 ps, and the miss moved to the patch itself. On the worst path (``u_handoff.phase[1]`` to ``report_lag[2][4]``) the take's NAND2 ``_093518_`` is followed by patch 2's NOR2x1, which drives its inverter and five loads of the complement at 138 ps of slew (85 ps), and the inverter (40 ps), before the 450 ps tree. The clone's hold miss came from the chain link: its SI took ``u_handoff.tap_lag[3][1]``, clocked 52 ps earlier than the clone's leaf at FF.

The fix for the next run was in the stage. Patch 2's signal is the output of a NAND2, and ``n | !enable`` of a NAND2 output equals a NAND2 whose input is ANDed with the enable. The stage now builds such a patch as a spare NAND2 of the same two inputs, with a spare AND2 gating the input that has more setup slack, and leaves the NOR2 only for the loads of the complement. The clone now joins a chain link whose two flops share its clock leaf.

Run metal-13-05: the fold and the clone's own leaf
--------------------------------------------------

``make metal`` at the content of commit ``5feded5``, on base-12-02, at four threads, in 28 minutes. Patches 1 and 2 were folded (the enable on input A of ``_093638_``, with 271.5 ps against 158.7 ps, and on input B of ``_093518_``, with 108.5 ps against 95.7 ps). 18 spares in six clusters: the clone, 4 BUFx4, 5 INVx2, 4 NOR2x1, 2 AND2x2 and 2 NAND2x1. 37 nets were routed with no router violation.

.. code-block:: text

   flow: metal_func setup_ss_wns_ps 9.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: metal_shift setup_ss_wns_ps 190.5 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: patch 0: setup at SS 56.7 -> 19.9 ps, hold at FF 53.4 -> 67.6 ps
   flow: patch 1: setup at SS 153.7 -> 133.2 ps, hold at FF 113.1 -> 120.8 ps
   flow: patch 2: setup at SS 95.7 -> 33.4 ps, hold at FF 109.7 -> 115.6 ps
   flow: patch 3: setup at SS 454.8 -> 320.1 ps, hold at FF 113.3 -> 138.9 ps
   flow: patch 4: setup at SS 169.3 -> 117.2 ps, hold at FF 67.1 -> 85.1 ps
   flow: clone spare_00_SDFHx1_0 D: setup at SS 9.4 ps, hold at FF 197.4 ps
   flow: clone spare_00_SDFHx1_0 SI: setup at SS 848.3 ps, hold at FF 26.5 ps

The worst path is now the clone's D: the ring node's write decode reaches ``cfg_enable``'s D net at 1,053 ps, and the four repeaters take it to the clone by 1,213 ps. The clone joined chain 1 at position 532, 22.8 um away, on a link of its own leaf, so chain 1 holds 912 flops. ``make scan-flush`` with the stage's chain list passed on all 16 chains once ``scripts/scan_flush.py`` counted a spare flop with its SI off the tie net as a scan flop (it first stopped with ``1 listed flops missing (first: ['spare_00_SDFHx1_0'])``).

.. list-table::
   :header-rows: 1

   * - figure
     - metal-13-03
     - metal-13-04
     - metal-13-05
   * - setup at SS, ``func``
     - -146.0 ps, 154 endpoints
     - -89.7 ps, 134 endpoints
     - +9.4 ps
   * - hold at FF, ``func``
     - +10.1 ps
     - -15.1 ps (the clone's SI)
     - +10.1 ps
   * - spares used
     - 14
     - 15
     - 18

Run metal-13-06: the same stage again
-------------------------------------

A second ``make`` started before metal-13-05's stamp was written, so the stage ran again on the same inputs at four threads. Its ``6_metal.def``, ``6_metal.v`` and chain list equal metal-13-05's byte for byte, and ``6_metal.spef`` does too but for its date line. Sign-off and the checks below read metal-13-06's block.

Run mutants-13b: the mutants row tried again
--------------------------------------------

``signoff run signoff/rfe.toml -j 4 --only mutants`` at commit ``56c96b1`` (release 1.3's RTL and bench), as the command's notes ask of every ``tool:`` row after its corrections: 25 of 30 caught in 515 s, the same five survivors (6, 8, 10, 11 and 24), and the control draw 17 of 20 with survivors 92, 101 and 107. The row stays open with its reason.

Run signoff-13-03: sign-off of metal-13-06
------------------------------------------

``make signoff-only SIGNOFF_FLAGS=--record`` at commit ``5feded5`` on metal-13-06's block, with ``make views layout-picture`` beside it and ``scripts/project_checks.sh`` after the views:

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed, 260 s
   PASS  slack        42 of 42 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 1541 s
   PASS  equiv        6 of 6 items passed, 1786 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  rtl          6 of 6 items passed, 2005 s
   OPEN  mutants      1 of 2 items passed, 2007 s

Every check passes but ``mutants``, which stays open with its ``tool:`` row (25 of 30 caught, the same five survivors), so release 1.3's block is where release 1.2's was. ``equiv`` proves the changed netlist, clone included, against release 1.3's resynthesized netlist, and ``frozen`` passes with ``base_layers``, ``pins`` and ``outline`` and 0 cells added, removed, resized or moved. ``record`` wrote the run's figures to ``runs/signoff.csv`` (``--record``) in place of release 1.2's, so later runs are compared with release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (closing-25)
     - release 1.3 (signoff-13-03)
   * - setup at SS, ``func``
     - +23.0 ps
     - +9.4 ps
   * - setup at SS, ``shift``
     - +190.6 ps
     - +190.1 ps
   * - hold at FF
     - +10.2 ps
     - +10.2 ps
   * - port register skew at SS
     - 30.7 ps
     - 30.7 ps
   * - clock pin slew at TT
     - 54.4 ps
     - 54.4 ps
   * - static IR drop
     - 0.64%
     - 0.64%
   * - power at TT, workload
     - 71.8 mW
     - 71.8 mW
   * - DRC markers in rules that stock blocks break
     - 28,980
     - 28,988

Release 1.2's 15 ps setup margin, which the ECO stage keeps, is not met by the clone's D path (+9.4 ps); sign-off's limit is 0.

Not run
-------

* ``make signoff`` as one command from an empty build of one commit: base-12-02 started from an empty ``build``, and the later steps (``make metal``, ``make metal-gds``, ``make signoff-only``, ``make views layout-picture`` and ``make project-checks``) were started one by one.
* ``signoff run --release``, which admits no open item and would fail on the ``mutants`` row alone, as for release 1.2.
* Port arcs against release 1.2 by ``scripts/port_paths.py``.
