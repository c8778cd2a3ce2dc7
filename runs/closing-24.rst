Run closing-24: the RVT swap ahead of the ECO
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ``7741727`` on 24 December 2026, whose build folder took closing-23's databases up to the detailed route (their inputs' content is the same, as the stamps show). The RVT swap ran on the detailed route and the ECO after it.

.. code-block:: text

   flow: vt_swap_start setup_ss_wns_ps 10.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps -2.5 hold_ff_tns_ps -4.1 setup_failing 0 hold_failing 5
   flow: 9778 cells moved to RVT (4169 flops), 1748 kept after a failed round
   flow: 0 ports buffered
   SIGNOFF OPEN rfe (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks: 11 passed, 0 open, 0 failed

``lock`` was not applicable in the clone, which has no locked copies beside it; the development checkout's closing-23 passed it with the same bench. Every port was buffered at placement, and the ECO buffered none.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (closing-20, closing-22)
     - closing-24
   * - setup at SS, func
     - +23.2 ps
     - +22.3 ps
   * - hold at FF, func and shift
     - +10.01 ps
     - +10.04 ps
   * - port register skew at SS
     - 32.8 ps
     - 30.7 ps
   * - clock pin slew at TT
     - 53.0 ps
     - 54.9 ps
   * - total power at TT (workload)
     - 72.08 mW
     - 71.96 mW
   * - leakage at TT, sign-off
     - 2.287 mW
     - 2.253 mW
   * - leakage at SS, ``make leakage``: all, cells alone
     - 2.840 mW, 0.648 mW
     - 2.663 mW, 0.472 mW
   * - LVT, RVT, SLVT cells (spares apart)
     - 19,659, 64,404, 2,553
     - 11,493, 73,861, 1,321
   * - placed cells (sign-off), with 882 spares and ties
     - 86,616
     - 87,557
   * - utilization (sign-off)
     - 55.2%
     - 55.5%

The cells' leakage at SS fell by 27%, not by half. What limits it is the swap's rule that a flop needs 25 ps of functional hold at its D and SI pins: 9,817 of the 13,986 scan flops stayed LVT. A trial of the same swap on this run's detailed route with a floor of 5 ps moved 18,019 cells (12,510 flops) and left the cells at 0.296 mW at SS, 54% below release 1.1, before the ECO. That floor has not been run through the ECO and sign-off, so it is not in the flow. The macros' 2.19 mW make half of the block's total out of reach for any change to the cells.

The layout picture of the README is still release 1.1's. The two final DEFs and GDS of closing-23 and closing-24 differ, since the swap moved in the flow between them.
