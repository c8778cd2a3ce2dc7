Runs closing-17 and closing-18
==============================

Two clean clones of commit ``cc40a5f``, on 24 December 2026, each with ``build/`` linked to its own empty folder under /var/cache and an empty home, ran ``make signoff SIGNOFF_FLAGS=--record`` side by side at the stages' pinned thread counts. ``cc40a5f`` changes one stage against release 1.1's first commit ``71fd5e2``: the floorplan removes the synthesized buffers that drive no port before the outline is judged. Both runs failed sign-off on slew and on port register skew, which the ECO of commit ``9346742`` then took on (``runs/closing-19.rst``).

The change
----------

Release 1.1's netlist started at 50.89% utilization in the die frozen at RTL freeze, above the 50 +- 0.5% band of the floorplan check, after the change for review item X7 had added about 176 um2 of cells. Of its 10,929 um2 of cells, 499 um2 were 6,846 BUFx2, the fanout trees that ABC's ``buffer -c`` builds before any cell has a place: 5,290 of them drive ten loads, and 3,057 are fed by another buffer. Placement's electrical repair removed about as many before building its own trees from the placed loads (6,750 in run signoff-04, specification section Sizes and margins). The floorplan stage now removes them at its start, except the 28 that drive a port, so that no two ports share a net. A first trial that removed all 6,846 put ``tap_cmd_data[10]`` and ``[11]`` on one net.

.. code-block:: text

   [INFO RSZ-0026] Removed 6818 buffers.
   flow: removed 6818 synthesized buffers that drive no port, 76246 instances left
   flow: core 164.376 x 247.590 um (40697.9 um2), die 166.536 x 249.750 um, utilization 49.67%

Flow stages (both runs)
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - closing-15 (``71fd5e2``)
     - closing-17 and closing-18 (``cc40a5f``)
   * - detailed placement, flow constraints at SS
     - +54.2 ps, 80,297 cells
     - +12.2 ps, 80,397 cells
   * - tree stage after repair, setup SS / hold FF
     - -38.5 ps (204 failing) / +9.7 ps
     - +15.9 ps (0 failing) / +9.3 ps
   * - global route after repair
     - +5.0 / +9.6 ps
     - +9.2 / +9.8 ps
   * - final, ``func`` setup SS / hold FF
     - +35.2 / +10.0 ps
     - +23.6 / +10.0 ps

The worst functional setup path of the final block is ``u_ring.access_addr[0]`` into ``u_ring.u_registers.table_word[6]`` (+23.6 ps): placement's repair drives the register file's address decode through four buffers of fanout 21, 6, 58 and 50, and the capture register is clocked 61 ps ahead of the launch register in the ring unit's part of the core tree.

The two runs compared
---------------------

.. list-table::
   :header-rows: 1

   * - file
     - closing-17 against closing-18
   * - ``1_synth.odb``, ``2_1_floorplan.odb``, ``2_floorplan.odb``, ``3_1_global.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_2_route.spef``
     - byte-equal
   * - ``1_synth.v``
     - differs only in the source path attributes, which name each clone's folder
   * - ``6_final.def``, ``6_final.v``
     - byte-equal
   * - ``6_final.gds``
     - equal once its 176 date records are set to zero (15,717,236 records)
   * - ``rfe.lef``
     - hash ``657b677b10c6`` in both, release 1.0's

closing-17's ECO stopped once in its first pass: ``openroad`` was killed by the kernel's out-of-memory handler at 18 GB (``Out of memory: Killed process ... (openroad.bin)``), while three ECO routings, closing-17's, closing-18's and the release 1.0 rebuild of run closing-21, ran at once on the 47 GB machine. Its ECO ran again from the kept detailed route, and its final DEF and netlist came out byte-equal to closing-18's. The release 1.0 rebuild was stopped and run again once the two ECOs had ended.

Sign-off (closing-18)
---------------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 31 pins over; worst _143027_/B1 0.3507 ns (at most 0.32), _143132_/B1 0.3506 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.054659 ns (at most 0.05), u_handoff.tap_cmd_data[1]$_SDFFCE_PN0P_/CLK at 0.2685, mean 0.3231; 5 of 365 port registers over
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL rfe (not signed off): 24 passed; failed: clocks, electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS was +23.6 ps in ``func`` and +229.4 ps in ``shift``, hold at FF +10.0 ps in both modes. closing-17's sign-off was stopped after its electrical check had failed the same way. The project checks were stopped before they ended.

Diagnosis
---------

Slew. All 31 pins are B1 inputs of one net, ``net6142``: a BUFx5 of placement's repair driving 89 mux selects in the handoff controller over a box of 17 x 18 um, 155 um of wire and 77 fF. The ECO sized its driver to BUFx6f in its first pass and BUFx8 in its second, and sign-off still read 350 ps at the far pins and 128 ps at the driver (``openroad`` on the final block with sign-off's SS SPEF): the slew comes from the wire's resistance, which a larger driver does not reduce. The ECO now hands the farther half of a slow net of more than 32 loads to a buffer of its own among them.

Port register skew. Sign-off counts each port register's clock arrival against the mean arrival of all of the clock's registers (323.1 ps at SS, the constraints' own ``mean_clock_arrival``), not against the mean of the port registers alone (303.3 ps). Against it the tree clocked 29 of the 365 core clock port registers more than 35 ps early, on six leaves: ``u_handoff.tap_cmd_data[3:0]`` 54.6 to 54.7 ps, ``tap_cmd_valid_reg`` 50.3 ps, the rest of ``tap_cmd_data`` 44 to 47 ps and six ``u_capture.in_data`` registers 37 ps. The ECO now puts a BUFx2 between such a leaf and its early port registers; on closing-18's final block, before routing, that took ``tap_cmd_data[0]`` from -54.7 to -28.7 ps.
