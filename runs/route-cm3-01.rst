Detailed route, fill and GDS
============================

``make gds layout-picture`` took the global route of grt-cm3-02 through detailed routing (8 threads,
at most 64 iterations), filler cells, the final database, DEF and netlist, an OpenRCX extraction
with the kit's one rule set, the flow's own timing of both modes on that extraction, and the GDS
stream. The first attempt stopped at once on ``DRT-0509``, because this OpenROAD takes the routing
layers only from ``set_routing_layers``. The first fill attempt stopped on ``DPL-0050 No fillers
found for RVTN``, because rows next to RVT cells need the RVT filler. Both were fixed in the scripts
and the stages ran again.

What the tools said
-------------------

::

   flow: global routes and 868 reserved M7 tracks found
   [INFO DRT-0199]   Number of violations = 20224.
   [INFO DRT-0199]   Number of violations = 2461.
   [INFO DRT-0199]   Number of violations = 1487.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 590263 um.
   flow: detailed route done, 0 violations left
   flow: 0 signal nets without wires
   detail_route: done in 3172 s
   flow: final_func setup_ss_wns_ps 40.1 setup_ss_tns_ps 0.0 hold_ff_wns_ps 2.7 hold_ff_tns_ps 0.0 ...
   flow: final_shift setup_ss_wns_ps 234.2 setup_ss_tns_ps 0.0 hold_ff_wns_ps 8.8 hold_ff_tns_ps 0.0 ...
   final: done in 475 s
   gds: done in 26 s

Wire by layer: M2 103,142 um, M3 255,365, M4 77,410, M5 120,657, M6 20,190, M7 13,496. The
865,909 vias are mostly V1 and V2 (258,414 and 501,720).

.. list-table::
   :header-rows: 1

   * - figure
     - grt-cm3-02 (global-route estimate)
     - route-cm3-01 (OpenRCX, one rule set)
   * - func setup WNS at SS (ps)
     - 24.7
     - 40.1
   * - func hold WNS at FF (ps)
     - 3.6
     - 2.7
   * - shift setup WNS at SS (ps)
     - 199.4
     - 234.2
   * - shift hold WNS at FF (ps)
     - 9.3
     - 8.8
   * - router violations
     -
     - 0

Diagnosis
---------

The router converged in seven passes, with no violation left and every signal net wired. Setup
came out 15 ps better than the global-route estimate, as on other ASAP7 blocks. The worst
functional setup path is inside the peak picker (``u_peak.probe[1]`` to ``u_peak.head_blocked``).
Hold at FF stays small (2.7 ps) on the flow's single-corner extraction, so the sign-off figure,
with its own minimum-RC extraction, decides whether a hold repair on the routed database is needed.

The GDS holds the kit's cell layouts and the fakeram macros as empty cells named by their LEF,
because the kit ships no layout for them. The stream warns that the reserved-track blockages
(M7, purpose BLK) have no GDS layer, which is expected, since they are routing blockages only.

Open
----

The flow's timing here rests on one typical extraction rule set for both corners. Sign-off extracts
again and times every mode at SS, TT and FF.
