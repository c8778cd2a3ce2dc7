Run repeat-cts-01
=================

A probe of why two runs of the same flow inputs differ (run closing-08, section The two runs differ), on 23 December 2026. It is not part of release 1.0, and its change to ``flow/cts.tcl`` is not committed.

Set-up
------

Two clean clones of 4ff05e6, each with ``build/`` linked to its own folder, were given the stages up to placement of closing-08 (synthesis, floorplan, global and detailed placement, with their content stamps) and one change to ``flow/cts.tcl``: the lists of a bank's port and read registers, and the nets that the read register search walks, are put in the order of their names before use, in place of the order of their database handles. Both ran ``make cts`` side by side on four threads each. ``write_def`` of each 4_cts.odb was then compared, and so were the DEFs of the clock tree stage of closing-06 and closing-08.

Results
-------

.. list-table::
   :header-rows: 1

   * - comparison of the clock tree stage's DEF
     - differing lines
     - what differs
   * - closing-06 against closing-08 (committed script)
     - 1,441
     - delay buffers of bank C0 named in another order, and the nets and routes that follow from them
   * - two runs with the change
     - 8
     - the orientation of two cells at the same places, ``_144259_`` (OR2x2) and ``hold6793`` (a hold buffer), FS in one run and S in the other

Both runs with the change gave the stage figures of closing-08 exactly:

.. code-block:: text

   flow: cts_func setup_ss_wns_ps 8.7 setup_ss_tns_ps 0.0 hold_ff_wns_ps 7.6 hold_ff_tns_ps 0.0 setup_failing 0 hold_failing 0
   flow: cts_shift setup_ss_wns_ps 178.9 setup_ss_tns_ps 0.0 hold_ff_wns_ps -3.1 hold_ff_tns_ps -69.2 setup_failing 0 hold_failing 52

Reading
-------

The change removes the difference that the project's own script makes. Two cells still come out mirrored differently after the stage's repair, ``detailed_placement`` and ``optimize_mirroring``, which are the tool's own, so the change alone would not make the flow repeat exactly. Where in those commands the difference starts was not found. No full run with the change was made, so its effect on the routed block and on sign-off is not known.
