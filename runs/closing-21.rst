Run closing-21: release 1.0 rebuilt, and its Liberty port arcs against release 1.1's
====================================================================================

A clean clone of commit ``82983a5`` (release 1.0's ``4ff05e6`` with later documents only), on 24 December 2026, with ``build/`` linked to an empty folder under /var/cache and an empty home, ran ``make gds views`` at a lower scheduling priority beside runs closing-17 and closing-18. Its ECO was stopped once by hand, when three ECO routings at once had run the machine out of memory (``runs/closing-17.rst``), and ran again from the kept detailed route. Sign-off was not run on it. Its purpose is the comparison of the hand-off views: release 1.0's own views of closing-08 were not on the machine.

.. code-block:: text

   flow: final_func setup_ss_wns_ps 17.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps 8.5 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 148.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps 4.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   views_check: all views pass

Release 1.0's flow does not repeat, so this build is not closing-08 byte for byte: closing-08's flow gave +29.8 ps of functional setup at sign-off, and the rebuild's flow gives +17.9 ps. Two builds of release 1.0's inputs, closing-06 and closing-08, already differed by more than 5 ps on 296 Liberty arcs at SS.

Abstract
--------

The rebuild's ``rfe.lef`` has the hash ``657b677b10c6``, as has release 1.1's of run closing-20, so the pin table generated from it is release 1.0's.

Liberty port arcs
-----------------

``python3 scripts/liberty_compare.py OLD.lib NEW.lib 5`` with the rebuild's models as OLD and closing-20's as NEW (closing-19's are byte-equal to closing-20's). An arc is compared at a 4 fF port load (clock to output) or by its largest constraint value (setup and hold).

.. list-table:: Arcs that moved by more than 5 ps, of 1,761 in each model
   :header-rows: 1

   * - corner
     - latest model
     - earliest model
   * - SS
     - 1,517
     - 1,509
   * - TT
     - 1,364
     - 1,371
   * - FF
     - 1,191
     - 1,198

Most of the change is common to every port of a clock: the clock tree's insertion delay to the register of mean arrival, which the port budgets and the models count from, fell in release 1.1 (from the views' constraint sessions, ``views_func_CORNER.log``):

.. list-table:: Mean clock arrival (ps), midway between early and late
   :header-rows: 1

   * - clock
     - corner
     - release 1.0 rebuilt
     - release 1.1 (closing-20)
     - change
   * - ``core_clk``
     - SS / TT / FF
     - 352.1 / 269.2 / 223.6
     - 323.2 / 244.2 / 200.9
     - -28.9 / -25.0 / -22.7
   * - ``ring_clk``
     - SS / TT / FF
     - 140.0 / 107.8 / 91.0
     - 99.4 / 73.7 / 59.2
     - -40.6 / -34.1 / -31.8

On the core clock, the root's chain of BUFx12f delay buffers has six in release 1.1 (``delaybuf_4`` to ``delaybuf_9``) and seven in the rebuild (``delaybuf_5`` to ``delaybuf_11``), about 20 ps each at SS (``report_checks`` to ``snap_ready`` in both builds). Why the tree builder chose one fewer, and where the ring clock's 41 ps went, was not traced.

A clock to output arc follows the launch register's clock arrival plus its data path; an input's setup constraint follows its data path less the capture register's clock arrival, and its hold constraint the reverse. ``sta`` on each build's ``rfe.v``, ``rfe.spef`` and ``rfe_func_ss.sdc`` timed the worst path of each port at SS and split it into the register's clock arrival and the data path. The medians by port group at SS, with the model's change beside them:

.. list-table:: Changes at SS (ps), release 1.1 against release 1.0 rebuilt
   :header-rows: 1

   * - ports
     - arc (latest model)
     - model median (range)
     - clock, data (medians, worst path)
     - cause
   * - ``ring_out_data``, ``ring_in_ready``, ``ring_out_valid``
     - clock to output
     - -27.9 (-70.2 to +1.6), -5.9, -3.2
     - -42.4, +6.7 for ``ring_out_data``
     - the ring clock's insertion
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_ready``
     - setup / hold constraint
     - +29.9 / -20.2, +69.2 / +12.0, -1.6 / -34.8
     - -40.7, -1.7 for ``ring_in_data``; -38.5, +42.1 for ``ring_in_valid``
     - the ring clock's insertion; ``ring_in_valid``'s data path is 42 ps longer as well, which was not traced
   * - ``tap_cmd_data``
     - clock to output
     - +6.8 (-39.9 to +44.4)
     - +13.4, +0.3
     - the ECO's BUFx2 ahead of the early ``tap_cmd_data`` registers (closing-20 delays 29 port registers on six leaves) against a core clock insertion 29 ps lower
   * - ``snap_ready``, ``tap_cmd_valid``, ``tap_sts_ready``
     - clock to output
     - -105.7, -70.9, -63.8
     - for ``snap_ready`` -0.2 at the register, -109.7 in the path
     - the path from ``u_core_reset_sync.stage[1]`` to ``snap_ready``: in the rebuild an AO21x1, two BUFx5, an INVx1 and an AND2x2 of 127 ps before the port buffer, in release 1.1 an AO21x2, an INVx8, a BUFx2 and an AND2x2 of 61 ps, built by placement's repair once the synthesized buffers are gone; ``tap_cmd_valid`` and ``tap_sts_ready`` were not traced
   * - ``snap_req_lane``, ``scan_out``
     - clock to output
     - -16.4 (-97.9 to +6.1), +12.5 (-80.9 to +50.2)
     - -54.8, +30.9 and -41.4, +37.8
     - a lower clock insertion at their registers, and longer data paths: for ``scan_out`` the chain ends moved to functional port registers with a buffer beside each end (commit ``8cce197``); ``snap_req_lane``'s path was not traced
   * - ``snap_data``
     - setup / hold constraint
     - -1.6 / -0.3 (-55.3 to +53.5 over both)
     - -25.1, -27.2
     - the capture registers are clocked 25 ps earlier and the data paths are 27 ps shorter, so the two cancel in the median; the spread over the 512 arcs was not traced
   * - ``snap_lane``, ``snap_valid``, ``snap_last``
     - setup / hold constraint
     - -53.0 / +50.4, +39.1 / +11.6, +41.8 / +10.5
     - -38.4, -92.0; -16.9, +16.2; -16.9, +19.6
     - ``snap_lane``'s path into the capture unit is 92 ps shorter, and those of ``snap_valid`` and ``snap_last`` about 18 ps longer; the paths were not traced further
   * - ``tap_sts_data``, ``tap_sts_valid``, ``tap_cmd_ready``
     - setup / hold constraint
     - -7.3 / +6.4, -27.0 / -8.8, +18.3 / -15.4
     - -30.8, -35.0; -23.5, -37.1; +15.3, +19.4
     - a lower clock insertion at the handoff controller's registers and shorter input paths, which cancel in part
   * - ``scan_in``
     - setup / hold constraint
     - +3.8 / -7.0 (-75.5 to +83.5 over both)
     - -42.2, -35.0
     - the chain heads moved to functional port registers (commit ``8cce197``)
   * - ``core_rst_n``, ``ring_rst_n``
     - setup / hold constraint
     - -61.4 / +45.2, -22.7 / +32.4
     - not split: their paths end at reset pins, whose clock this split does not read
     - not traced
   * - ``core_clk``, ``ring_clk``
     - clock tree paths of the model
     - -17.8, -36.7
     - 
     - the clock insertion above

At FF in the earliest models, which a top reads for hold, the hold constraints rose most on ``core_rst_n`` (+18.8 ps median), ``snap_lane`` (+17.2), ``snap_data`` (up to +24.6), ``tap_sts_data`` (up to +18.8) and ``scan_in`` (up to +8.9), and the clock to output arcs fell most on ``snap_ready`` (-53.1), ``tap_sts_ready`` (-35.4), ``ring_in_ready`` (-34.0), ``ring_out_valid`` (-28.0) and ``ring_out_data`` (-24.2 median), each of which a chain that budgeted release 1.0's models must check again. The full lists come from ``python3 scripts/liberty_compare.py OLD.lib NEW.lib 5``, and the group medians from its ``--summary`` mode.

What this comparison does not do: it compares with a rebuild and not with closing-08's views; it splits each port's worst path only, at SS only; and the arcs and paths marked "not traced" above have a measured change but no traced cause.
