Design review
=============

The plan of the block was reviewed before any design work by reviewers who had only the requirements and the plan. They worked concrete cases through it for three kinds of failure (ordinary operation; limits, errors and mode changes; budgets) and reported only faults they could show. Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. A test named here that has not passed yet is listed in ``tb/pending`` or ``signoff/pending``.

The reviewers also worked these through and found them sound: conflict-free bank maps in all five stages, for the loader and for the cross-spectrum pairs (by enumeration), the digit-reversed output order, the packing identity, the macro area, the pin counts against the edges, the outline at 50%, the five-cycle read path with the farthest bank about 140 um away, the 64-bit accumulator at 1,024 windows, and an IR drop under 1% when fed at the M7 pins.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A unit's clock gate is shut when reset is asserted (its enable resets to 0), so its flops never see an edge, never take their synchronous reset and stay unknown; ``tap_cmd_valid`` can come up 1 with random data.
     - high
     - Every clock gate's enable is the unit's ``clock_enable`` ORed with the domain's in-reset signal (``rfe``).
     - bench run ``test=reset_core`` (reset while idle and while busy); four-state reset simulation in Icarus
   * - R2
     - At a lane change, windows of the old lane already captured, and one preloaded into set A, are accumulated into the next lane's estimate: 25% of lane 3's windows at W = 8 came from lane 2.
     - high
     - A lane tag per capture bank, checked at load, with a mismatch dropped and counted in ``DROP_LANE``; ``snap_req_lane`` moves on when the estimate's last window is captured; no window is loaded past the estimate's ``W``-th.
     - bench run ``test=lanechange``
   * - R3
     - A converged tap cancels its reflection, so its lag reads near zero; with no floor the eight largest peaks are noise and every estimate moves working taps back and forth.
     - high
     - The handoff queries state and weight and keeps converging taps and taps at or above ``KEEP_FLOOR``; the peak picker has a magnitude floor and reports the candidate count.
     - bench run ``test=converged``; model unit tests
   * - R4
     - A reset that falls between clock edges leaves ``snap_ready``, ``tap_cmd_valid``, ``tap_sts_ready``, ``ring_in_ready`` or ``ring_out_valid`` high until the next edge, where the partner completes a transfer that the reset logic then forgets; a lost flit hangs the ring master.
     - high
     - Each of those outputs is its register ANDed with the asynchronously asserted reset synchronizer output (``rfe``).
     - bench runs ``test=reset_core`` and ``test=reset_ring``; sign-off timing of the reset-to-port paths
   * - R5
     - The accumulator banks are single-port and busy every cycle at one bin a cycle; a read-to-write distance of 6 gave 507 read and write collisions in 513 bins.
     - high
     - The read-to-write distance is fixed at 7 cycles, odd and not a multiple of 3; bin 512 is written to S1 alone.
     - assertions in ``xspec_acc`` on the distance and on no read and write of one S bank in a cycle, active in every bench run; bench run ``test=workload``
   * - R6
     - The delay profile is a circular correlation: lag ``m`` sums only ``1024 - m`` aligned products, so 0.030 at lag 300 read lower than 0.023 at lag 40 and the smaller reflection got the tap.
     - medium
     - The engine zeroes the error of samples 0 to ``M - 1``, so every lag up to ``M`` sums exactly ``1024 - M`` products.
     - bench run ``test=peaks`` (equal reflections at lags 20 and 250); model unit test
   * - R7
     - Largest within its guard zone chains suppression: 10 at lag 100, 9 at 103 and 8 at 106 with G = 3 kept only lag 100, although 106 lies outside every kept zone.
     - medium
     - Candidates are local maxima; the largest is taken, candidates within its zone are removed, and the walk repeats, up to eight.
     - bench run ``test=peaks`` (expects 100 and 106); model unit test
   * - R8
     - The window figure measured only steady accumulation; the tail of each estimate (normalizing pass, inverse transform, peak scan, about 2,330 cycles) makes counts of 1 to 3 windows miss 2,700.
     - medium
     - ``WINDOWS`` runs from 4 to 1,024 and a smaller write stores 4; the figure counts whole estimates at W = 4; the profile stream covers lags up to ``M`` only.
     - bench runs ``test=workload`` (``FIGURE window_cycles``) and ``test=wincount``
   * - R9
     - The two-multiplier figure assumed three complex products per bin pair; two suffice with pre-adders, so two multipliers give about 2,520 cycles a window within an estimate (3,100 at W = 4), not 2,760.
     - medium
     - The cross-spectrum pass forms ``Im(XY)`` and ``Re((X - Y) conj(X + Y))`` on two complex multipliers, one pair a cycle with either sizing.
     - model unit test of the identity against ``E conj(D)``; workload figure at the chosen sizing
   * - R10
     - Asynchronous clock groups with bounded crossings contradict each other: clock groups remove the bound, and the sign-off constrained check then fails.
     - medium
     - No clock groups; each crossing gets ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, each with its reason.
     - ``signoff run --early`` in CI; the constrained and crossings checks in the full run
   * - R11
     - The capture column as drawn overlapped its own strip (33 um for a 33.25 um macro) and left 3.75 um of rows for about 534 flops; the snapshot bus was routed over the banks on M5 and M7, which run north to south.
     - low
     - Capture banks at x 3 to 36 with a 12 um strip east of them; snapshot pins on M4 and M6, crossing the banks on M6.
     - floorplan check script (macro positions, pin layers) and the placed density in the strip
   * - R12
     - A buffer-built early clock for the SRAMs shrinks from 50 ps at SS to about 27 ps at FF, leaving about 7 ps of hold at the macro inputs.
     - low
     - The offset is specified at the fast corner, at least 45 ps.
     - bank path table at FF with the macro input hold slack of every bank
   * - R13
     - The normalizing pass writes ``X[k]`` and its conjugate at ``N - k``; for 204 of 511 pairs both fall in one bank.
     - low
     - Counted in the budget (about 720 cycles); the specification gives the pass's order.
     - bench run ``test=workload`` against the model

Findings of later work
----------------------

The work on the specification, the models and the bench found these further faults in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - W1
     - A tap that is idle or small when queried can converge to a large weight before its ``FREEZE`` arrives; the handoff then moves a working tap away from its reflection.
     - high
     - The handoff applies the keep test again to the weight in the ``FREEZE`` status and releases such a tap without moving it.
     - tap link model property ``keep``; bench run ``test=handoff`` (lane 2)
   * - W2
     - A peak floor in profile units, shifted down by the profile's exponent, is 0 or 1 for every realistic lane (exponents of 30 and more), so the floor never removes a noise candidate and R3 is not fixed.
     - high
     - ``PEAK_FLOOR`` is given in correlation-sum units, and the floor in profile units is ``PEAK_FLOOR`` shifted by ``30 - X``.
     - bench runs ``test=converged`` and ``test=live_writes``; model unit tests
   * - W3
     - A stale status for a command with tag 0, sent before a core reset, matches the first command after the reset, because the tag restarts at 0.
     - medium
     - The first tap command after a core reset comes at least 9,000 cycles later, and the lane DSP must answer within 1,000, so every stale status arrives with no command outstanding and is dropped; ``tap_sts_ready`` is always high so that it cannot block the link.
     - tap link model property ``stale status``; bench runs ``test=handoff`` and ``test=handoff_reset``
   * - W4
     - A tap left ``FROZEN`` by a core reset stays frozen while its lane's estimates find no peak, because a report with no peaks started no handoff.
     - medium
     - Every peak report starts a handoff on its lane, even one with no peaks, and taps found ``FROZEN`` are released.
     - tap link model property ``release``; bench run ``test=handoff_reset``
   * - W5
     - A twiddle access from the ring while a stage reads that twiddle bank collides on the single-port bank.
     - medium
     - The access waits for a cycle in which the engine does not read that bank, at most one stage.
     - bench run ``test=live_writes``; engine assertion on one access a cycle at each bank port

   * - W6
     - The placer puts the address P registers of set B about 120 um north of their banks, beside the A registers, so the long wire of that set runs from P to the macro (124 to 133 um) instead of from A to P.
     - low
     - None yet. The P-to-macro cycle has most of the period to spare, and the routed table shows +348.8 ps of setup slack or more on every bank path at SS. A placement region beside each bank would restore the plan.
     - bank path table (``make bank-paths``, run bank-route-cm3-01)
   * - W7
     - The BUFx2 that the tree stage puts on the leaf nets of a bank's port and read registers, to keep the macro clock 45 ps ahead, drive up to 28 flops, and their sinks see 76 ps of clock slew at TT against 60.
     - medium
     - The ECO stage makes every such buffer with more than 16 sinks a BUFx4 of the RVT flavour.
     - sign-off ``clocks`` check (runs signoff-01 and signoff-02); bank path table for the macro input hold
