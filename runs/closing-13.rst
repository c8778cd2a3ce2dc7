Runs closing-13 and closing-14
==============================

The first release runs of release 1.1 with the scan chain ends on port registers, on 23 December 2026. Two clean clones of commit ``8cce197``, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff SIGNOFF_FLAGS=--record`` side by side at the stages' pinned thread counts. closing-13 is the first clone and closing-14 the second.

The change
----------

Runs closing-09 and closing-10 failed sign-off's port register skew (59.8 ps at SS, at most 50) because the scan chains crossing the FFT engine started and ended on engine registers by the south edge, where the engine's gated tree arrives last, and ``scan_in`` to ``SI`` and ``QN`` to ``scan_out`` make every chain end a port register (run port-clock-01). Commit ``8cce197`` makes the scan stitch (``flow/scan_stitch.tcl``) start and end each chain on a register that a functional port reaches already, of the chain's own clock and no synchronizer first stage, the free one nearest to the chain's scan port. The chain ends leave the strips before the strips are cut, so the chain lengths stay within one flip-flop of each other, and a ``BUFx4f`` beside each end's neighbour drives the long link into and out of the strip, so that no functional net carries that wire. The scan enables of the chain ends take leaves of their own. The stitch's log of closing-13:

.. code-block:: text

   flow: scan flops: 13662 on core_clk, 324 on ring_clk
   flow: port registers that may end a chain: 364 on core_clk, 200 on ring_clk
   flow: chain  0:  910 flops, u_capture.in_data\[11\]$_DFF_P_ to u_capture.in_data\[0\]$_DFF_P_
   ...
   flow: chain 14:  911 flops, u_capture.in_data\[90\]$_DFF_P_ to u_capture.in_data\[25\]$_DFF_P_
   flow: chain 15:  324 flops, u_ring.ring_out_data\[31\]$_DFFE_PP_ to u_ring.ring_out_data\[28\]$_DFFE_PP_
   flow: chain lengths 910 911 911 911 911 910 911 911 911 911 910 911 911 911 911 324

The 364 and 200 registers and the 30 and 2 chain ends make the 394 ``core_clk`` and 202 ``ring_clk`` port registers that sign-off counted in closing-09, so the search finds sign-off's set less the chain ends. Every core chain now starts and ends on an input register of the capture unit by the snapshot pins, and chain 15 on output registers of the ring node.

At the tree stage, on placement parasitics and the flow's own timer (the procedure of run port-clock-01, run on a build of the same placement, whose ``4_cts.odb`` is byte-equal to closing-13's), the worst ``core_clk`` port register is ``u_capture.snap_req_lane[0]`` at +34.6 ps from the mean of 365 registers (closing-10: +96.5 ps, on the head of chain 7), and the worst ``ring_clk`` one is 12.3 ps early.

Flow stages
-----------

Both runs took the same time at every stage within a few seconds: synthesis 156 s, global placement 747 s, detailed placement 121 s, the clock tree 480 s, global routing 426 s, detailed routing 1,761 s, the ECO 2,194 s and the final stage 246 s. The final timing in the flow's own set-up was the same in both:

.. code-block:: text

   flow: cts_func setup_ss_wns_ps 19.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps 9.7 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: grt_func setup_ss_wns_ps 10.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps 4.3 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: 74 ports buffered
   flow: 322 cells sized or added for setup and hold        (first ECO pass)
   flow: 33 cells sized or added for setup and hold         (second ECO pass)
   flow: final_func setup_ss_wns_ps -7.2 setup_ss_tns_ps -7.2 hold_ff_wns_ps 10.0 hold_ff_tns_ps 0.0 setup_failing 1 hold_failing 0
   flow: final_shift setup_ss_wns_ps 152.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps -11.0 hold_ff_tns_ps -816.6 setup_failing 0 hold_failing 171

The tree stage's functional figures are those of closing-10 to the tenth of a picosecond (+19.4 and +9.7 ps). The flow's report of shift mode times with the clock gates' test enables at 1 and is not sign-off's figure (run margins-01).

The two runs compared
---------------------

closing-14 was stopped in the views, so its sign-off did not run. Its build was compared with closing-13's before its ECO was run again (closing-16, ``runs/closing-15.rst``):

.. list-table::
   :header-rows: 1

   * - file
     - closing-13 against closing-14
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``
     - byte-equal
   * - ``1_synth.v``
     - differs only in the source paths of its attributes, which name each clone's folder
   * - ``5_3_eco.odb``, ``6_final.odb``
     - differ in their bytes, as in closing-09 and closing-10
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``6_final.gds``
     - equal once the 159 date records are set to zero (15,742,024 records)

Sign-off
--------

Sign-off ran in closing-13 and was stopped after these checks had reported, before ``mutants`` finished, to rebuild the ECO with the fix below:

.. code-block:: text

   PASS  size, structure, crossings, design, placement, bench, equiv, coverage, lvs, parasitics, electrical, corners, grid, power
   FAIL  slack        41 of 42 items passed, 402 s
           fail setup/func/SS: -0.008996 ns (at least 0), snap_valid to u_capture.drop_length[13]$_SDFFE_PN0P_/D; 1 of 29263 endpoints miss, by 0.008996 ns in all
   PASS  exceptions   3 of 3 items passed, 1081 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  constrained  19 of 19 items passed, 1081 s
   PASS  sdc          21 of 21 items passed, 1082 s

The port register skew passes at SS, TT and FF. The run was stopped before sign-off wrote its report, so the skew figure of closing-13 is not recorded. closing-16, whose clock tree is the same database, gives 45.5 ps at SS with none of 365 port registers over (``runs/closing-15.rst``).

The setup miss
--------------

The one miss is the worst path of closing-09 again, the input ``snap_valid`` into the capture unit's drop length counter. The flow's own final timing gives -7.2 ps on it, and on the same path:

.. list-table:: ``snap_valid`` to ``u_capture.drop_length[13]`` at SS, the flow's timer (ps)
   :header-rows: 1

   * - figure
     - tree stage
     - final stage
   * - reference register's clock (launch)
     - 379.4
     - 370.9
   * - capture clock
     - 293.2
     - 283.5
   * - data path from the port
     - 440.6
     - 465.6
   * - slack
     - +19.4
     - -7.2

The clock skew between the budget's reference and the capture register stayed at about 87 ps. The data path grew by 25 ps: the ECO's port buffer ``eco_port_buffer_59`` (``BUFx6f``, 33.4 ps) stands among the loads, 99 um of wire from the pin, and the counter's carry chain behind it is four RVT cells (``OR3x1``, ``OR3x1``, ``XOR2x2``, ``AND2x2``, 202 ps together) that the ECO's sizing left as they were. closing-09 had +24.6 ps on the same path after the same tree stage figures; why its ECO ended 31.8 ps better was not found, since its build is gone.

The fix, in commit ``71fd5e2``, is a step of the ECO after its setup sizing: the logic cells of the worst path of each functional endpoint still within the 15 ps setup margin at SS are swapped to their SLVT twins with ``replace_cell``. An SLVT cell has the footprint and pins of its LVT or RVT twin, so no cell moves and no wire changes. On closing-13's final database, with the constraints read after the extraction as the ECO reads them, the step swapped 12 cells and gave:

.. code-block:: text

   before: u_capture.drop_length[13]$_SDFFE_PN0P_/D   -7.2 ps
   after:  worst core_clk setup u_handoff.report_value[6][10]$_DFFE_PP_/D   +35.2 ps
           worst core_clk hold at FF u_engine.u_sequencer.nrm_rd$_SDFF_PN0_/SI   +10.0 ps (unchanged)

closing-15 and closing-16 build the ECO onward again with that step.
