Run closing-22: release 1.1 rebuilt as the base of release 1.2
==============================================================

A clean clone of commit ``04605e4`` (release 1.1's flow of ``a4893b5`` with later documents only), on 24 December 2026, with ``build/`` linked to an empty folder under /var/cache and an empty home, ran ``make gds`` at the pinned thread counts on a machine that had none of the earlier builds. Sign-off was not run on it. It gives release 1.1's stage figures and routed block on this machine, against which release 1.2's changes are judged, and the leakage of release 1.1.

Its flow figures are those of release 1.1's run closing-20, from the global placement to the final block:

.. code-block:: text

   flow: detail_place wns_ps 12.2 tns_ps 0.0 failing_endpoints 0 cells 80397 cell_area_um2 11855.3 slvt_pct 3.1
   flow: cts setup_ss_wns_ps 15.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps 9.3 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: grt_func setup_ss_wns_ps 8.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 6.4 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: 62 ports buffered
   flow: final_func setup_ss_wns_ps 23.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 229.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

The ECO's first pass buffered 62 ports in the routed block, as in closing-19. ``make check-layout`` counts 86,616 cells, as in closing-20.

Leakage
-------

``make leakage`` (``flow/leakage.tcl``) on the final block, with the workload's activity left out, so that each cell's leakage is the mean over its states:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - SS, 100 C (mW)
     - TT, 25 C (mW)
   * - SLVT
     - 2,553
     - 0.142
     - 0.023
   * - LVT
     - 19,659
     - 0.437
     - 0.045
   * - RVT
     - 64,404
     - 0.069
     - 0.005
   * - macros
     - 17
     - 2.191
     - 2.191
   * - all
     -
     - 2.840
     - 2.265

LVT cells are 23% of the standard cells and leak two thirds of their total at SS, since the scan swap keeps the Vt of synthesis, whose flops are LVT. Sign-off's ``leakage_power_mw`` of closing-20, at TT with the workload's activity, is 2.287 mW. The macros' figure is their single Liberty view at 25 C at both corners, so it is an estimate.
