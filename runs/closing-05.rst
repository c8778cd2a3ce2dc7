Run closing-05
==============

The first ``make signoff`` from an empty build folder on one commit. A clean clone of c6c3842 was built with ``build/`` linked to an empty folder under /var/cache, with an empty home and ``SIGNOFF_FLAGS=--record``. The run was stopped once in detailed routing and started again on the same folder with the same command, so detailed routing began afresh and the earlier stages were kept by their content stamps. Its flow inputs are those of 19cb6d9, from which closing-04 built its ECO onward, and every later commit up to ba2efa7 changes only documents, run records, the pending list and the views and checks after sign-off.

.. code-block:: text

   synth: done in 155 s
   global_place: done in 758 s
   detail_route: done in 1495 s
   flow: ECO route done, 0 violations left
   flow: final_func setup_ss_wns_ps 18.5 setup_ss_tns_ps 0.0 hold_ff_wns_ps 7.5 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks: 8 passed, 2 open, 0 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closing-04
     - closing-05
   * - setup WNS, func at SS
     - +16.9 ps
     - +18.5 ps
   * - setup WNS, shift at SS (worst item, ``output_setup``)
     - +151.5 ps
     - +147.7 ps
   * - hold WNS at FF, func / shift
     - +7.9 / +8.0 ps
     - +7.5 / +7.6 ps
   * - clock pin slew at TT
     - 53.6 ps
     - 53.5 ps
   * - port register skew at SS
     - 43.4 ps
     - 43.6 ps
   * - placed cells, SLVT share
     - 85,702, 2.6%
     - 85,691, 2.6%
   * - IR drop, VDD / VSS
     - 0.66% / 0.64%
     - 0.66% / 0.64%
   * - power at TT, bench workload (estimate)
     - 72.0 mW
     - 72.0 mW
   * - mutants caught
     - 25 of 30
     - 25 of 30

The project checks passed for gate enables, scan flush (16 of 16 chains), reset simulation, floorplan, cell count and SLVT share, reserved M7 tracks, bank paths and the pin table, each with its bad case refused. ``liberty-check`` failed on the latest-only models of this commit, and ``survivor-proofs`` stayed undecided on the engine gate, both as listed in the pending list of c6c3842.

What this run is not
--------------------

It does not give the release figures. The models of this commit still carry the latest path alone, which ba2efa7 replaced, and ``mutants`` is open without a ``tool:`` reason.
