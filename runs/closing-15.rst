Runs closing-15 and closing-16
==============================

The release runs of release 1.1, on 23 and 24 December 2026. The two clones of runs closing-13 and closing-14 (``runs/closing-13.rst``), whose build folders had been empty when those runs started, were moved to commit ``71fd5e2`` and ran ``make signoff SIGNOFF_FLAGS=--record`` again, side by side at the stages' pinned thread counts (8 for synthesis, detailed routing and the ECO, 4 for the clock tree, global routing and the final stage). closing-15 is closing-13's clone and closing-16 closing-14's.

Commit ``71fd5e2`` changes one input of one stage against ``8cce197``: the ECO's script (``flow/eco.tcl``) swaps to SLVT the logic cells of the worst path of every functional endpoint still within the 15 ps setup margin at SS after its sizing. The stage runner keeps a stage whose inputs' content is unchanged, so in both runs synthesis, the floorplan, placement, the clock tree and both routing stages kept the databases of the empty-folder runs (``inputs unchanged, keeping ...``), and the ECO, the final stage, the views, sign-off and the project checks ran again. ``signoff run signoff/rfe.toml --release`` then ran on closing-16's build into its own folder.

Flow stages
-----------

.. code-block:: text

   flow: 74 ports buffered
   flow: 0 cells swapped to SLVT on paths within the setup margin      (first ECO pass)
   flow: 322 cells sized or added for setup and hold
   flow: 8 cells swapped to SLVT on paths within the setup margin      (second ECO pass)
   flow: final_func setup_ss_wns_ps 35.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 152.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps -11.0 hold_ff_tns_ps -816.4 setup_failing 0 hold_failing 170

The first pass found no endpoint within the margin: its timing of the nets that it creates, such as the port buffer's output net, has no routed wire yet. The second pass, on the first pass's fresh extraction, swapped the eight cells of ``snap_valid`` into ``u_capture.drop_length[13]``: the port buffer ``eco_port_buffer_59``, an inverter and six cells of the counter's carry chain, from LVT or RVT to SLVT. The ECO took 2,315 s in closing-15 and the final stage 263 s. The flow's shift figures time with the clock gates' test enables at 1 and are not sign-off's (run margins-01).

Under the flow's merged constraints, read after the final extraction, ``scan_en`` reaches the ring unit's synchronizer scan enables with +68.5 ps within its one-period bound and every core scan enable with +209.5 ps or more, with 200 ps of input delay (``openroad`` on closing-16's ``6_final.odb`` and SPEF).

The two runs compared
---------------------

.. list-table::
   :header-rows: 1

   * - file
     - closing-15 against closing-16
   * - ``1_synth.odb`` to ``5_2_route.odb``
     - byte-equal (closing-13 against closing-14, kept by both runs)
   * - ``5_3_eco_1.odb``, ``5_3_eco.odb``, ``6_final.odb``
     - differ in their bytes, as in closing-09 and closing-10
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``6_final.gds``
     - equal once the 158 date records are set to zero (15,741,934 records)
   * - views: ``rfe.lef``, ``rfe.v``, the six Liberty models, the SDC files
     - byte-equal
   * - sign-off figures (``report.json``)
     - 105 of 106 equal; ``rtl_simulation_s``, the bench's run time, differs

The LEF abstract's hash, ``657b677b10c6``, is that of release 1.0's abstract (``runs/closing-09.rst``), so the pin table is release 1.0's.

Sign-off
--------

Both runs:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release bars on closing-16's build:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1814 s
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
     - +35.2
     - +191.4
     - +264.2
     - +16.1
     - +13.8
     - +10.0
   * - ``shift``
     - +152.2
     - +245.7
     - +299.1
     - +16.1
     - +13.8
     - +10.0

The worst setup path at SS in ``func`` is ``u_peak.peaks_lane[1]`` to ``u_handoff.report_value[6][10]``; at TT and FF it is ``snap_valid`` into ``u_capture.drop_length[10]``. The ``shift`` figure at SS is the reset assertion from ``core_rst_n`` to ``tap_sts_ready``. The worst hold path at FF is ``u_xspec.nrm_stage_bin[9]`` to the scan input of ``u_engine.u_sequencer.nrm_rd``.

Other figures of closing-16: port register skew at SS 45.5 ps (``u_capture.in_data[15]`` at 299.1 ps against the mean of 344.6 ps of the 365 ``core_clk`` port registers, none over 50 ps), 36.7 ps at TT and 32.5 ps at FF, and 11.2 ps on ``ring_clk`` at SS; clock pin slew at TT 49.5 ps; 86,573 placed cells (83,020 at synthesis); static IR drop 0.64% (4.51 mV) on VDD at bank A0's macro and 0.70% (4.88 mV) on VSS at ``clkbuf_leaf_38_core_clk_regs``; 72.06 mW at TT in the bench workload, 58.69 mW of it the macros' assumed power; 0 judged DRC violations in 85 of 425 windows, with 29,239 markers in 14 rules that stock blocks break too; LVS clean; 0 router violations; 605,851 um of wire.

Project checks
--------------

``make signoff`` ran the project checks after sign-off in both runs. closing-16:

.. code-block:: text

   checks: gate-enables: passed
   checks: scan-flush: passed            (16 chains; 910 or 911 flip-flops on chains 0 to 14, 324 on chain 15)
   checks: reset-sim: passed
   checks: check-floorplan: failed, listed in signoff/pending   (utilization 50.89%; every other item ok)
   checks: check-layout: passed          (86,573 cells, 1.031 of the 84,000 planned; SLVT 3.0%)
   checks: check-m7: passed              (868 of 868 reserved tracks free in the DEF and the LEF)
   checks: bank-paths: passed            (5 read stages at every bank; B0 +373.2 ps at SS; macro input hold +15.9 ps at FF)
   checks: liberty-check: passed         (984 port arcs at SS, TT and FF, worst difference 0.00 ps)
   checks: pin-table: passed
   checks: survivor-proofs: passed       (6 of 6 and 3 of 3 expected verdicts; engine gate 389 s)
   checks: 9 passed, 1 open, 0 failed

Each check refused its bad case. ``doc/bank_paths.rst`` is regenerated from closing-16's routed block. closing-15's project checks gave the same: 9 passed, 1 open (``check-floorplan``), 0 failed; its generated bank path table differs from closing-16's only in the hash of ``6_final.odb`` in its first line.
