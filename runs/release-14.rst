Runs capture-12, flow-14-01 and signoff-14-01: release 1.4's layout
===================================================================

Release 1.4 changes the capture unit and the engine's ``STATUS`` (the estimate follows ``snap_req_lane`` until its first window, only a time-out moves the collection, a lane disabled after an estimate's first window ends that estimate and the windows captured before the disable, and an abandoned estimate shows its lane as running), and times ``scan_en`` at speed on the final block. The RTL change adds registers, so the block was laid out again from synthesis in its frozen die.

Run capture-12: release 1.2's final block in the capture mode
-------------------------------------------------------------

The new capture mode (``constraints/rfe_capture.sdc``: functional clocks in test mode, ``scan_en`` 200 ps after a ``core_clk`` edge and into the ``ring_clk`` flip-flops within one core period) was timed on release 1.2's final block (run base-12-02) with ``flow/mode_timing.tcl``, in a draft that left the resets free:

.. code-block:: text

   flow: capture12_capture setup_ss_wns_ps -42.3 setup_ss_tns_ps -7373.8 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 246 hold_failing 0

Every failing endpoint is an SE pin of the ring node's ``ring_clk`` flip-flops. The path runs from ``scan_en`` through six buffers of the scan enable tree, all RVT after the swap, and arrives at 969 ps against 927 ps. The swap judged them by the functional mode alone, in which ``scan_en`` is held at 0 and their slack is infinite. The fix: the swap keeps the scan enable tree, found by tracing the buffers from the ``scan_en`` port, and the flow's stages and sign-off time the capture mode.

Run flow-14-01: the whole flow
------------------------------

``make gds`` in an empty build at the content of commit ``23f6f50`` (RTL of ``a48c8fd``), at the pinned thread counts, from 14:15 to 15:47. The reset exceptions of the capture mode were taken out (``23f6f50``) after the route stages had read that file; they matched no path, since the mode holds both resets high, and the stages read the capture mode only for their reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, ``func``
     - setup at SS, ``capture``
     - hold at FF, ``func``
     - note
   * - synthesis
     -
     -
     -
     - 82,948 cells, 7.1% SLVT
   * - floorplan
     -
     -
     -
     - 49.66% utilization in the frozen die
   * - clock tree
     - +15.1 ps
     - -22.0 ps, 181 endpoints
     - +9.1 ps
     - 87,128 cells
   * - global route
     - +8.7 ps
     - +0.8 ps
     - +6.3 ps
     - 87,355 cells
   * - detailed route
     -
     -
     -
     - 0 violations, 30 minutes
   * - RVT swap
     - +20.2 ps
     -
     -
     - 682 scan enable buffers kept
   * - final
     - +15.9 ps
     - +15.9 ps
     - +10.0 ps
     - ECO: two passes, 0 router violations

The flow's own report of the final block in ``shift`` gives hold at FF of -2.6 ps on 29 endpoints, all ``u_capture.in_data[*]/D`` behind the snapshot ports. That report times the clock gates with SE at 1, which OpenSTA passes no edge through, so it takes its port budgets from the ungated registers; sign-off's own timing decides.

Run signoff-14-01: sign-off of flow-14-01
-----------------------------------------

``make signoff-only SIGNOFF_FLAGS=--record`` with the configuration of commit ``23f6f50`` on flow-14-01's block, in three modes, with ``make views`` beside it and ``scripts/project_checks.sh`` after the views:

.. code-block:: text

   SIGNOFF FAIL rfe (not signed off): 24 passed; failed: crossings, clocks; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  crossings    10 of 11 items passed, 113 s
           fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken
   PASS  slack        60 of 60 items passed, 654 s
   FAIL  clocks       19 of 24 items passed, 1387 s
           fail slew/func/TT: 61.501 ps (at most 60), u_capture.in_data[188]$_DFF_P_/CLK; 13 of 14001 pins over
           fail port_skew/capture/SS/core_clk: 0.07274 ns (at most 0.05), u_capture.read_word[0][12]$_DFFE_PP_/CLK at 0.4097, mean 0.3369; 623 of 13673 port registers over
           fail port_skew/capture/TT/core_clk: 0.050644 ns (at most 0.05)
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  gatesim      24 of 24 items passed, 1527 s
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  rtl          6 of 6 items passed, 1817 s
   OPEN  mutants      1 of 2 items passed, 1859 s

``crossings`` failed on the configuration's entry for ``scan_en`` in the capture mode: the check takes ``scan_en`` as 0 in every mode (the ``[[inserted]]`` hold), so the entry matched nothing. Without it (commit ``4c573ed``) ``signoff run --only crossings`` passed 10 of 10 on the same block. The lock check was not applicable, since the run was made in a checkout beside the main one.

``clocks`` fails twice. Thirteen clock pins of the capture unit's port registers reach 61.5 ps of slew at TT, against 60 (release 1.3: 54.4 ps); the layout needs an ECO on that leaf. In the capture mode ``scan_en`` is a timed input that reaches the SE pin of every flip-flop, so all 13,673 flip-flops count as its port registers, and the port register skew is that of the whole ``core_clk`` tree, 72.7 ps at SS. The mode's constraint of ``scan_en`` must be recast (for example as a bound from the port that takes the clock latency into account) before the check can judge it. Both misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-13-03)
     - release 1.4 (signoff-14-01)
   * - setup at SS, ``func``
     - +9.4 ps
     - +15.9 ps
   * - setup at SS, ``shift``
     - +190.1 ps
     - +151.7 ps
   * - setup at SS, ``capture``
     - not timed
     - +15.9 ps
   * - hold at FF, every mode
     - +10.2 ps
     - +10.0 ps
   * - clock pin slew at TT
     - 54.4 ps
     - 61.5 ps (at most 60)
   * - placed cells
     - 87,393
     - 87,498
   * - static IR drop
     - 0.64%
     - 0.64%
   * - power at TT, workload
     - 71.8 mW
     - 71.7 mW
   * - DRC markers in rules that stock blocks break
     - 28,988
     - 28,664

The LEF abstract's hash is ``657b677b10c6``, release 1.1's, so the pin table is unchanged. ``record`` wrote these figures to ``runs/signoff.csv``.

The project checks passed 10 of 11, each with its bad case refused, and ``survivor-proofs`` failed: its unit harnesses of the capture unit and the engine did not connect the new ports ``abandon_valid`` and ``abandon_lane``, so the bad mutations' models did not build. The harnesses now connect and compare them. Run again alone (``make survivor-proofs``), the proofs of the B2 read registers, the engine gate and the cross-spectrum gate passed, and the capture gate's proof (survivor 6) ended UNDECIDED at 596 s against its 600 s limit, with 1,553 register bits compared; release 1.4's capture unit has more state for the induction. The check therefore still fails on release 1.4's RTL, and its bad cases were not run again.

Not run
-------

* ``make signoff`` as one command from an empty build: the flow, sign-off, views and checks were started one by one.
* ``signoff run --release``.
* A second build for byte-equal outputs.

Run flow-14-02 built the block again from an empty folder with both ``clocks`` misses mended, and runs signoff-14-02 and signoff-14-03 gave SIGNOFF OPEN with the ``mutants`` row alone (``runs/flow-14-02.rst``).
