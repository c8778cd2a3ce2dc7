Run trial-vt-floor: the RVT swap with a 5 ps hold floor for flops
=================================================================

The RVT swap of commit ``06149a3`` (a flop is tried from 5 ps of functional hold at FF, against 25 ps before) ran on closing-24's detailed route, followed by the ECO, the final stage and ``make leakage``, in a scratch checkout whose build folder was a copy of closing-24's. Sign-off was not run on it. Its purpose was to see whether the ECO keeps its margins after the larger swap, before the release runs started from empty folders.

.. code-block:: text

   flow: 5_2_vt_vt_swap setup_ss_wns_ps 10.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps -2.1 hold_ff_tns_ps -3.7 setup_failing 0 hold_failing 5
   flow: 18019 cells moved to RVT (12510 flops), 2794 kept after a failed round
   flow: 0 shift endpoints buffered at their pins
   flow: 128 cells sized or added for setup and hold            (ECO pass 1; closing-24: 287)
   flow: 11 cells sized or added for setup and hold             (ECO pass 2; closing-24: 16)
   flow: final_func setup_ss_wns_ps 23.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 190.6 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

The hold misses left by the swap (-2.1 ps) are those of the detailed route itself, which the revert does not touch because no swapped cell lies on them. The ECO buffered no shift endpoint and sized or added fewer cells than in closing-24, since RVT gates add hold slack on the paths around them.

.. list-table:: Leakage of the final block (``make leakage``, mW)
   :header-rows: 1

   * - figure
     - release 1.1 (closing-22)
     - closing-24 (floor 25 ps)
     - trial-vt-floor (floor 5 ps)
   * - cells at SS, 100 C
     - 0.648
     - 0.472
     - 0.296
   * - all at SS, macros included
     - 2.840
     - 2.663
     - 2.487
   * - cells at TT, 25 C
     - 0.073
     - not measured
     - 0.032
   * - LVT / RVT / SLVT cells, spares apart
     - 19,659 / 64,404 / 2,553
     - 11,493 / 73,861 / 1,321
     - 3,189 / 81,938 / 1,384

The cells' leakage at SS is 54% below release 1.1's. The block's total is 12% below, because the 17 macros' 2.19 mW are not changed by any cell swap. The cells that stay fast in the trial's final block, counted by kind (a read of the database, ``DB`` set to its ``6_final.odb``):

.. code-block:: text

   LVT:  952 clock network, 433 port buffers, 1,468 flops, 195 repair buffers, 117 other logic, 11 synchronizer, 819 spares
   SLVT: 2 clock network, 1,373 logic, 8 repair buffers, 1 synchronizer

The 1,373 SLVT logic cells and most of the 1,468 LVT flops lie on setup paths within 35 ps at SS or hold paths within 10 ps at FF, the swap's limits. The clock network and the port buffers were kept by plan. The trial was not signed off. Its final DEF is not the release's, since the release runs start from empty folders.
