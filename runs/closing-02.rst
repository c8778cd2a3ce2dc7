Run closing-02
==============

The second closing run of the closure work. A clean clone of 8485cff was built with ``make signoff SIGNOFF_FLAGS=--record`` into an empty build folder, every stage from synthesis to the views in one pass. The ECO ran in one attempt, and its new rule took out one shift-mode hold buffer (``hold12239``, 5.9 ps of functional setup at its output).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - time (s)
   * - synthesis
     -
     -
     - 81,583
     - 134
   * - global placement
     - +24.3
     -
     - 78,777
     - 618
   * - detailed placement
     - +17.5
     -
     - 78,991
     - 122
   * - clock tree (func / shift hold)
     - +8.7
     - +7.6 / -3.1
     - 84,730
     - 507
   * - global route (func / shift hold)
     - +1.7
     - +4.9 / -5.3
     - 84,973
     - 411
   * - detailed route
     -
     -
     - 0 violations
     - 1,323
   * - ECO, final report (func / shift hold)
     - -21.9
     - +8.4 / +5.7
     -
     - 904 + 236

Sign-off gave SIGNOFF FAIL with 24 groups passing, ``clocks`` failing, and ``slack`` and ``mutants`` open. Hold was +8.4 ps at FF, and DRC, LVS, routing, IR drop, the bench, gatesim and equivalence passed. The project checks gave 7 passed and 1 open (``survivor-proofs``).

.. code-block:: text

   fail setup/func/SS: -0.022809 ns (at least 0), snap_last to u_capture.drop_length[9]$_SDFFE_PN0P_/D
   fail slew/func/TT: 62.755 ps (at most 60), u_capture.in_data[87]$_DFF_P_/CLK; 1 of 13727 pins over

Setup at SS
-----------

The failing path starts at ``snap_last`` and runs through two BUFx2 hold buffers before the port buffer:

.. code-block:: text

     2.4   15.7    4.4  784.7 ^ snap_last (in)
     7.9   66.9   50.3  835.0 ^ hold12233/Y (BUFx2_ASAP7_75t_R)
     7.0   59.6   70.7  905.7 ^ hold11594/Y (BUFx2_ASAP7_75t_R)
     4.8   16.8   34.7  940.4 ^ eco_port_buffer_6/Y (BUFx6f_ASAP7_75t_L)

Both buffers come from the ECO's hold repairs, which put them on the net from the block's edge to the port buffer (at x = 14, 37 and 55 um). There each BUFx2 drives a long stretch of the edge wire, so together they cost 120 ps at SS, against the 40 ps or so that hold needs. Hold from ``snap_last`` was +54.4 ps at FF in the functional mode and +39.9 ps in shift mode with both buffers in place. The rule of d2f6488 did not catch them, because it only looks at shift-mode buffers and measures their setup on estimated wires before the ECO's routing.

Commit 8942590 marks the nets from the edge to each port buffer dont-touch during both hold repairs and stops the ECO if a repair still puts a cell on one. The delay then lands behind the port buffer, beside the loads.

Clock slew at TT
----------------

The clock tree hung ``u_capture.in_data[87]``, which sits beside its port at (55, 111) um, on a leaf buffer at (67, 13) um whose other nine registers lie within 15 um of it. The 110 um wire gives its clock pin 62.8 ps of slew at TT. Only one other register lies more than 56 um from its leaf (``u_capture.in_data[89]``, 87 um). Commit 8942590 gives every register more than 70 um from its leaf buffer a BUFx4 of its own beside it.

Not run
-------

The Liberty check of commit f533326 did not exist at 8485cff and was not part of this run. It was tried by hand on this run's views with the models written again without the boundary driver and load; its findings are in the record of run closing-03.
