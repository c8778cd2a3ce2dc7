Runs closing-25 and closing-26: release 1.2
===========================================

The release runs of release 1.2, on 24 December 2026. Two clean clones of commit ``06149a3``, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff SIGNOFF_FLAGS=--record`` side by side at the stages' pinned thread counts, from 15:21 to about 18:30. closing-25 is the first clone and closing-26 the second. The clones stood beside the locked copies, so sign-off's ``lock`` check ran and passed in both. ``signoff run signoff/rfe.toml -j 8 --release`` then ran on closing-26's build into its own folder.

Commit ``06149a3`` lowers the RVT swap's hold floor for flops from 25 to 5 ps (run trial-vt-floor). Every other input is that of run closing-24.

Flow stages
-----------

.. code-block:: text

   flow: 433 ports buffered                                            (detailed placement)
   flow: cts macro clock offset ff min 52.4 ps, ss min 88.7 ps
   flow: detailed route done, 0 violations left
   flow: 18019 cells moved to RVT (12510 flops), 2794 kept after a failed round
   flow: 0 ports buffered                                              (both ECO passes)
   flow: 0 shift endpoints buffered at their pins                      (both ECO passes)
   flow: 128 cells sized or added for setup and hold                   (ECO pass 1)
   flow: 11 cells sized or added for setup and hold                    (ECO pass 2)
   flow: final_func setup_ss_wns_ps 23.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 190.6 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

No port was buffered after detailed routing. Stage times in closing-25: synthesis 165 s, floorplan 20 s, global placement 242 s, detailed placement 133 s, clock tree 560 s, global route 578 s, detailed route 1,713 s, RVT swap 344 s, ECO 2,406 s, final 274 s, views about 13 minutes, sign-off 2,148 s.

The two runs compared
---------------------

.. list-table::
   :header-rows: 1

   * - file
     - closing-25 against closing-26
   * - ``1_synth.v``
     - equal but for the clone's folder in the source attributes
   * - ``1_synth.odb`` to ``5_2_route.odb``, ``5_2_vt.odb``
     - byte-equal
   * - ``5_3_eco_1.odb``, ``5_3_eco.odb``, ``6_final.odb``
     - differ in their bytes, as in release 1.1's runs
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``6_final.gds``
     - equal once the 177 date records are set to zero (15,701,287 records, ``python3 scripts/gds_compare.py``)
   * - views: ``rfe.lef``, ``rfe.v``, the six Liberty models, the six SDC files
     - byte-equal
   * - sign-off figures (``report.json``)
     - 105 of 106 equal; ``rtl_simulation_s``, the bench's run time, differs
   * - layout picture (``6_final_small.png``)
     - byte-equal

``scripts/gds_compare.py`` hashes each stream record by record with the date words of its BGNLIB and BGNSTR records set to zero. It reports two streams of different blocks (closing-23 against closing-24) as different and stops on a stream cut at 1 MB. The final DEF is also byte-equal to that of run trial-vt-floor, which carried closing-24's detailed route through the same swap.

Sign-off
--------

Both runs:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN rfe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``mutants`` check, retried in both runs, caught the same 25 of 30 mutants, so its ``tool:`` row stays in ``signoff/pending``. ``record`` is not applicable in a run that writes ``runs/signoff.csv``; the release run compares against it.

The release bars on closing-26's build, which admit nothing open:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF FAIL rfe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

They fail on ``mutants`` alone (25 of 30 caught again), with 28 checks passing, ``lock`` and ``record`` among them.

Project checks
--------------

Both runs, each check with its bad case refused:

.. code-block:: text

   checks: 11 passed, 0 open, 0 failed

``make check-spares`` on the final block:

.. code-block:: text

   ok   spare clusters complete: 63 of 63 clusters hold exactly their 14 planned cells
   ok   spare inputs tied: 1890 of 1890 spare input pins on their own cluster's tie net
   ok   spare outputs open: 819 of 819 spare output pins unconnected
   ok   spare share: 819 spares (ties aside) over 86511 logic cells, 0.95%, at least 0.80%
   ok   spare distance: largest 21.27 um from _134715_ at (120.56, 1.49) to cluster 06, 99th percentile 18.01 um, 0 of 86511 logic cells beyond 25.0 um
   PASS spare cells
   FAIL 1 misses: spare distance                  (bad case: the clusters of a 60 x 60 um square removed)

``make check-layout`` counts 86,511 logic cells (LVT 3,189, RVT 81,938, SLVT 1,384, 1.6%) with the 882 spares and ties apart, and a final utilization of 55.5%, 55.2% without the spares. ``make liberty-check`` finds every port's setup and hold within 0.00 ps of the flat block on 984 arcs at each of SS, TT and FF, and ``make pin-table`` finds the pin table unchanged.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (closing-20, leakage from closing-22)
     - release 1.2 (closing-25 and closing-26)
   * - setup at SS, ``func`` / ``shift``
     - +23.2 / +229.0 ps
     - +23.0 / +190.6 ps
   * - setup at TT / FF, ``func``
     - +194.0 / +283.3 ps
     - +206.6 / +258.9 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.0 / +10.0 ps
     - +10.2 / +10.2 ps
   * - hold at SS / TT
     - +16.6 / +14.0 ps
     - +22.1 / +14.5 ps
   * - port register skew at SS
     - 32.8 ps
     - 30.7 ps
   * - clock pin slew at TT
     - 53.0 ps
     - 54.4 ps
   * - least macro clock lead at FF after the tree (R12)
     - 50.2 ps
     - 52.4 ps
   * - bank paths: worst setup at SS, worst hold at FF, macro input hold at FF
     - +385.2, +12.2, +17.6 ps (closing-20)
     - +239.9, +11.9, +33.0 ps
   * - leakage at TT, sign-off (workload)
     - 2.287 mW
     - 2.233 mW
   * - leakage at SS, ``make leakage``: standard cells, all
     - 0.648 mW, 2.840 mW
     - 0.296 mW (0.286 without the spares), 2.487 mW
   * - leakage at TT, ``make leakage``: standard cells, all
     - 0.073 mW, 2.265 mW
     - 0.032 mW, 2.223 mW
   * - total power at TT (workload)
     - 72.08 mW
     - 71.79 mW
   * - logic cells (``make check-layout``), spares and ties apart
     - 86,616
     - 86,511, with 819 spares and 63 ties beside them
   * - LVT / RVT / SLVT logic cells
     - 19,659 / 64,404 / 2,553 (closing-22)
     - 3,189 / 81,938 / 1,384
   * - SLVT share
     - 2.9%
     - 1.6%
   * - placed cells (sign-off)
     - 86,616
     - 87,393
   * - utilization at the floorplan
     - 49.67%
     - 49.67%
   * - final utilization (sign-off), with and without spares
     - 55.2%
     - 55.5%, 55.2%
   * - spare coverage (``make check-spares``)
     - none
     - 63 clusters, 819 spares (0.95%), largest distance 21.27 um (at most 25)
   * - static IR drop, VDD
     - 0.65%
     - 0.64% (4.5 mV)
   * - wire length
     - 613,093 um
     - 612,054 um

The clock pin slew at TT rose from 53.0 to 54.4 ps, within the limit of 60. The swap leaves the clock network, and closing-24, with the same tree, gave 54.9 ps, so the rise comes from the tree built among the port buffers and spares. The worst bank path setup at SS fell from +385.2 to +239.9 ps (closing-24: +244.5 ps), because the RVT swap spends the slack of the bank paths as it does elsewhere. Every bank still reads in five cycles, the worst bank hold at FF is 0.3 ps below release 1.1's and above the ECO's 10 ps, and the macro input hold rose by 15.4 ps (``doc/bank_paths.rst``, generated in closing-25).

Leakage
-------

The standard cells' leakage at SS fell by 54% (0.648 to 0.296 mW, spares included). The block's total fell by 12% (2.840 to 2.487 mW), since the 17 macros' 2.19 mW, an estimate from their single Liberty view, are not changed by any cell swap, and half of the total is out of reach. What stays fast in the final block, by kind: 952 LVT cells of the clock network and the 433 LVT port buffers, kept by plan; 1,468 LVT flops and 1,373 SLVT logic cells on setup paths within 35 ps at SS or hold paths within 10 ps at FF, the swap's limits; 203 repair buffers and 129 other cells (run trial-vt-floor, whose final DEF equals these runs').

Liberty port arcs against release 1.1
-------------------------------------

The LEF abstract of both builds has the hash ``657b677b10c6``, release 1.1's, so the pin table is unchanged (``make pin-table`` passes). The Liberty models were compared with release 1.1's, rebuilt from closing-22's routed block by ``make views`` in a checkout of ``04605e4`` (release 1.1's flow, later documents only), by ``python3 scripts/liberty_compare.py OLD.lib NEW.lib 5`` and its ``--summary`` mode. An arc is compared at a 4 fF port load (clock to output) or by its largest constraint value (setup and hold).

.. list-table:: Arcs that moved by more than 5 ps, of 1,761 in each model
   :header-rows: 1

   * - corner
     - latest model
     - earliest model
   * - SS
     - 1,417
     - 1,418
   * - TT
     - 1,188
     - 1,188
   * - FF
     - 961
     - 963

``python3 scripts/port_paths.py OLD_VIEWS NEW_VIEWS --corner ss`` timed the worst path of every signal port at SS in each build (``rfe.v``, ``rfe.spef`` and ``rfe_func_ss.sdc`` of the views) and split it into the register's clock arrival and the data path, with the port buffer's delay and the RVT cells on the path. The clock arrivals moved by less than 5 ps on every group, so every change is in the data paths. The medians by port group at SS:

.. list-table:: Changes at SS (ps), release 1.2 against release 1.1
   :header-rows: 1
   :widths: 20 14 18 18 30

   * - ports
     - arc
     - model median (range)
     - data path, RVT cells on it (medians)
     - cause
   * - ``ring_in_data``
     - setup / hold
     - -23.0 / +10.1
     - -50.9; 4 to 2
     - the port buffer, placed before the tree, took the place of the hold buffers that release 1.1's tree stage put on the port net (``ring_in_data[3]``: one hold buffer and the port buffer, 92.4 ps, against two hold buffers, 102.8 ps)
   * - ``ring_in_valid``, ``ring_out_ready``, ``tap_cmd_ready``
     - setup
     - +85.6, +78.3, +64.3
     - +83.4, +80.8, +63.6; 5 to 7, 5 to 8, 4 to 5
     - the RVT swap on paths with hundreds of ps of slack against their budgets
   * - ``tap_sts_valid``, ``tap_sts_data``, ``snap_lane``, ``snap_last``
     - setup
     - +36.2, +16.4 (-8.8 to +54.0), +23.8, +11.0
     - +27.4, +6.3, +14.1, +8.3
     - the RVT swap, and for ``tap_sts_valid`` a port buffer of 66 ps at the centre of its loads
   * - ``snap_valid``, ``snap_data``, ``scan_in``
     - setup
     - -20.3, +4.5 (-56.4 to +48.0), +1.4 (-27.7 to +45.3)
     - -24.1, -7.3, +3.0
     - placement and repair around the port buffers; the spread of single arcs was not traced
   * - ``core_rst_n``, ``ring_rst_n``
     - setup (recovery) / hold (removal)
     - +19.7 / -20.0, +13.8 / -6.7
     - -0.1, 0.0 to the reset synchronizer
     - not traced: the worst path ends at the synchronizer, whose delay did not change, and the moved arcs lie elsewhere
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_in_ready``
     - clock to output
     - +26.3 (+10.4 to +60.8), +40.7, +42.9
     - +28.5, +36.7, +39.1; 1 to 2, 3 to 4, 3 to 4
     - the launch registers and the cells after them moved to RVT (``ring_out_data[32]``: SDFHx1 RVT, 127.8 ps from clock to QN)
   * - ``tap_cmd_data``, ``tap_cmd_valid``, ``tap_sts_ready``, ``snap_ready``, ``snap_req_lane``
     - clock to output
     - +35.7 (-4.5 to +52.0), +13.2, +36.1, +44.2, +43.5
     - +40.6, +16.9, +41.5, +50.4, +47.5
     - the RVT swap of the launch registers and of the output's own driver where it is not a named port buffer (below)
   * - ``scan_out``
     - clock to output
     - +51.0 (-14.6 to +89.1)
     - +50.9; 0 to 2
     - the chain ends and their ``scan_out_buffer_N`` (BUFx4f) moved to RVT, 18 ps more in the buffer alone
   * - ``core_clk``, ``ring_clk``
     - clock tree paths of the model
     - -7.5, +1.3
     -
     - the clock arrivals above

61 outputs are driven by a cell that the placement stage counted as the port's buffer, because one buffer or inverter drives the port and nothing else reads its net, but that is not named ``port_buffer_N``: 36 INVx1 of ``ring_out_data`` (RVT in both releases), the 16 ``scan_out_buffer_N`` and 9 buffers of placement's repair. The RVT swap leaves port buffers by name only, so it moved those 25 LVT drivers to RVT, against the specification's rule that port buffers keep their cells. Every port budget is still met (sign-off's ``slack`` check), and the Liberty models carry the change.

At FF in the earliest models, which a top reads for hold, the hold constraints rose most on ``snap_data`` (up to +24.1 ps), ``scan_in`` (up to +15.5), ``ring_in_data`` (up to +8.2) and ``tap_cmd_ready`` (+7.3), and the median clock to output arc of every output group rose, which adds hold margin at the top. A top that budgeted release 1.1's models must time its paths to those ports again with release 1.2's models.

What this comparison does not do: it splits each port's worst path only, at SS only; the arcs marked "not traced" have a measured change but no traced cause; ``port_paths.py`` was seen to fail on a views folder without its SPEF, on a SPEF it cannot read and on a path it cannot parse, and has no ``-bad`` target of its own.

What was not run or is open
---------------------------

* ``mutants`` stays open with its ``tool:`` row, as in release 1.1.
* The RVT swap leaves port buffers by name, so 25 output drivers that the placement stage counted as port buffers but that are not named ``port_buffer_N`` (the 16 ``scan_out_buffer_N`` and 9 buffers of placement's repair) moved to RVT, against the specification's rule that port buffers keep their cells. Every port budget is met, and the Liberty models carry the change.
* The spare flops' clock rule (design review Y2) has no check.
* The Liberty port arcs are split on each port's worst path at SS only (section Liberty port arcs against release 1.1).
