Run closing-23: ports buffered at placement, spare clusters and the RVT swap after the ECO
=========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the development checkout on 24 December 2026, from an empty build folder, with the flow of commit ``c647bf1`` plus two fixes found on the way (the port buffers carry no dont_touch, and the swap reads each path search before the next). It is the first run of the three changes of release 1.2 to sign-off. The RVT swap ran after the ECO in this run.

Placement and global route
--------------------------

The detailed placement stage buffered 433 of the 503 ports after scan stitching. Release 1.1's ECO buffered 62 in the routed block (run closing-22), because placement's repair had already put a buffer of its own on most of the others. The first try gave the buffers dont_touch, and the clock tree stage's hold repair then stopped on a scan input:

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[0]'.

The repair puts a delay buffer between the port and its buffer, and odb refuses to reconnect a dont_touch cell, so the port buffers are left free for repair. The spare stage then built 63 clusters (819 spares and 63 ties, 1.01% of the 80,820 logic cells), every occupied 5 um bin within 20.0 um of a cluster.

.. list-table:: Stage figures against release 1.1 rebuilt (closing-22)
   :header-rows: 1

   * - stage
     - closing-22
     - closing-23
   * - detail_place: setup WNS, cells, area (um2)
     - 12.2 ps, 80,397, 11,855.3
     - 12.2 ps, 81,712, 12,036.0
   * - after the tree: setup at SS, hold at FF
     - 15.9 ps, 9.3 ps
     - 15.9 ps, 9.0 ps
   * - global route, func: setup at SS, hold at FF
     - 8.0 ps, 6.4 ps
     - 9.6 ps, 5.3 ps
   * - global route wire (um)
     - 767,326
     - 767,143
   * - detailed route violations
     - 0
     - 0
   * - ECO: ports buffered, cells sized or added
     - 62, 360 and 19
     - 0, 316 and 21

The placed block grew by the 1,315 cells of the ports and spares (180.7 um2), and the routes came out as long as before. No port was buffered after detailed routing.

RVT swap after the ECO
----------------------

.. code-block:: text

   flow: 21180 candidates, 954 clock network cells kept
   flow: slack 400 ps and above:  4561 swapped,    4 restored,   4557 RVT by this stage, setup at SS 22.5 ps
   flow: slack  35 ps and above:   260 swapped,  394 restored,   9733 RVT by this stage, setup at SS 21.9 ps
   flow: 9733 cells moved to RVT (4216 flops), 1948 kept after a failed round

Sign-off gives SIGNOFF OPEN with only ``mutants`` open (25 of 30, its ``tool:`` row), 27 checks passing, ``equiv`` and ``lvs`` among them with the spares in the netlist and the GDS. Its functional hold at FF is +9.98 ps, 0.03 ps below release 1.1's +10.01 ps. The worst hold path is ``snap_data[97]`` into ``u_capture.in_data[97]``, whose capture register stayed LVT: the swapped flops' clock pins are smaller (0.447 fF RVT against 0.461 fF LVT at SS), the tree's leaves arrive a little earlier, and the port budgets count from their mean arrival. After the ECO nothing was left to repair it, so the swap was moved ahead of the ECO for the next run (commit after ``c647bf1``, run closing-24).

.. list-table:: Sign-off and leakage against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (closing-20, closing-22)
     - closing-23
   * - setup at SS, func
     - +23.2 ps
     - +21.9 ps
   * - hold at FF, func
     - +10.01 ps
     - +9.98 ps
   * - port register skew at SS
     - 32.8 ps
     - 30.7 ps
   * - clock pin slew
     - 53.0 ps
     - 54.9 ps
   * - total power at TT (workload)
     - 72.08 mW
     - 71.96 mW
   * - leakage at TT, sign-off (workload)
     - 2.287 mW
     - 2.253 mW
   * - leakage at SS, ``make leakage``: all, cells alone
     - 2.840 mW, 0.648 mW
     - 2.665 mW, 0.473 mW
   * - LVT, RVT, SLVT cells (spares apart)
     - 19,659, 64,404, 2,553
     - 11,508, 73,850, 1,351
   * - placed cells (sign-off), spares and ties
     - 86,616, none
     - 87,591, 882

The cells' leakage at SS fell by 27%, well short of the 67% of the trial at placement (runs/trial-vt-place.rst). The rule that a flop is swapped only with 25 ps of functional hold at its D and SI pins kept 9,770 of the 13,986 scan flops LVT, since most chain links and many short register-to-register paths have less. Those flops leak about 0.2 mW at SS, the most of what is left.
