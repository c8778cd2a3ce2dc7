Runs closing-19 and closing-20
==============================

The release runs of release 1.1, on 24 December 2026. The two clones of runs closing-17 and closing-18 (``runs/closing-17.rst``), whose build folders had been empty when those runs started, were moved to commit ``a4893b5`` and ran ``make signoff SIGNOFF_FLAGS=--record`` again, side by side at the stages' pinned thread counts. closing-19 is closing-17's clone and closing-20 closing-18's.

Commits ``9346742`` and ``a4893b5`` change the inputs of one stage against ``cc40a5f``: the ECO's scripts (``flow/eco.tcl``, and ``flow/port_clock.tcl``, which the ECO sources). The stage runner keeps a stage whose inputs' content is unchanged, so in both runs synthesis, the floorplan, placement, the clock tree and both routing stages kept the databases of the empty-folder runs (``inputs unchanged, keeping ...``), and the ECO, the final stage, the views, sign-off and the project checks ran again. A first attempt of these two runs at ``9346742`` was stopped in its ECO, because the script was replaced by ``a4893b5``'s while the first pass was reading it (``Ambiguous command name "al"`` at line 607); the ECO ran again from the detailed route at ``a4893b5``. ``signoff run signoff/rfe.toml --release`` then ran on closing-20's build into its own folder.

Flow stages
-----------

.. code-block:: text

   flow: 62 ports buffered
   flow:   net6142: 45 of 89 loads moved to eco_split_buffer_0
   flow: 2 drivers sized up, 1 nets split
   flow:   13 registers of clknet_leaf_3_handoff_clk behind eco_port_clock_buffer_3
   flow: 6 groups of early port registers delayed                        (first ECO pass, 29 registers)
   flow: 360 cells sized or added for setup and hold
   flow: 0 drivers sized up, 0 nets split
   flow: 0 groups of early port registers delayed                        (second ECO pass)
   flow: 19 cells sized or added for setup and hold
   flow: final_func setup_ss_wns_ps 23.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 229.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

The first pass delayed 29 port registers on six leaves (the ``tap_cmd_data`` and ``tap_cmd_valid`` registers of the handoff controller on five, six ``u_capture.in_data`` registers on one) and split ``net6142``. The second pass, on the first pass's fresh extraction, found no register more than 35 ps ahead of the mean and no slow net. The ECO took 2,362 s and the final stage 283 s in closing-20.

The two runs compared
---------------------

.. list-table::
   :header-rows: 1

   * - file
     - closing-19 against closing-20
   * - ``1_synth.odb`` to ``5_2_route.odb``
     - byte-equal (closing-17 against closing-18, kept by both runs)
   * - ``5_3_eco_1.odb``, ``5_3_eco.odb``, ``6_final.odb``
     - differ in their bytes, as in closing-09 and closing-10
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``6_final.gds``
     - equal once the 175 date records are set to zero (15,718,846 records)
   * - views: ``rfe.lef``, ``rfe.v``, the six Liberty models, the six SDC files
     - byte-equal
   * - sign-off figures (``report.json``)
     - 105 of 106 equal; ``rtl_simulation_s``, the bench's run time, differs

The LEF abstract's hash, ``657b677b10c6``, is that of release 1.0's abstract, so the pin table is release 1.0's.

Sign-off
--------

Both runs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release bars on closing-20's build:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1921 s
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off timing (ps), the same in both runs
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +23.2
     - +194.0
     - +283.3
     - +16.6
     - +14.0
     - +10.0
   * - ``shift``
     - +229.0
     - +308.9
     - +350.0
     - +16.6
     - +14.0
     - +10.0

The worst setup path at SS in ``func`` is ``u_ring.access_addr[0]`` into ``u_ring.u_registers.table_word[6]`` (``runs/closing-17.rst``, section Flow stages). The ``shift`` figure at SS is the reset assertion from ``core_rst_n`` to ``tap_cmd_valid`` under its port budget. The worst hold paths at FF are ``u_capture.in_data[44]`` to ``u_capture.port_wdata[0][300]`` in ``func`` and ``u_engine.butterfly_tag[0][40]`` to the scan input of ``u_engine.butterfly_tag[0][61]`` in ``shift``, at the 10 ps that the ECO aims at.

Other figures of closing-20: port register skew at SS 32.8 ps (``u_capture.in_data[170]`` at 290.5 ps against the mean of 323.3 ps, 0 of 365 port registers over 50 ps), 25.5 ps at TT and 22.9 ps at FF, and 5.3 ps on ``ring_clk`` at SS; clock pin slew at TT 53.0 ps; slew at most 295.4 ps at SS against 320; 86,616 placed cells (83,020 at synthesis); static IR drop 0.65% (4.58 mV) on VDD and 0.65% (4.53 mV) on VSS, both at ``clkbuf_leaf_24_core_clk_regs``; 72.08 mW at TT in the bench workload, 58.69 mW of it the macros' assumed power; 0 judged DRC violations in 85 of 425 windows, with 28,739 markers in 14 rules that stock blocks break too; LVS clean; 0 router violations; 613,093 um of wire.

Project checks
--------------

``make signoff`` ran the project checks after sign-off in both runs. closing-20:

.. code-block:: text

   checks: gate-enables: passed
   checks: scan-flush: passed            (16 chains; 910 or 911 flip-flops on chains 0 to 14, 324 on chain 15)
   checks: reset-sim: passed
   checks: check-floorplan: passed       (utilization at the floorplan 49.67%)
   checks: check-layout: passed          (86,616 cells, 1.031 of the 84,000 planned; SLVT 2.9%)
   checks: check-m7: passed              (868 of 868 reserved tracks free in the DEF and the LEF)
   checks: bank-paths: passed            (5 read stages at every bank; worst setup +385.2 ps at SS, hold +12.2 ps at FF; macro input hold +17.6 ps at FF)
   checks: liberty-check: passed         (984 port arcs at SS, TT and FF, worst difference 0.00 ps)
   checks: pin-table: passed
   checks: survivor-proofs: passed       (6 of 6 and 3 of 3 expected verdicts; engine gate 450 s)
   checks: 10 passed, 0 open, 0 failed

Each check refused its bad case. ``doc/bank_paths.rst`` is regenerated from closing-20's routed block: its farthest bank is now T3 (170.1 um in its W to P cycle, +561.3 ps at SS), where it was B0 in closing-16. closing-19's project checks gave the same: 10 passed, 0 open, 0 failed.
