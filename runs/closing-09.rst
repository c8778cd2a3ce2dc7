Runs closing-09 and closing-10
==============================

The release runs of release 1.1, on 23 December 2026. Two clean clones of the main branch, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff SIGNOFF_FLAGS=--record`` side by side at the stages' pinned thread counts (8 for synthesis, detailed routing and the ECO, 4 for the clock tree, global routing and the final stage). Both started from commit ``df1b772``, the last commit that changes an input of a flow stage. While the flow ran, both clones were moved forward to ``c0504cf``, whose later commits change only the bench, its cases, the reference model and documents, so every flow stage is that commit's, as its content stamps show. closing-09 is the first clone and closing-10 the second.

Flow stages
-----------

Both runs took the same time at every stage within a few seconds: synthesis 119 s, global placement 597 s, the clock tree 398 s, global routing 313 s, detailed routing 1,653 s, the ECO in two passes 1,813 s, the final stage 210 s, and the views about 13 minutes. Their final timing in the flow's own set-up was the same:

.. code-block:: text

   flow: 20 tree end buffers split
   flow: cts macro clock offset ff min 54.4 ps, ss min 77.3 ps
   flow: 63 ports buffered
   flow: 263 cells sized or added for setup and hold        (first ECO pass)
   flow: 7 cells sized or added for setup and hold          (second ECO pass)
   flow: final_func setup_ss_wns_ps 24.6 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 135.1 setup_ss_tns_ps 0.0 hold_ff_wns_ps -1.7 hold_ff_tns_ps -18.2 setup_failing 0 hold_failing 16

The flow's report of shift mode times with the clock gates' test enables at 1, which leaves the gated registers untimed and counts the port budgets from the ungated ones (run margins-01). Its -1.7 ps is not sign-off's figure, which follows below.

The two runs compared
---------------------

.. list-table::
   :header-rows: 1

   * - file
     - closing-09 against closing-10
   * - ``1_synth.v``
     - differs only in the source paths of its attributes, which name each clone's folder; ``1_synth.odb`` is byte-equal
   * - ``2_floorplan.odb`` to ``5_2_route.odb`` (floorplan, placement, the tree, global and detailed routing)
     - byte-equal
   * - ``5_3_eco_1.odb``, ``5_3_eco.odb``, ``6_final.odb``
     - differ in their bytes; the DEF written from ``5_3_eco.odb`` is byte-equal
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.spef``
     - differs only in its ``*DATE`` line
   * - ``6_final.gds``
     - 632 bytes differ, all in the 158 date records; with those set to zero the streams are equal (15,716,121 records)
   * - Liberty models at SS, TT and FF, latest and earliest
     - every one of the 1,761 arcs of each model equal (``scripts/liberty_compare.py`` at 0 ps)
   * - pin table from the LEF abstract
     - equal, from a LEF whose hash (``657b677b10c6``) is release 1.0's

The ODB files written after the ECO hold something that differs between runs although the layout and netlist written from them do not. What it is was not found.

Against release 1.0
-------------------

The pin table generated from the abstract is identical to release 1.0's, because the LEF abstract itself is byte-equal to closing-08's. The die is the frozen one.

``scripts/liberty_compare.py`` compares each arc at a 4 fF port load (clock-to-output) or by its largest constraint value (setup and hold) with closing-08's models. At SS 1,561 of the 1,761 arcs moved by more than 5 ps, at FF 1,219. Two builds of release 1.0's own inputs, closing-06 and closing-08, already differed by more than 5 ps on 296 arcs at SS, so part of every change below is the run-to-run spread that release 1.1 removes. The changes by port group at SS (median, and the range):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - change at SS (ps)
     - cause
   * - ``tap_cmd_data``
     - clock to output
     - -27.5 (-63.2 to -5.0)
     - each output now has its own port buffer from the internal net, in place of an INVx1 that also drove logic inside the block and, for bits 15 to 11, the buffers to the other ports
   * - ``tap_sts_ready``
     - clock to output
     - +63.0
     - the port buffer now stands between the AND with the reset synchronizer and the pin, because 11 cells inside the block read the port net in release 1.0
   * - ``ring_out_data``, ``snap_req_lane``
     - clock to output
     - +16.1 (-16.4 to +44.0), +15.1 (-47.4 to +48.1)
     - the same port buffer, added where the port net was read inside the block
   * - ``tap_cmd_valid``, ``snap_ready``, ``ring_out_valid``
     - clock to output
     - +19.7, +14.0, -26.0
     - a different clock tree: the end buffers above ten leaf buffers are split, and the core clock's insertion at SS fell by 13.2 ps
   * - ``snap_data``, ``snap_lane``, ``snap_valid``, ``snap_last``
     - setup / hold constraint
     - -23.3 / +21.9 for ``snap_data`` (-76.6 to +73.4 over both)
     - hold buffers of the two-pass ECO on the input paths to the capture unit's port registers, whose hold at FF release 1.0 left at +4.2 ps, lengthen the data path, so the setup constraint falls and the hold constraint rises by about the same amount
   * - ``tap_sts_data``, ``ring_in_data``, ``scan_in``
     - setup / hold constraint
     - -25.0 / +29.6, -11.1 / +7.3, +20.5 / -27.1
     - the same, and a different tree
   * - ``core_rst_n``, ``ring_rst_n``
     - setup / hold constraint
     - +29.0 / -31.2, +46.8 / -16.8
     - a different tree to the reset synchronizers' fan-out

The full lists are written by ``python3 scripts/liberty_compare.py OLD.lib NEW.lib 5`` from the two builds' views. A chip that budgeted release 1.0's input constraints keeps its margins on setup, loses up to 73 ps on the hold of the snapshot and tap status inputs at SS (32 ps at FF), and gains up to 63 ps on ``tap_cmd_data``.

Sign-off
--------

Sign-off ran in both clones as part of ``make signoff``. The checks that had finished when this record was written gave the same results in both runs:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.059816 ns (at most 0.05), u_engine.u_port_b1.read_data[14]$_DFFE_PP_/CLK at 0.3917, mean 0.3319; 5 of 394 port registers over
           fail port_skew/func/TT/core_clk: 0.053756 ns (at most 0.05), ... 2 of 394 port registers over
           fail port_skew/func/FF/core_clk: 0.052014 ns (at most 0.05), ... 1 of 394 port registers over

Also passed in both: electrical, parasitics, corners, power, macros, IR drop, exceptions, constrained, sdc, routing, grid, placement, crossings, design, equivalence, bench, coverage, LVS, size, structure, DRC, gatesim, rtl and goals. closing-09's verdict, with the pending list of its commit, which did not yet hold the port skew row:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1546 s
   SIGNOFF FAIL rfe (not signed off): 25 passed; failed: clocks; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project checks that had finished in closing-09 when this record was written: gate enables, scan flush (16 chains), the four-state reset simulation, ``check-layout`` and ``check-m7`` passed, each with its bad case refused, and ``check-floorplan`` failed on the utilization item listed in ``signoff/pending``. The bank path table, the Liberty check, the pin table check and the survivor proofs, and the release bars, had not finished, and their results are not part of this record. The session ended before they finished. In the next session the same clone and build ran them again (``make bank-paths bank-paths-bad liberty-check liberty-check-bad pin-table pin-table-bad survivor-proofs survivor-proofs-bad``, each keeping the stages whose inputs were unchanged), and all four passed, each with its bad case refused. The bank path table of closing-09's routed block (``doc/bank_paths.rst``) gives every work and twiddle bank five read stages, the farthest bank B0 at +403.3 ps of setup at SS, and the worst macro input hold at FF +15.9 ps at ``u_bank_b2.u_macro/ce_in``. The Liberty models agree with the flat block within 0.00 ps on all 984 port arcs at SS, TT and FF. The pin table is the committed one, unchanged. The survivor proofs gave the expected verdict in all 6 proofs and all 3 bad mutations. The release bars were not run.

.. list-table:: Sign-off timing (ps), the same in both runs
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +24.0
     - +184.9
     - +243.2
     - +19.2
     - +13.7
     - +9.8
   * - ``shift``
     - +135.1
     - +231.9
     - +287.4
     - +19.2
     - +13.7
     - +9.8
   * - ``func``, release 1.0 (closing-08)
     - +29.8
     - +192.4
     - +279.2
     - +20.9
     - +14.7
     - +4.2

The worst setup path at SS runs from ``u_core_reset_sync.stage[1]`` to ``u_core_state_sync.stage[0]``, the reset state crossing under its ``set_max_delay``. The worst hold path at FF ends at ``u_ring.u_registers.cfg_peak_floor[24]``. The hold at FF is within 0.2 ps of the 10 ps that the ECO aims at.

The port skew miss: ``u_engine.u_port_b1.read_data[14]`` and four more read registers of bank B1 sit on the leaf ``clknet_leaf_256_engine_clk``, driven by a BUFx12f with 20 sinks, where the leaf of these registers in closing-08 had 6. They are clocked about 60 ps after the mean of the port registers at SS. The leaf is not one of the split end buffers, so the clustering of the new placement is the likely cause, which was not confirmed. The miss stands in ``signoff/pending``.

Not checked
-----------

The ODB difference after the ECO was not explained. The release bars (``signoff run --release``) were not run. Release 1.1 is therefore not released.
