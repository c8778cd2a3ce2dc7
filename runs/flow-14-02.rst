Runs flow-14-02, signoff-14-02 and signoff-14-03: release 1.4 from an empty build
==================================================================================

Run signoff-14-01 failed ``clocks`` on flow-14-01's block twice (runs/release-14.rst). Both causes were mended in the ECO and in the capture mode's constraints at commit ``78a1572``, and the block was built again from an empty folder.

Causes and fixes
----------------

Clock pin slew. The 13 pins at 61.5 ps of slew at TT were the snapshot port registers ``u_capture.in_data[*]`` of one leaf. The ECO clocks port registers that the tree clocks more than 35 ps ahead of the mean later, behind a BUFx2, and it had put all 13 behind one BUFx2. The ECO now splits a leaf's early registers into groups of at most eight, from left to right, each behind its own BUFx2. On flow-14-02 the leaf's registers sit behind two buffers (7 and 6), and the worst clock pin slew at TT is 52.6 ps, at ``u_capture.read_word[0][12]``.

Port register skew in the capture mode. As a clocked input, ``scan_en`` made every flip-flop a port register of ``core_clk``, so the check judged the whole tree's spread (72.7 ps at SS). The capture mode now bounds ``scan_en`` from its port as an input without a clock. The bound is 800 ps less the latest mean clock arrival of ``core_clk`` among the session's corners, and OpenSTA counts the clock latency and the 30 ps setup uncertainty at each flip-flop, so each flop gets the clocked check with the port's edge at the mean arrival. The ``ring_clk`` flops take the same bound, which is tighter than the 1 ns that the integration guide leaves between a change of ``scan_en`` and a ``ring_clk`` edge. A first draft gave them a bound of their own without their clock latency, the crossing form of the earlier clocked constraint. On a placed database, before the chains are stitched, that exception matched no path, and the early sign-off run of the continuous integration failed ``exceptions`` on it (commit ``60ca02a``), so it was taken out. The mode makes no hold check on ``scan_en``; timed as a clocked input with no delay on flow-14-01's block it had +80.3 ps of hold at FF (run signoff-14-01). ``signoff run --only clocks,slack,sdc,constrained,exceptions,crossings,electrical`` with the recast constraints on flow-14-01's block passed all but the 13 slew pins, and the capture mode's port registers fell to the 364 of the functional mode.

The layout stages now read only the functional and shift constraints, and the capture mode is timed on the final block, so that a change to it reruns the final stage alone.

Run flow-14-02
--------------

``make gds layout-picture views`` in an empty build folder on a clean clone of commit ``78a1572``, at the pinned thread counts, from 17:09 to 18:45. The stages took 84 minutes to the final block (synthesis 2.4, placement 4.5, clock tree 6.7, global route 8.2, detailed route 22.7, RVT swap 4.3, ECO 29.6 and final 5.3 minutes).

Every database up to the RVT swap (``5_2_vt.odb``) is byte-equal with flow-14-01's, whose inputs were the same. The synthesized netlist differs only in the source paths of its attributes. The ECO's first pass delayed six groups of port registers where flow-14-01 had five, sized one driver, made 53 clock delay buffers BUFx4 and sized or added 120 cells for setup and hold, and its second pass added 8. Both passes routed with no violation.

.. code-block:: text

   flow: final_func setup_ss_wns_ps 15.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 151.8 setup_ss_tns_ps 0.0 hold_ff_wns_ps -2.7 hold_ff_tns_ps -34.2 setup_failing 0 hold_failing 33
   flow: final_capture setup_ss_wns_ps 15.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

The flow's own shift report gives -2.7 ps of hold at FF on 33 endpoints behind the snapshot ports, for the reason that runs/release-14.rst gives (its clock gates pass no edge with SE at 1 in OpenSTA, so its port budgets count from the ungated registers). Sign-off times the shift mode at +10.0 ps. ``views_check`` passed every view.

Run signoff-14-02
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in ``/work/main`` at commit ``887a9ba``, whose layout inputs are those of ``78a1572``, with ``build`` on flow-14-02's folder. Every layout stage and view was kept by its content stamp, then sign-off and the project checks ran.

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       24 of 24 items passed, 1070 s
   PASS  slack        60 of 60 items passed, 530 s
   OPEN  mutants      1 of 2 items passed, 1723 s
   all fail 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors are those of release 1.3's draw (6, 8 and 24 hold a clock gate open, 10 and 11 reload bank B2's read registers), under the ``tool:`` row of ``signoff/pending``. ``record`` wrote the figures to ``runs/signoff.csv``.

In the capture mode the worst ``scan_en`` path at SS had +56.1 ps, into the ring node's ``u_ring.fifo_data[1][38]``, under the crossing bound of the ``ring_clk`` flops that commit ``0dae46f`` took out (see below).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-14-01
     - signoff-14-02
   * - setup at SS, ``func`` and ``capture``
     - +15.9 ps
     - +15.9 ps
   * - setup at SS, ``shift``
     - +151.7 ps
     - +151.8 ps
   * - hold at FF, every mode
     - +10.0 ps
     - +10.0 ps
   * - clock pin slew at TT
     - 61.5 ps on 13 pins (at most 60)
     - 52.6 ps
   * - port register skew, ``capture`` at SS
     - 72.7 ps on 623 registers (at most 50)
     - 34.7 ps, 364 port registers
   * - placed cells
     - 87,498
     - 87,488
   * - DRC markers in rules that stock blocks break
     - 28,664
     - 28,645
   * - power at TT, workload
     - 71.7 mW
     - 71.7 mW

Run signoff-14-03
-----------------

The continuous integration of commit ``60ca02a`` failed its early sign-off run on a placed database: the capture mode's separate bound for the ``ring_clk`` flops matched no path there, since the chains and their scan enables are joined after global placement. Commit ``0dae46f`` takes that bound out, so the ``ring_clk`` flops take the general one. ``signoff run --early`` on flow-14-02's ``3_1_global.odb`` then passed ``exceptions``.

``make signoff SIGNOFF_FLAGS=--record`` at ``0dae46f`` on the same build reran the final stage alone, whose inputs include the capture constraints. Its database, DEF and netlist came out byte-equal with flow-14-02's, so the views were kept, and the GDS was written again. Sign-off gave the figures of signoff-14-02 but for the capture mode's ``scan_en`` paths:

.. code-block:: text

   SIGNOFF OPEN rfe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst ``scan_en`` path at SS has +131.4 ps, into ``u_ring.request_data[25]``, and the worst into a ``core_clk`` flip-flop +233.8 ps, into ``u_capture.in_data[76]``. The five mutant survivors are the same. ``record`` wrote the figures to ``runs/signoff.csv``.

Release bars
------------

``signoff run --release`` on the same block at ``0dae46f``, with its own output folder and six cores beside the run above, gave the standing of releases 1.2 and 1.3 under those bars, which admit nothing open. The same run at ``887a9ba`` gave the same line.

.. code-block:: text

   SIGNOFF FAIL rfe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks
--------------

``scripts/project_checks.sh`` after sign-off passed all eleven checks, each with its bad case refused (``checks: 11 passed, 0 open, 0 failed``), in signoff-14-02 and again in signoff-14-03, whose ``make signoff`` exited 0. The survivor proofs gave the capture gate PROVED in 31 s with 1,550 register bits compared (run survivors-04 gives the cause), the engine gate in 248 s, and every bad mutation FAILED. ``make check-spares`` found no spare in use, 819 free spares over 86,606 logic cells (0.95%), and every logic cell within 20.27 um of a cluster. The Liberty models agree with the flat block to 0.00 ps on 984 port arcs at each corner, the LEF abstract's hash is ``657b677b10c6`` (release 1.1's), and the bank path table came out as flow-14-01's but for the database hash in its header.

``make leakage`` on the final block gave 2.491 mW at SS (100 C), 0.300 mW of it in the standard cells (release 1.3: 2.487 and 0.296 mW), and 2.223 mW at TT.

Liberty port arcs against release 1.3
-------------------------------------

``scripts/liberty_compare.py`` compared the latest models with release 1.3's (the views of signoff-13-03's block). 1,513 of 1,761 arcs moved by more than 5 ps at SS, 1,383 at TT and 1,338 at FF, and 1,498 of the earliest model's at SS. The median change by port group at SS, from ``--summary``, for the groups that moved most:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - median
     - range
   * - ``snap_req_lane``
     - clock to output
     - +95.9 ps
     - +85.2 to +121.8 ps
   * - ``scan_in``
     - hold
     - +89.4 ps
     - +5.2 to +114.1 ps
   * - ``ring_out_ready``
     - setup
     - -85.0 ps
     - -115.2 to -54.8 ps
   * - ``ring_in_ready``
     - clock to output
     - +62.6 ps
     - +42.1 to +73.5 ps
   * - ``snap_last``
     - hold
     - +52.2 ps
     - +51.9 to +52.6 ps
   * - ``core_clk``
     - clock to output
     - +22.5 ps
     - +19.5 to +30.4 ps

The block was synthesized, placed and routed anew, so most arcs moved. The causes of the single groups were not traced. A top that timed release 1.3's models must time the block again with release 1.4's.

Not run
-------

* A second build from empty for byte-equal final outputs. The stages up to the RVT swap repeated flow-14-01's byte for byte.
