Run closing-08
==============

The run of release 1.0. A clean clone of 4ff05e6 ran ``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` linked to an empty folder under /var/cache and an empty home, on 23 December 2026 from 03:30 to 05:47. Every stage was built from the committed files: synthesis, the floorplan, placement, the clock tree, global and detailed routing, the ECO, the final database, the GDS, the layout picture, the views, sign-off and the ten project checks. ``signoff run signoff/rfe.toml -j 6 --release --out build/signoff/release`` then ran on the same build from the same clone.

Run closing-07, started from a clean clone of the same commit, stopped in synthesis when the machine's working time ended, and gave no result.

.. code-block:: text

   synth: done in 129 s
   cts: done in 490 s
   global_route: done in 397 s
   detail_route: done in 1460 s
   eco: done in 884 s
   views_check: all views pass
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks: 10 passed, 0 open, 0 failed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The last two lines are the release bars, which fail on ``mutants`` alone.

The open row carries the ``tool:`` reason of the pending list. The lock check found no locked copy beside the clone and was not applicable.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closing-06 (ba2efa7 and f537452)
     - closing-08 (4ff05e6)
   * - setup WNS, func at SS
     - +18.8 ps
     - +29.8 ps (a multiplier's partial product register to its product register)
   * - setup WNS, shift at SS (worst item, ``output_setup``)
     - +150.7 ps
     - +184.8 ps
   * - setup WNS, func at TT and FF
     - +194.9 and +275.9 ps
     - +192.4 and +279.2 ps
   * - hold WNS at FF, func / shift
     - +8.6 / +8.7 ps
     - +4.2 / +4.3 ps (``u_capture.in_data[73]`` to ``u_capture.port_wdata[0][329]``)
   * - hold WNS at SS and TT
     - +20.1 and +13.9 ps
     - +20.9 and +14.7 ps
   * - clock pin slew at TT
     - 52.7 ps
     - 50.5 ps
   * - port register skew at SS
     - 42.9 ps
     - 42.8 ps
   * - placed cells, SLVT share
     - 85,693, 2.6%
     - 85,689, 2.6%
   * - IR drop, VDD / VSS
     - 0.66% / 0.64%
     - 0.66% (4.63 mV) / 0.64% (4.48 mV)
   * - power at TT in the bench workload (estimate)
     - 72.0 mW
     - 72.0 mW, 58.7 mW of it the macros
   * - DRC markers not judged (16 stock rules, 85 of 425 windows)
     - 29,092
     - 29,048
   * - mutants caught
     - 25 of 30
     - 25 of 30
   * - window at W = 4, also at the slowest status delay
     - 2,468 cycles
     - 2,468 cycles

Project checks
--------------

All ten passed, each with its bad case refused: gate enables, scan flush (16 of 16 chains, 893 or 894 flip-flops in chains 0 to 14 and 324 in chain 15), reset simulation, floorplan, cell count (85,689, 1.020 of the planned 84,000) and SLVT share, reserved M7 tracks (868 of 868 free in the DEF and the LEF), bank paths (five read stages at every work and twiddle bank, farthest bank B0 at +354.3 ps at SS, macro input hold +27.6 ps at FF), the Liberty models (984 port arcs at each of SS, TT and FF within 0.01 ps; the FF model at SS and the latest model for hold both refused), the pin table, and the survivor proofs (``gate_engine`` proved in 389 s against the 600 s limit, ``bad_gate_engine_stuck`` failed).

The two runs differ
-------------------

closing-06 and closing-08 were built from the same flow inputs, yet their routed blocks differ. The databases of the floorplan and of placement are equal byte for byte. The clock tree stage's log is equal too, but its database is not: the delay buffers that the stage puts on the leaf nets of bank C0's port and read registers (``flow/cts.tcl``, register delay rounds) carry the same cells at the same places under different names, so that ``clock_delay_1_35``, ``_36`` and ``_37`` are placed in another order. The stage takes the read registers in the order of a list of nets that is sorted by the text of their database handles, which are memory addresses, and that order is not the same in two runs. Global routing then meets the nets in another order, its via count differs by a few tens (GRT-0197: 545,088 against 545,066), and every later stage differs by a few cells and picoseconds. The fix, to take the registers in the order of their names, is not in this run; run repeat-cts-01 probes it.
