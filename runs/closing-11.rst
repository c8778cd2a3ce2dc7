Runs closing-11 and closing-12
==============================

Two clean clones of commit 55fc0d2, the release 1.1 flow with the tree stage's port register taps of run port-clock-01, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff SIGNOFF_FLAGS=--record`` side by side on 23 December 2026, at the pinned thread counts (8 for synthesis, detailed routing and the ECO, 4 for the tree, global routing and the final stage). They were to be release 1.1's runs. Sign-off failed, and commit 9302f38 takes the taps out again, so the flow on main is that of closing-09 and closing-10 (commit c0504cf) once more.

The two builds
--------------

.. list-table::
   :header-rows: 1

   * - file
     - closing-11 against closing-12
   * - ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``
     - byte-equal (the first two also equal to the copy of closing-10's placement that run port-clock-01 carried on)
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.gds``
     - equal once its 157 date records are set to zero (15,746,708 records)
   * - ``6_final.spef``
     - differs in its date line
   * - sign-off figures
     - equal in every figure read below

Sign-off
--------

Both runs ended ``SIGNOFF FAIL rfe (not signed off): 24 passed; failed: slack; open: mutants, clocks``.

.. list-table:: Sign-off timing, worst slack
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - closing-09 setup / hold
   * - ``func`` SS
     - +3.0 ps
     - +12.3 ps
     - +24.0 / +19.2 ps
   * - ``func`` TT
     - +156.6 ps
     - +10.0 ps
     - +184.9 / +13.7 ps
   * - ``func`` FF
     - +239.8 ps
     - -0.3 ps
     - +243.2 / +9.8 ps
   * - ``shift`` SS
     - +142.2 ps
     - +12.3 ps
     - +135.1 / +19.2 ps
   * - ``shift`` FF
     - +294.8 ps
     - -0.3 ps
     - +287.4 / +9.8 ps

* The hold miss is one endpoint in each mode: ``u_capture.in_data[240]`` to ``u_capture.port_wdata[0][496]``, -0.34 ps in ``func`` and -0.31 ps in ``shift``. The flow's own final timing showed it too (-0.3 ps, one endpoint). The ECO's second pass had left every endpoint at +10 ps or more on its own extraction, so its route took the margin.
* The worst setup path is ``snap_valid`` into ``u_capture.drop_length[10]``, an input budget that counts from the port register that the constraints take as reference. On the flow's extraction that reference arrived 28 ps later than in closing-10 (386.4 against 358.4 ps at SS), and the root buffer ``clkbuf_0_core_clk`` took 62.9 ps against 42.6 ps.
* Port register skew, ``clocks``: 57.2 ps at SS against at most 50 ps, ``u_engine.u_port_b3.read_data[13]`` at 301.4 ps against a mean of 358.6 ps, with 148 of the 394 port registers over; 46.2 ps at TT and 41.6 ps at FF, with none over. In closing-09 it was 59.8 ps at SS with 5 over, against a mean of 331.9 ps. The flow's own final timing read the worst offset as +21.8 ps against a mean of 311.5 ps. The taps brought the late chain ends forward, but sign-off read the mean 27 ps later than before, and the tapped registers and the capture unit's input registers more than 50 ps ahead of it. Why sign-off's mean moved so far, when the flow's did not, was not found.
* ``mutants``: 25 of 30 caught, the same as before, open under its ``tool:`` row.
* Clock pin slew at TT: 49.1 ps (at most 60). Placed cells: 87,307. Power 72.2 mW at TT. IR drop 0.71%.

Of the project checks that ``make signoff`` runs after sign-off, closing-11 passed gate enables, scan flush, reset simulation, check-layout, check-m7, the bank path table, the Liberty check and the pin table check, and check-floorplan failed on its listed utilization item; the survivor proofs were stopped unfinished when the taps were taken out. closing-12's checks were stopped during the survivor proofs as well.

What it decided
---------------

The taps moved the failure and did not remove it, and cost 21 ps of setup at SS and 10 ps of hold at FF. They were taken out (commit 9302f38). Port register skew stays open in ``signoff/pending`` with its cause now known: scan chain ends on the engine's late south branches (run port-clock-01). The flow's own estimate of port register arrival does not track sign-off's, so a fix must be judged by sign-off's ``clocks`` check on a routed block, not by the flow's figure.
