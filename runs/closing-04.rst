Run closing-04
==============

A rerun of closing-02 from the ECO onward with commit 19cb6d9, on a copy of the closing-02 build folder without its sign-off, checks and views, so the stages up to detailed routing were kept by their content stamps. The ECO moved the two registers far from their clock leaf to the nearest leaf of the same tree, which adds no insertion delay:

.. code-block:: text

   flow:   u_capture.in_data\[87\]$_DFF_P_ moved from clknet_leaf_33_core_clk_regs (110 um) to clknet_leaf_29_core_clk_regs (10 um)
   flow:   u_capture.in_data\[89\]$_DFF_P_ moved from clknet_leaf_2_core_clk_regs (87 um) to clknet_leaf_31_core_clk_regs (8 um)
   flow: 11 port nets kept free of hold buffers
   flow: ECO route done, 0 violations left

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closing-02
     - closing-03
     - closing-04
   * - setup WNS, func at SS
     - -22.8 ps
     - +16.9 ps
     - +16.9 ps
   * - setup WNS, shift at SS
     - +152.2 ps
     - +151.5 ps
     - +151.5 ps
   * - hold WNS at FF, func / shift
     - +8.4 / +5.7 ps
     - -0.88 / -0.88 ps
     - +7.9 / +8.0 ps
   * - clock pin slew at TT
     - 62.8 ps
     - 53.7 ps
     - 53.6 ps
   * - port register skew at SS
     -
     - 43.5 ps
     - 43.4 ps
   * - placed cells
     - 85,702
     - 85,702
     - 85,702
   * - IR drop, worse rail
     - 0.86%
     - 0.87%
     - 0.66%

The first sign-off of this run, from 19cb6d9, gave SIGNOFF FAIL with only one failing item:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row rfe:slack:setup/func/SS: remove the row

Every slack item passed. The row was removed in commit 6f48b07, which changes only the pending list, run records and the project check list, and sign-off ran again on the same build from a clean clone of that commit (``signoff run signoff/rfe.toml -j 8 --record``). It gave SIGNOFF OPEN in 1,397 s:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 404 s
   OPEN  mutants      1 of 2 items passed, 1397 s
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked copy to compare with in this clone, so it was not applicable. The figures were recorded in ``runs/signoff.csv``.

Project checks
--------------

The project checks of this run, from 19cb6d9: gate enables, scan flush (16 of 16 chains), reset simulation, floorplan, cell count and SLVT share (2.6% of 85,702 cells), reserved M7 tracks (868 of 868 free) and the bank path table (five stages at every work and twiddle bank, farthest bank B0 at +342.2 ps at SS) passed, each with its bad case refused. ``liberty-check`` failed as in closing-03, and ``survivor-proofs`` stayed undecided on the engine gate. Both are listed in ``signoff/pending``.

What this run is not
--------------------

It is not a ``make signoff`` from an empty build on one commit: detailed routing and the stages before it come from 8485cff (closing-02), and the ECO onward from 19cb6d9.

The release bars
----------------

``signoff run signoff/rfe.toml -j 6 --release`` ran on the same build from the clone of 6f48b07. The release bars admit nothing open, so the open mutant row became a failure, and every other check passed, the record of the figures among them:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
