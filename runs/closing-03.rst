Run closing-03
==============

A rerun of closing-02 from the ECO onward with commit 65d89cd. The build folder of closing-02 was copied without its sign-off, checks and views, so the stages up to detailed routing were kept by their content stamps and the ECO, final stage, views and sign-off ran from 65d89cd on a clean clone. The ECO kept the nets from the edge to the 11 port buffers free of hold buffers, and gave the two registers far from their leaf (``u_capture.in_data[87]`` at 110 um and ``in_data[89]`` at 87 um) a BUFx4 clock buffer each.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - closing-02
     - closing-03
   * - setup WNS, func at SS (sign-off)
     - -22.8 ps
     - passes (final report +16.9 ps)
   * - clock pin slew at TT (sign-off)
     - 62.8 ps
     - passes
   * - hold WNS at FF (sign-off)
     - +8.4 ps
     - -0.88 ps
   * - verdict
     - FAIL (clocks; slack, mutants open)
     - FAIL (slack; mutants open)

.. code-block:: text

   fail hold/func/FF: -0.00088 ns (at least 0), u_capture.in_data[81]$_DFF_P_/QN to u_capture.in_data[89]$_DFF_P_/SI
   fail hold/shift/FF: -0.00088 ns (at least 0), u_capture.in_data[81]$_DFF_P_/QN to u_capture.in_data[89]$_DFF_P_/SI

The new clock buffer of ``in_data[89]`` added about 30 ps of insertion (270.2 ps at FF against about 240 at its neighbours), and the hold repair, which saw the buffer's new net only on estimated wires, left its scan input 0.9 ps short. The flow's own final report also showed its ``snap_data[89]`` input 11.8 ps short in shift mode, which sign-off does not judge, because its shift mode holds the scan enable at 1. Commit 19cb6d9 moves such registers to the nearest leaf of the same tree instead, which adds no insertion delay.

The first run of the Liberty check
----------------------------------

``liberty-check`` ran for the first time here, on models written without the boundary driver and load (commit f533326). It failed at every corner, and its bad case (the FF model at SS) was refused.

.. code-block:: text

   FAIL tt: 984 port arcs compared, worst difference 223.15 ps (tap_cmd_valid hold), tolerance 0.234 ps, 223 outside
   FAIL   ring_out_data[0] setup flat 4826.02 model 4826.87 ps
   FAIL   ring_out_data[0] hold flat 161.93 model 169.75 ps

Every input arc agrees with the flat block to the printed digit. The outputs do not, for two causes:

* ``write_timing_model`` writes one delay table for each arc, the latest. The model therefore gives the maximum clock-to-output for hold as well, up to 274 ps later than the flat block's earliest at SS (``tap_cmd_valid``, whose earliest path is a reset path). A top that times hold from the models is optimistic by that much at the block's outputs.
* Outputs that share a driver inside the block (``tap_cmd_data[11]`` and ``[15]`` come from one flip-flop) are characterized with the other outputs unloaded, so the model is up to 32 ps early for setup there at SS. Outputs with a driver of their own agree within about 1 ps.

Neither is fixed in this run. The check stays in ``make signoff`` and is listed in ``signoff/pending``.
