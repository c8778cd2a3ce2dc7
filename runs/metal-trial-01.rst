Run metal-trial-01: a metal-only change on the spare cells
==========================================================

``make metal-trial metal-trial-signoff`` on 24 December 2026, on the final block of run closing-23, which carries release 1.2's 63 spare clusters. The trial is not released. ``flow/metal_eco.tcl`` is the start of the metal-only ECO stage of the next release.

The script picks a net of the handoff controller with at least 400 ps of setup slack at SS and 50 ps of hold at FF, driven by one logic gate and feeding a register, takes the nearest cluster with two free inverters, moves their inputs off the tie net and splices the pair into the net. No cell is added, removed or moved. It then routes only the touched nets (incremental global route, their wires destroyed, detailed route at four threads, 23 minutes, 0 violations), writes the database, DEF, netlist, SPEF and GDS under ``build/flow/metal/``, and times the path on the extracted wires.

.. code-block:: text

   net _020753_ driver _122645_/Y loads 1
   cluster 00 distance_um 24.8 spares spare_00_INVx2_0 spare_00_INVx2_1
   setup_ss_ps before 473.0 after 422.8
   hold_ff_ps before 51.5 after 73.7
   nets_routed 4

The net feeds ``u_handoff.tap_cmd_data[15]``. No register of the handoff controller has 100 ps of hold at FF (the best has about 99 ps), so the hold floor is 50 ps, which the added delay can only raise. The block's own worst paths are those of closing-23 before and after (setup +21.9 ps at SS, hold +9.8 ps at FF in the flow's timing).

``signoff run signoff/rfe_metal.toml --only frozen,equiv`` (2.5 minutes) judges the result against closing-23's final block, with the base layers, pins, outline and logic kept:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - PASS, 4 of 4: base layers, pins, outline and logic unchanged; cells added 0, removed 0, resized 0, moved 0; 4 nets rerouted (the spliced net, the two new nets and the tie net)
   * - ``equiv``
     - PASS, 6 of 6 against the synthesized netlist: 104 of 104 outputs, 13,993 of 13,993 registers, 1,303 of 1,303 macro inputs, every clock and reset, in the functional mode with ``scan_en`` and ``scan_mode`` at 0

The verdict is SIGNOFF PARTIAL, as ``--only`` gives. Not run on the trial block: the other sign-off checks (timing in both modes, routing, DRC, LVS), the changed path in shift mode, and the router's stop on a pin without an access point, which the ECO's route retries and this script does not.
