Run metal-trial-02: the metal-only change on release 1.2's final block
======================================================================

``make metal-trial metal-trial-signoff`` on 24 December 2026, on the final block of run closing-25 (release 1.2, commit ``06149a3``), in that run's clone. It repeats run metal-trial-01, which ran on closing-23's block, on the block that release 1.2 hands over. The trial is not released.

.. code-block:: text

   flow: 15 nets clear 400 ps of setup and 50 ps of hold
   flow: chose _020753_ driven by _122645_/Y
   flow: before: setup 473.2 ps at SS into u_handoff.tap_cmd_data[15]$_SDFFCE_PN0P_/D, hold 51.0 ps at FF into u_handoff.tap_cmd_data[15]$_SDFFCE_PN0P_/D
   flow: cluster 00 of 63 is nearest with both inverters free, 24.8 um from the net
   flow: spliced spare_00_INVx2_0 and spare_00_INVx2_1 ahead of 1 loads of _020753_
   flow: route done, 0 violations left
   flow: metal_after_func setup_ss_wns_ps 23.0 setup_ss_tns_ps 0.0 hold_ff_wns_ps 10.1 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: after: setup 418.4 ps at SS into u_handoff.tap_cmd_data[15]$_SDFFCE_PN0P_/D, hold 74.8 ps at FF into u_handoff.tap_cmd_data[15]$_SDFFCE_PN0P_/D

The script took the same net and cluster as in metal-trial-01. Routing the touched nets at four threads took most of the stage's 30 minutes, beside the CI run. The block's worst paths in the flow's timing are those of closing-25 (setup +23.0 ps at SS, hold +10.1 ps at FF).

``signoff run signoff/rfe_metal.toml --only frozen,equiv`` against closing-25's final block:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - PASS, 4 of 4: base layers, pins, outline and logic with 0 changes; cells added 0, removed 0, resized 0, moved 0; 4 nets rerouted
   * - ``equiv``
     - PASS, 6 of 6 against the synthesized netlist: 104 of 104 outputs, 13,993 of 13,993 registers, 1,303 of 1,303 macro inputs, every clock and reset, with ``scan_en`` and ``scan_mode`` at 0

The verdict is SIGNOFF PARTIAL, as ``--only`` gives. Not run on the trial block: the other sign-off checks (timing in both modes, routing, DRC, LVS) and the changed path in shift mode.
