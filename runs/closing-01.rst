Run closing-01
==============

The closing run of the closure work. A clean clone of 0b092b5 was built with ``make signoff`` into an empty build folder. Synthesis, floorplan, placement, clock tree, global and detailed routing ran from that commit. The ECO stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_peak.rep_value\[81\]$_SDFFE_PN0P_/SI does not have access point
   Error: eco.tcl, 240 DRT-1231

The pin's net had not been touched by the ECO, and no ECO cell lay within 0.8 um of the flop. Commit 79d0b4b runs the ECO again with the nets of such pins routed afresh (``flow/eco_route.sh``). The same clone was pulled to 79d0b4b and ``make signoff`` run again. The stages up to detailed routing were kept by their content stamps, and the ECO onward ran from 79d0b4b.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - synthesis
     -
     -
     - 81,819
   * - detailed placement
     - +32.9
     -
     - 79,311
   * - clock tree (func)
     - +11.0
     - +7.6
     - 85,134
   * - global route (func / shift hold)
     - +11.1
     - +6.7 / -9.0
     - 85,445
   * - detailed route
     -
     -
     - 0 violations

Sign-off gave SIGNOFF FAIL with 25 groups passing. ``slack`` failed on one endpoint, ``record`` failed because the new figures were not recorded, and ``mutants`` stayed open at 25 of 30. Hold was +9.0 ps at FF in both modes, and DRC, LVS, routing, IR drop and the bench passed.

.. code-block:: text

   fail setup/func/SS: -0.02195 ns (at least 0), snap_valid to u_capture.drop_length[9]$_SDFFE_PN0P_/D

The path runs through ``hold12595``, a BUFx2 of 64 ps that the ECO's shift-mode hold repair added on ``snap_valid``. Shift setup is timed at 100 MHz, so that repair saw no setup limit. Shift hold was already +3.3 ps before it. Commit d2f6488 takes out every shift-mode hold buffer that leaves under 20 ps of functional setup. Its run had not ended when this record was written.

The project checks passed except ``gate-enables``, whose own elaboration refused ``rtl/snap_capture.sv`` for using ``loader_lane_on`` before its declaration. The declaration was moved up. ``check-layout`` passed against the corrected plan.
