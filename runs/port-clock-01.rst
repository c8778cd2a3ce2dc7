Run port-clock-01
=================

Runs closing-09 and closing-10 (the release 1.1 candidate, commit c0504cf) failed sign-off's ``clocks`` check on port register skew: 59.8 ps at SS against at most 50 ps (5% of the period), with five registers over. This run, on 23 December 2026, finds which registers those are and why, and tries a fix in the tree stage on closing-10's own placement.

Which registers are port registers
----------------------------------

The failing register named by sign-off is ``u_engine.u_port_b1.read_data[14]``, a bank read register, which no functional port reaches. Its only port path is ``scan_in[7]`` to its ``SI`` pin: it is the first register of scan chain 7. The chains are stitched in stripes from west to east and start and end by the south edge, where the scan ports sit, so every chain end is a port register in the functional mode, whose scan input and output budgets sign-off checks too.

A search in the netlist, forward from every data input and back from every output through cells that are neither registers nor macros, leaving out the clocks, the resets, ``scan_en`` and ``scan_mode``, finds 394 registers on ``core_clk`` and 202 on ``ring_clk``: the counts that sign-off gives. The search is ``port_clock_registers`` in ``flow/port_clock.tcl``.

Why they are late
-----------------

Clock arrival at SS against the mean of the 394 ``core_clk`` port registers, from closing-10's databases (the flow's own timer, placement estimate after the tree, the flow's extraction after the final stage):

.. list-table:: The latest port registers of closing-10
   :header-rows: 1

   * - register (chain end)
     - leaf
     - tree stage
     - final
   * - ``u_engine.u_port_b1.read_data[14]`` (head of chain 7)
     - ``clknet_leaf_256_engine_clk``
     - +96.5 ps
     - +81.4 ps
   * - ``u_engine.u_port_b1.read_data[1]`` (tail of chain 7)
     - ``clknet_leaf_255_engine_clk``
     - +92.4 ps
     - +78.5 ps
   * - ``u_engine.u_port_b1.read_data[9]`` (head of chain 8)
     - ``clknet_leaf_255_engine_clk``
     - +92.1 ps
     - +77.4 ps
   * - ``u_engine.u_read_crossbar.return_b[40]`` (tail of chain 8)
     - ``clknet_leaf_254_engine_clk``
     - +87.4 ps
     - +72.8 ps
   * - ``u_engine.u_port_b2.read_data[3]`` (head of chain 9)
     - ``clknet_leaf_254_engine_clk``
     - +87.0 ps
     - +72.1 ps
   * - ``u_capture.read_word[1][135]`` (tail of chain 0)
     - bank C1's register delay buffer
     - +72.9 ps
     - +68.3 ps

Sign-off, on its own extraction, put the first five at 52 to 60 ps; the flow's timer reads these offsets larger than sign-off does, at both stages. The chains that cross the FFT engine (7 to 14) start and end on engine registers by the south edge. The engine's clock gate sits in the middle of the die, at (93.7, 123.9) um, and its tree reaches the south edge through six buffers and long branches: the path to ``read_data[14]`` climbs from the root buffer at y = 61 um to the gate, comes down again, and ends on a 77 um wire from ``clkbuf_5_8__f_engine_clk`` at (107, 50) um to the leaf buffer at (71, 9) um, which arrives with 113 ps of slew at SS and costs 33 ps of wire and 33 ps in the leaf buffer. The engine's leaves near the top of the die arrive within 20 ps of the mean, but lie 160 um or more from these registers.

The tree stage's own estimate already showed the offsets, larger than the final ones, so the fault was that no step of the flow read them. Release 1.0 had 42.8 ps; which registers ended its chains was not compared.

The fix tried
-------------

``repair_port_clock`` (``flow/port_clock.tcl``), called in the tree stage after the macro clock taps and the register delays and before timing repair: for each port register later than 2.5% of its clock's period after the mean, the registers of its leaf that are late move to a tap buffer (``BUFx12f``, at the centre of those registers, so that the long wire is on its input), whose input is tapped one net higher on the leaf's own branch each round, never above the clock gate, for up to six rounds. A group that comes out earlier than the aim goes one net down again and stays there.

On closing-10's placement (``make cts global-route`` at commit 55fc0d2 in a copy of that build):

.. list-table:: Before and after the taps
   :header-rows: 1

   * - figure
     - closing-10
     - with the taps
   * - worst port register offset at SS, tree stage
     - +96.6 ps
     - +19.3 ps (20 late registers in 14 groups, 6 rounds)
   * - the same at global route
     - not reported
     - +17.2 ps
   * - ``func`` setup at SS after the tree stage's repair (flow timer)
     - +19.4 ps
     - +24.9 ps
   * - flow constraints' setup at SS after the tree stage
     - -30.3 ps
     - -46.0 ps, on ``scan_en`` into the ring unit's scan enables
   * - ``func`` setup at SS, global route
     - +13.0 ps
     - +5.8 ps, on ``snap_valid`` into ``u_capture.drop_length[10]``
   * - ``shift`` hold at FF, global route, before the ECO
     - -5.8 ps (107 endpoints)
     - -18.8 ps (285 endpoints), on ``snap_data`` into the capture unit

Twelve of the 14 groups ended tapped on ``clknet_0_engine_clk`` or ``clknet_1_0_0_engine_clk``, just below the engine's clock gate, each with a wire of up to 140 um on that net. The flow constraints' setup loss at the tree stage is on ``scan_en``, whose budget counts from the port register that the constraints take as their reference, and that register changed. The global route losses are on port paths, whose budgets count from the mean that the taps moved. The ECO repairs the hold misses; the setup loss stays.

What sign-off read
------------------

Runs closing-11 and closing-12 (``runs/closing-11.rst``) built commit 55fc0d2 to sign-off. Sign-off read the port register skew at SS as 57.2 ps, with 148 of 394 registers over, the tapped engine registers and the capture unit's input registers now more than 50 ps ahead of a mean 27 ps later than before; setup at SS fell to +3.0 ps and hold at FF to -0.3 ps. The flow's own final timing had read the worst offset as +21.8 ps. The taps were taken out again (commit 9302f38). The aim of 2.5% was not varied, and sharing one tap buffer between the groups that end on the same net was not tried.
