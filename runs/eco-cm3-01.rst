ECO on the routed block
=======================

The ECO stage (``make eco``, ``flow/eco.tcl``) runs between detailed routing and fill on
``5_2_route.odb`` of route-cm3-01. It mends the misses of signoff-01 that the routed database can
take without a new placement: the 14 ports that reach logic without a buffer, the two pins over the
320 ps slew limit at SS, and the 485 clock pins over 60 ps at TT. Every placed cell is locked while
the new and resized cells are legalized, the wires of the touched nets are destroyed, and the router
runs again from the stored guides with incremental global routing.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - attempt
     - change
     - result
   * - 1
     - Extraction in the same session, port buffers (BUFx4 RVT) beside the ports, clock delay buffers left alone.
     - Stopped after 1,445 s. The detailed route reported ``checkConnectivity break`` on about 10,000 nets and over a million violations in its first pass, because extraction drops the router's patches from the database.
   * - 2
     - Extraction in a session of its own (``flow/eco_extract.tcl``), and the 46 clock delay buffers with more than 16 sinks made BUFx4 RVT.
     - Routed clean in 1,893 s (580, 11, 1, 0 violations). The flow's own timing then showed func setup at -14.7 ps on ``snap_valid`` into ``u_capture.drop_length[8]`` and -3.0 ps at the ``u_gate_capture`` enable, because the BUFx4 beside the ``snap_valid`` port drove the 26.5 fF wire across to the capture unit in 60 ps.
   * - 3
     - An input's buffer is a BUFx6f LVT placed at the centre of its loads, so that the long wire stays on the outside driver.
     - See below.

What the tools said (attempt 2)
-------------------------------

::

   flow: 14 ports buffered
   flow:   place5096: BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for place5095/A
   flow:   _089278_: INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R for place3982/A
   flow: 2 drivers sized up
   flow: 46 clock delay buffers made BUFx4
   [INFO DRT-0199]   Number of violations = 580.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   flow: final_func setup_ss_wns_ps -14.7 setup_ss_tns_ps -17.6 hold_ff_wns_ps 2.6 hold_ff_tns_ps 0.0 setup_failing 2 hold_failing 0

What the tools said (attempt 3)
-------------------------------

::

   flow: 14 ports buffered
   flow: 2 drivers sized up
   flow: 46 clock delay buffers made BUFx4
   [INFO DRT-0199]   Number of violations = 555.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   flow: ECO route done, 0 violations left
   eco: done in 1645 s
   flow: final_func setup_ss_wns_ps 40.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps 2.6 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: final_shift setup_ss_wns_ps 220.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps 8.8 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0

.. list-table::
   :header-rows: 1

   * - figure (flow timing on OpenRCX)
     - route-cm3-01
     - attempt 2
     - attempt 3
   * - func setup WNS at SS (ps)
     - 40.1
     - -14.7
     - 40.2
   * - func hold WNS at FF (ps)
     - 2.7
     - 2.6
     - 2.6
   * - shift setup WNS at SS (ps)
     - 234.2
     - 
     - 220.9
   * - shift hold WNS at FF (ps)
     - 8.8
     - 
     - 8.8
   * - router violations
     - 0
     - 0
     - 0

With the buffer among its loads, the ``snap_valid`` path came back to the slack it had before the
ECO. The sign-off of this database is run signoff-02.
