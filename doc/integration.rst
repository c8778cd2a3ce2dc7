Penstemon-RFE integration guide
===============================

``rfe`` is the reflection estimator of the receiver DSP, one flat ASAP7 block with 17 SRAM macros, clocked at 1.0 GHz on ``core_clk`` and 200 MHz on ``ring_clk``. This guide is for you if you place it in the switch chip. The ports and registers are described in the Penstemon-RFE interface guide, and the plan of the block in the Penstemon-RFE specification.

Figures that come from a run name it. They come from run closing-20, a release run of release 1.1 (``runs/closing-19.rst``): ``make signoff`` on a clean clone of commit ``cc40a5f`` with an empty build folder built the stages up to detailed routing, and the same clone at the release commit ``a4893b5``, whose changes are in the ECO stage alone, built the ECO, the final stage, the views, sign-off and the project checks. The release notes give the sign-off verdict. Figures marked as estimates rest on the typical-only views of the SRAM macros or on their assumed power, and the section Estimates lists them.

Placement and pins
------------------

The block is a rectangle of 166.536 x 249.750 um, 1.5 times as high as it is wide, whose long edge faces west towards the lane DSP cluster. The outline was fixed at RTL freeze and does not change with later RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - pins
     - count
     - edge
     - layers and span
   * - snapshot link
     - 265
     - west
     - M4 and M6 in turn, beside the capture banks
   * - tap command and status links
     - 68
     - west
     - M4 and M6 in turn, in the northern quarter
   * - register ring
     - 132
     - south
     - M5, in the western half
   * - clocks, resets and scan
     - 38
     - south
     - M5, east of the ring pins

The pins are spread evenly over their span, each on the nearest track of its layer. The tables below are generated from the abstract ``rfe.lef`` by ``make pin-table`` (``scripts/pin_table.py``), which you run again whenever the views change. The tables in this guide come from the abstract of run closing-20, and are identical to those of release 1.0's run closing-08.

.. include:: pin_table.rst

Layers and reserved tracks
--------------------------

The block routes signals and clocks on M2 to M7 (M1 inside cells) and leaves M8 and M9 to you. M7 runs north to south on a 64 nm pitch whose first track lies at x = 16 nm in the block's coordinates. Every third track from the first (x = 0.016 + 0.192k um, 868 of the 2,602 tracks) is left free for your lane buses, in the routing, the power grid and the abstract. Every M7 wire of the block, power included, is minimum width on an unreserved track, and no M7 shape of the block comes closer than 48 nm to the centre of a reserved track.

The tracks are counted in the block's own coordinates. You must therefore place the block at an x origin that puts its M7 grid on the chip's M7 tracks, or the reserved tracks will not line up with your lane buses.

Supply straps
-------------

The block's supply pins are its M7 straps, a VDD strap and a VSS strap on the two unreserved tracks after each reserved one. The pairs repeat every 168 tracks, so every pair sits at the same place between two reserved tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 14 10 40

   * - rail
     - layer
     - width (um)
     - pitch (um)
     - straps
     - centres (um)
   * - VDD
     - M7
     - 0.032
     - 10.752
     - 16
     - x = 3.152 to 164.432, each the first track after a reserved one
   * - VSS
     - M7
     - 0.032
     - 10.752
     - 16
     - x = 3.216 to 164.496, one track (0.064 um) east of each VDD strap

Every strap runs from y = 1.071 to 248.679 um. Under them the block has its own mesh on M5 (0.12 um wide) and M6 (0.288 um wide), both on a 5.4 um pitch, and rails on M1 and M2 along the rows.

Your M8 grid runs east to west over the block and must join every strap that it crosses, VDD stripes to the VDD straps and VSS stripes to the VSS straps. The block's IR drop was analysed with every strap held at the supply along its whole length, so the drop from your supply to the straps, including the drop along each strap between two of your M8 stripes, counts against the share that the block leaves to you.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block's static drop (estimate)
     - chip's budget
     - left to the top
   * - VDD
     - 0.65% (4.6 mV)
     - 3%
     - 2.35%
   * - VSS
     - 0.65% (4.5 mV)
     - 3%
     - 2.35%

The drop is that of sign-off in run closing-20, static and at the block's power in the bench workload at TT, which was 72.1 mW (estimate). The sign-off report gives 58.7 mW of it to the SRAM macros, counted from what their typical views state and the power assumed for each macro (3 mW for each 64x256 and 256x64 macro and 2 mW for each 256x32 macro). The worst VDD and VSS nodes are both at the clock tree buffer ``clkbuf_leaf_24_core_clk_regs``, at (67.6, 10.5) and (67.6, 10.8) um.

The block carries no decap cells. Its free sites hold plain filler, because the flow has no dynamic voltage drop analysis to size decoupling against and the kit's decap cells have not been taken through the block's DRC and LVS. The block's dynamic drop is not analysed, so you must provide the decoupling that its switching needs, at the top or in your package, and judge it with the block's activity in your own analysis.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz. They are asynchronous to each other, and every crossing inside the block is synchronized, so your trees need no relation between them. The block builds its own tree from each clock pin. The tree clocks the SRAM macros ahead of their port and read registers, by at least 45 ps at FF, so that the macros' input hold is met without hold buffers.

.. list-table:: Clock insertion delay in run closing-20 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - from the clock pin to
     - SS
     - TT
     - FF
   * - the ``core_clk`` register of mean arrival, early and late
     - 297.4 and 349.0
     - 225.3 and 263.2
     - 186.8 and 215.0
   * - the ``core_clk`` sinks in the model, least to most
     - 209.7 to 390.5
     - 163.5 to 293.8
     - 137.1 to 240.7
   * - the SRAM macros, earliest to latest (estimate)
     - 237.5 to 287.7
     - not reported
     - 148.4 to 188.6
   * - the ``ring_clk`` register of mean arrival, early and late
     - 90.9 and 107.9
     - 67.7 and 79.6
     - 54.8 and 63.7
   * - the ``ring_clk`` sinks in the model, least to most
     - 69.6 to 89.0
     - 54.3 to 69.1
     - 45.4 to 58.1

The register of mean arrival is the one that the port budgets count from, timed in the functional mode with the 5% derate. The model rows are the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``rfe_ss.lib``, ``rfe_tt.lib`` and ``rfe_ff.lib``, which carry no derate. The macro figures are those of the clock tree stage on placement parasitics, because the later stages report the macro clock only through the slack in the bank path table. At that stage every bank's macro was clocked 50.2 ps or more ahead of its port and read registers at FF.

Your clock tree must allow for the block's insertion delay. It must reach ``core_clk`` and ``ring_clk`` of ``rfe`` earlier than your own registers by the block's arrival at its register of mean arrival, at the corner at which you balance. A tree builder that balances macro insertion delays reads the model's clock tree paths for this. Otherwise the block's registers are clocked late by the whole insertion delay, which comes out of your share of the output budgets and puts hold at risk at the block's inputs, whose minimum delay is 0 ps. The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each clock pin, so you must drive each clock pin at least as strongly, from a buffer close to the pin.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers. The block was timed with the delays below as the share of the cycle that lies outside it, so your side of each link gets exactly that share. The minimum delay is 0 ps on every port.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 20 36 12 16 16

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - snapshot
     - ``snap_valid``, ``snap_last``, ``snap_lane``, ``snap_data``, ``snap_ready``, ``snap_req_lane``
     - ``core_clk``
     - 400 ps
     - 450 ps
   * - tap command and status
     - ``tap_cmd_*``, ``tap_sts_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
   * - scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 200 ps
     - 200 ps
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 1.0 ns
     - 1.0 ns

``snap_req_lane`` takes the tap link's 450 ps because it crosses the same lane DSP cluster. In the shift mode both clocks run at 100 MHz, the functional ports keep the budgets above, and every scan port gets 2.0 ns, a fifth of the shift period on each side.

The block was timed with these boundary conditions, which you should match at its edge by buffering the long wires to the lane DSP cluster.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - value
   * - input driver
     - ``BUFx4_ASAP7_75t_L`` on every input, clocks included
   * - output load
     - 4 fF on every output (a repeater input of about 0.6 fF and 15 um of stub)
   * - clock uncertainty
     - 30 ps for setup and 8 ps for hold, both modes
   * - corners
     - SS (0.63 V, 100 C), TT and FF, setup binding at SS and hold at FF

Resets
------

Each domain has its own active-low reset, and either can be asserted while the other runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - assertion
     - asynchronous, at any time
   * - shortest assertion
     - 20 ns, four cycles of ``ring_clk``
   * - release
     - while both clocks run, through two synchronizer stages, so the domain leaves reset at the second rising edge of its clock after the pin rises
   * - handshake outputs
     - ``snap_ready``, ``tap_cmd_valid`` and ``tap_sts_ready`` fall as soon as ``core_rst_n`` falls, and ``ring_in_ready`` and ``ring_out_valid`` as soon as ``ring_rst_n`` falls, without a clock edge
   * - assertion timing
     - ``core_rst_n`` reaches the synchronizer and the three core handshake outputs within 1 ns including the outputs' 450 ps budget, and ``ring_rst_n`` reaches its synchronizer and the two ring handshake outputs within 5 ns including their 2.0 ns budget
   * - after a core reset
     - ``CONTROL.ENABLE`` is 0 and the registers hold their reset values, so software must set the block up again, but the twiddle banks keep their contents
   * - scan mode
     - ``scan_mode`` bypasses both synchronizers, so each reset pin reaches the logic directly

The interface guide, section Resets, gives what each reset does to the links and the results.

Scan
----

The block has full scan over 16 chains, one for each pair of ports ``scan_in[i]`` and ``scan_out[i]``. Chains 0 to 14 are stitched after placement in vertical strips of equal count, from west to east in the order of their ports on the south edge, and chain 15 holds the ``ring_clk`` flip-flops alone. Every chain starts and ends on a register that a functional port reaches (in run closing-20, for chains 0 to 14, registers of the capture unit's drop length counter and of the handoff controller's status counters, the free ones nearest to each scan port; for chain 15, output registers of the ring node), so the scan ports are clocked with the same latency as the functional ports, from whose mean the budgets count. Every chain stays on one clock, so no chain needs a lockup latch. The scan flip-flop has only an inverted output, so a chain inverts its data at every stage, and a chain of odd length delivers the pattern inverted.

.. list-table:: Scan chains of run closing-20
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flip-flops
   * - 0 to 14
     - ``core_clk``
     - 13,662 in all, 910 or 911 a chain (910 in chains 0, 5 and 10)
   * - 15
     - ``ring_clk``
     - 324

``scan_mode`` is static and is changed only with both clocks stopped. ``scan_en`` selects the scan input of every flip-flop and opens every clock gate through its test enable. Change it at most 200 ps after a ``core_clk`` edge, and give no ``ring_clk`` edge within 1 ns of a change. Sign-off times it so in the mode ``capture`` (``constraints/rfe_capture.sdc``), with the functional clocks, ``scan_mode`` and both resets high and ``scan_en`` switching. There ``scan_en`` is an input without a clock, bounded from its port by a maximum delay of 800 ps less the mean clock arrival of the ``core_clk`` registers. The bound counts the clock latency and the 30 ps setup uncertainty at each flip-flop, so it is the check of a 200 ps input delay taken from that mean arrival. The ``ring_clk`` flip-flops take the same bound, which is tighter than the 1 ns before a ``ring_clk`` edge. The mode makes no hold check on ``scan_en``, so never change it before the ``core_clk`` edge. The hand-off constraints cover the modes ``func`` and ``shift`` only, and the at-speed figure holds at the block's ports. Run a test in this order:

1. Stop both clocks, with ``core_rst_n`` and ``ring_rst_n`` high.
2. Raise ``scan_mode``. From now on the reset pins act on the logic directly, so hold them high.
3. Raise ``scan_en``.
4. Shift with both clocks at 100 MHz, driving ``scan_in`` and sampling ``scan_out`` within the 2.0 ns budgets.
5. For each capture, lower ``scan_en``, give the capture clock pulses, and raise ``scan_en`` again before the next shift.
6. After the last shift, lower ``scan_en``, stop both clocks and lower ``scan_mode``.
7. Assert both resets for at least 20 ns with the clocks running, and release them.

The macros are clocked in shift and their port registers carry shift data, so a test can write any SRAM word, the twiddles included. You must therefore write the twiddles again after a test. ``make scan-flush`` shifts a pattern through every chain of a netlist in simulation and checks each chain's length and inversion.

Derates at the top
------------------

The Liberty models (``rfe_ss.lib`` and ``rfe_ss_min.lib`` and their TT and FF pairs) carry no derate. The block was signed off with 5% on-chip variation on cells and nets, and with 10% on the SRAM macros, whose views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - what
     - early
     - late
     - applied by
   * - the ``rfe`` instance, timed by its model
     - 0.95
     - 1.05
     - you, as ``set_timing_derate -cell_delay`` on the instance
   * - cells and nets inside the block, timed flat
     - 0.95
     - 1.05
     - ``rfe_func_*.sdc`` and ``rfe_shift_*.sdc``
   * - the SRAM macros, timed flat
     - 0.90
     - 1.10
     - ``rfe_func_*.sdc`` and ``rfe_shift_*.sdc``

The boundary paths of the block run between its ports and its registers, through an AND gate for the five handshake outputs, and none passes through a macro. The macros' extra derate therefore has nothing to act on in the model. Apply your own derate to the ``rfe`` instance as you do to your cells (for example ``set_timing_derate -cell_delay -late 1.05 [get_cells u_rfe]`` and ``-early 0.95``, where ``u_rfe`` is your instance). The early derate acts on the earliest model that you read with ``read_liberty -min``.

Software set-up
---------------

After a core reset, and after every scan test, set the block up in this order.

1. Write the twiddles into the ``TWIDDLE`` registers. They hold no reset value.
2. Write the registers of the interface guide, section Registers.
3. Set ``CONTROL.ENABLE``, and ``CONTROL.HANDOFF`` if the block is to move taps.

Disable in ``LANE_ENABLE`` every lane that is unused or has lost its link, so that the block never waits for it. Set ``WINDOW_LIMIT`` above the longest time your lane DSPs take to freeze and send a window, and ``STATUS_LIMIT`` above their longest status delay (at most 1,000 cycles by the interface guide, 2,048 at reset). ``PEAK_FLOOR`` and ``SEED`` are in units of the correlation sum, so you derive both from ``W`` and ``M`` as the interface guide shows under Tap link, and you write them again whenever you change ``WINDOWS`` or ``MAX_LAG``. ``WINDOW_TIMEOUTS`` and ``STATUS_TIMEOUTS`` tell you when a lane stopped answering, and ``HANDOFF_SKIPS`` when reports went without a handoff.

Spare cells
-----------

The block holds 63 clusters of spare cells for fixes in the metal layers alone: 819 spares and 63 tie cells, named ``spare_NN_CELL_K`` with the tie net ``spare_NN_tie`` of cluster ``NN``. They are in ``rfe.v``, the GDS and LVS, and every input, clock pins included, is tied low. The two spare flops of a cluster are SDFHx1 with SE and SI tied low, outside the scan chains, so ``scan_in`` to ``scan_out`` does not pass them. A metal-only change inside the block keeps its base layers, its outline and its pins, and so its abstract. Its netlist, SPEF and Liberty models change and are delivered again with it.

Hand-off views
--------------

You build the hand-off views with ``make views``, which writes them to ``build/views/`` from the routed database and checks them, and the pin tables with ``make pin-table``. None of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``rfe.gds``
     - The routed block as the flow streams it. The fakeram macros in it are empty cells named by their LEF, so you merge their layouts at the top.
   * - ``rfe.lef``
     - An abstract of class BLOCK the size of the die. Signal pins are on M4 and M6 on the west edge and on M5 on the south edge. The supply pins VDD and VSS are the M7 straps, which you join from M8. Each of M1 to M6 is obstructed over the whole block, except one routing pitch around every pin on that pin's layer. M7 is obstructed only over the block's own tracks, so no shape comes within 48 nm of the centre of a reserved track, and nothing is drawn on M8 or M9.
   * - ``rfe_ss.lib``, ``rfe_tt.lib``, ``rfe_ff.lib``
     - Latest timing models of cell ``rfe`` for setup, one per corner. Read each with ``read_liberty -max``. Their arcs start at the clock pins without a boundary driver or load and include the block's clock insertion delay. They carry no derate (section Derates at the top). The input checks, clock tree paths and transition tables are those of OpenROAD's ``write_timing_model``, written in a session with only that corner's Liberty loaded. Each output delay table is timed again on the flat block and its SPEF by ``scripts/liberty_tables.py``, at the pin's own capacitance plus port loads of 0, 1, 2, 4, 8, 16, 32, 64, 128 and 256 fF, with every output at the same port load. Every output port has its own driver, and no net inside the block reads a port net, so each output's delay depends only on its own load. ``make liberty-check`` times every corner's two models and the flat block with one boundary (4 fF on every output, no input transition, zero port delays) and requires every port's setup and hold slack to agree within 0.01 ps. Since 4 fF is a table point, it does not judge the interpolation between points.
   * - ``rfe_ss_min.lib``, ``rfe_tt_min.lib``, ``rfe_ff_min.lib``
     - Earliest timing models for hold, the same cell with the earliest path in each output delay table. Read each with ``read_liberty -min`` beside the latest model of its corner. Where OpenSTA gives an earliest arrival later than the latest one (a few points at 256 fF), the two models swap them, so that each stays on its safe side.
   * - ``rfe.spef``
     - Parasitics of the kit's single extraction rule set, for all three corners.
   * - ``rfe.v``
     - The flat netlist of standard cells, tie cells and the 17 macros, without the cells that have no signal pin (taps, fillers and decaps) and without supply ports.
   * - ``rfe_func_ss.sdc`` and the other five
     - One SDC per mode and corner, with each port budget written as a plain number that includes that corner's mean clock arrival at the block's registers, and with the derates of cells, nets and macros. Use them with ``rfe.v`` and ``rfe.spef`` at the matching corner when you time the block on its own. They name pins of the reset synchronizers and set the OpenSTA variable ``sta_preset_clear_arcs_enabled``, which times the asynchronous reset assertion.

The bank path table of the routed block is the Penstemon-RFE bank path table, which ``make bank-paths`` generates.

Estimates
---------

The SRAM macros have a typical Liberty view only, and their power is assumed. The figures below rest on one or the other and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - rests on
   * - every setup and hold slack of a path that starts or ends at a macro, and the bank path table
     - the typical view, derated by 10%
   * - the clock insertion delay to the macros
     - the typical view's clock pin load
   * - the block's power at the workload
     - the assumed macro power and the macros' typical views
   * - the static IR drop of each rail and the share of the 3% left to the top
     - the same macro power
