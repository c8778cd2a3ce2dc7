Runs capture-12, flow-14-01 and signoff-14-01: release 1.4's layout
===================================================================

Release 1.4 changes the capture unit and the engine's ``STATUS`` (the estimate follows ``snap_req_lane`` until its first window, only a time-out moves the collection, a lane disabled after an estimate's first window ends that estimate and the windows captured before the disable, and an abandoned estimate shows its lane as running), and times ``scan_en`` at speed on the final block. The RTL change adds registers, so the block was laid out again from synthesis in its frozen die.

Run capture-12: release 1.2's final block in the capture mode
-------------------------------------------------------------

The new capture mode (``constraints/rfe_capture.sdc``: functional clocks in test mode, ``scan_en`` 200 ps after a ``core_clk`` edge and into the ``ring_clk`` flip-flops within one core period) was timed on release 1.2's final block (run base-12-02) with ``flow/mode_timing.tcl``, in a draft that left the resets free:

.. code-block:: text

   flow: capture12_capture setup_ss_wns_ps -42.3 setup_ss_tns_ps -7373.8 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 246 hold_failing 0

Every failing endpoint is an SE pin of the ring node's ``ring_clk`` flip-flops. The path runs from ``scan_en`` through six buffers of the scan enable tree, all RVT after the swap, and arrives at 969 ps against 927 ps. The swap judged them by the functional mode alone, in which ``scan_en`` is held at 0 and their slack is infinite. The fix: the swap keeps the scan enable tree, found by tracing the buffers from the ``scan_en`` port, and the flow's stages and sign-off time the capture mode.

Run flow-14-01: the whole flow
------------------------------

``make gds`` in an empty build at the content of commit ``23f6f50`` (RTL of ``a48c8fd``), at the pinned thread counts, from 14:15 to 15:47. The reset exceptions of the capture mode were taken out (``23f6f50``) after the route stages had read that file; they matched no path, since the mode holds both resets high, and the stages read the capture mode only for their reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, ``func``
     - setup at SS, ``capture``
     - hold at FF, ``func``
     - note
   * - synthesis
     -
     -
     -
     - 82,948 cells, 7.1% SLVT
   * - floorplan
     -
     -
     -
     - 49.66% utilization in the frozen die
   * - clock tree
     - +15.1 ps
     - -22.0 ps, 181 endpoints
     - +9.1 ps
     - 87,128 cells
   * - global route
     - +8.7 ps
     - +0.8 ps
     - +6.3 ps
     - 87,355 cells
   * - detailed route
     -
     -
     -
     - 0 violations, 30 minutes
   * - RVT swap
     - +20.2 ps
     -
     -
     - 682 scan enable buffers kept
   * - final
     - +15.9 ps
     - +15.9 ps
     - +10.0 ps
     - ECO: two passes, 0 router violations

The flow's own report of the final block in ``shift`` gives hold at FF of -2.6 ps on 29 endpoints, all ``u_capture.in_data[*]/D`` behind the snapshot ports. That report times the clock gates with SE at 1, which OpenSTA passes no edge through, so it takes its port budgets from the ungated registers; sign-off's own timing decides.
