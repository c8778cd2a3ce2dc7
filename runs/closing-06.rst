Run closing-06
==============

The run of release 1.0. A clean clone of ba2efa7 was built with ``build/`` linked to an empty folder under /var/cache, with an empty home and ``make signoff SIGNOFF_FLAGS=--record``, through synthesis, placement, the clock tree, routing, the ECO, the final database, the GDS and the views. Its first sign-off gave SIGNOFF OPEN with ``mutants`` open and no ``tool:`` reason. Its project checks were stopped after check-m7, because f537452 had proved the engine gate survivor.

A clean clone of f537452, which changes only the engine gate proof (``formal/survivors``, ``scripts/prove_survivors.sh``) and the pending list, then ran the same command on the same folder. Every flow and view stage was kept by its content stamps, and sign-off and all project checks ran again:

.. code-block:: text

   final: inputs unchanged, keeping .../build/flow/results/6_final.odb
   views_tables_ff: inputs unchanged, keeping .../build/views/rfe_ff.lib
   views_check: all views pass
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks: 10 passed, 0 open, 0 failed

The open row carries the ``tool:`` reason of the pending list. The two sign-offs gave the same figures, except the RTL simulation time. ``signoff run signoff/rfe.toml -j 6 --release --out build/signoff/release`` then ran on the same build from the same clone:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closing-05 (c6c3842)
     - closing-06
   * - setup WNS, func at SS
     - +18.5 ps
     - +18.8 ps
   * - setup WNS, shift at SS (worst item, ``output_setup``)
     - +147.7 ps
     - +150.7 ps
   * - hold WNS at FF, func / shift
     - +7.5 / +7.6 ps
     - +8.6 / +8.7 ps
   * - clock pin slew at TT
     - 53.5 ps
     - 52.7 ps
   * - port register skew at SS
     - 43.6 ps
     - 42.9 ps
   * - placed cells, SLVT share
     - 85,691, 2.6%
     - 85,693, 2.6%
   * - IR drop, VDD / VSS
     - 0.66% / 0.64%
     - 0.66% / 0.64%
   * - mutants caught
     - 25 of 30
     - 25 of 30
   * - Liberty models against the flat block
     - up to 267 ps apart (hold, latest-only models)
     - within 0.01 ps at every port, SS, TT and FF

The flow inputs of c6c3842 and ba2efa7 are the same, yet the two runs differ by a few cells and a few picoseconds. closing-05 was stopped and started again in detailed routing, and that stage was not compared between the runs.

Project checks
--------------

All ten passed, each with its bad case refused: gate enables, scan flush (16 of 16 chains), reset simulation, floorplan, cell count and SLVT share, reserved M7 tracks, bank paths (five read stages at every work and twiddle bank, farthest bank B0 at +338.6 ps at SS), the Liberty models (the FF model at SS and the latest model for hold both refused), the pin table, and the survivor proofs (``gate_engine`` proved in 316 s, ``bad_gate_engine_stuck`` failed).

What this run is not
--------------------

It is not a ``make signoff`` from an empty build on f537452 itself. The stages up to the views were built from ba2efa7, whose flow and view inputs are those of f537452. The lock check found no locked copy beside the clone and was not applicable.
