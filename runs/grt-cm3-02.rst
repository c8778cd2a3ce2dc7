Clock tree and global route with repair
=======================================

The tree stage ran again on the placed database of place-cm3-04 (``make cts``, 4 threads) with
two changes, and the global route stage (``make global-route``) now repairs timing on its own
parasitics. The run is recorded as cts-cm3-03 and grt-cm3-02.

Changes against cts-cm3-02 and grt-cm3-01:

* The tree stage repairs setup with a 15 ps margin instead of none, because global routing had
  taken 8 ps from the clock gate enables.
* The flow constraints are read with the scan ports' hold budgets 25 ps harder than sign-off's
  (``read_flow_constraints`` in ``flow/corners.tcl``). In shift mode OpenSTA passes no edge
  through a clock gate whose test enable is held high, so the mean clock arrival that the port
  budgets count from moved by more than 10 ps between the flow constraints and the shift mode's.
  The change stays out of ``constraints/rfe_flow.sdc`` because that file is an input of
  synthesis.
* After global routing, ``repair_design``, ``repair_timing -setup -setup_margin 10`` and
  ``repair_timing -hold -hold_margin 10`` run on global-route parasitics, followed by
  detailed placement and an incremental global route.

What the tools said
-------------------

::

   flow: cts_tree setup_ss_wns_ps -152.5 ... hold_ff_wns_ps -96.0 ... setup_failing 129 hold_failing 1230
   [INFO RSZ-0032] Inserted 4322 hold buffers.
   flow: cts macro clock offset ff min 51.9 ps, ss min 84.5 ps
   flow: cts_func setup_ss_wns_ps 19.1 setup_ss_tns_ps 0.0 hold_ff_wns_ps 7.5 ...
   flow: cts_shift setup_ss_wns_ps 161.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 ...
   flow: grt_routed setup_ss_wns_ps -3.8 setup_ss_tns_ps -3.8 hold_ff_wns_ps 1.9 ... setup_failing 1
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0032] Inserted 216 hold buffers.
   flow: grt setup_ss_wns_ps 21.7 setup_ss_tns_ps 0.0 hold_ff_wns_ps 7.4 ...
   flow: grt_cells wns_ps 21.7 tns_ps 0.0 failing_endpoints 0 cells 83619 cell_area_um2 12015.3 slvt_pct 2.8
   flow: grt_func setup_ss_wns_ps 24.7 setup_ss_tns_ps 0.0 hold_ff_wns_ps 3.6 ...
   flow: grt_shift setup_ss_wns_ps 199.4 setup_ss_tns_ps 0.0 hold_ff_wns_ps 9.3 ...
   Total          4728251       1003590           21.23%             0 /  0 /  0
   global_route: done in 925 s

.. list-table::
   :header-rows: 1

   * - figure
     - grt-cm3-01
     - grt-cm3-02
   * - func setup WNS at SS (ps)
     - -4.1
     - 24.7
   * - func hold WNS at FF (ps)
     - 1.0
     - 3.6
   * - shift setup WNS at SS (ps)
     - 192.9
     - 199.4
   * - shift hold WNS at FF (ps)
     - -0.8
     - 9.3
   * - overflow
     - 0
     - 0
   * - cells
     - 83,360
     - 83,619

Diagnosis
---------

The clock gate enable (``u_handoff.phase[1]`` to ``u_gate_peak.u_cell``) missed by 3.8 ps on the
first route and was met by one buffer that split its loads. The shift mode's hold at
``scan_in[1]`` went from -0.8 to +9.3 ps with the harder flow budget. The mode reports route the
block again from the tree database, so their hold figure (3.6 ps) differs from the stage's own
(7.4 ps) by the small changes of that route. The tree stage kept the macro clock offset at FF at
51.9 ps or more against the 45 ps of R12.

Open
----

The mode reports spend about ten minutes routing again, because they start from the database.
Detailed routing starts from this database.
