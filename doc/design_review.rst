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

Second reading of the plan
--------------------------

A second reading of the plan against the requirements raised four more cases. Each was given a directed bench run or model test on the design as it stood, and the outcome is in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The normalizing pass and the inverse transform scale every profile to full scale. A floor or a seed weight taken from the profile alone treats a noise-only lane like a lane with a 0.10 reflection, and seeds a 0.01 reflection as large as a 0.10 one.
     - high
     - The floor was already in correlation-sum units (W2), so noise never passes it. The seed weight was taken from the profile alone. It now carries the report's exponent ``X`` and a programmed gain and shift (register ``SEED``), so it follows the correlation sum, and the interface guide states how ``PEAK_FLOOR`` and ``SEED`` fold in ``W (1024 - M)``.
     - bench run ``test=scale``; model unit tests of the seed
   * - S2
     - A lane that stops sending windows holds ``snap_req_lane`` and the loader on that lane for ever, and a status that never comes holds the tap link, so every other lane stops too.
     - high
     - ``LANE_ENABLE`` removes lanes from the order. After ``WINDOW_LIMIT`` without a window the estimate is abandoned and both the collection and the loader move to the next enabled lane. After ``STATUS_LIMIT`` without a status the lane's handoff is abandoned. Both are counted (``WINDOW_TIMEOUTS``, ``STATUS_TIMEOUTS``).
     - bench runs ``test=lane_stall`` and ``test=status_stall``
   * - S3
     - The guard-zone rule cannot be met by a running list of eight peaks: with ``G = 4`` and candidates 50, 60 and 70 at lags 100, 104 and 108, taking 108 removes 104 and keeps 100, which a list of eight has already lost. Rescanning the profile for each peak would cost about 1,800 cycles an estimate.
     - medium
     - Already handled by the specification. The peak picker keeps the 64 best candidates in a sorted list during its one scan, which gives exactly the full ranking's result for ``G`` up to 7 (section Peak rule), and walks the list while the next estimate accumulates. The list is part of the synthesized size.
     - bench runs ``test=guard_chain``, ``test=peaks`` and ``test=workload`` (window figure)
   * - S4
     - With a synchronous reset on every flop, a core reset just after the core acknowledges a read clears the read data before the ring side captures it, so the ring returns zero or a mix as a good response. A core reset shorter than a ring period can also pass unseen by the ring side.
     - high
     - Already handled by the specification. The response register has no reset and changes only for a new access, so the ring side captures the true value or, when it sees the core in reset first, sends an error response. A core reset must last at least four ring cycles (section Resets of the interface guide), so the ring side always sees it.
     - bench run ``test=reset_read``

Review of the lane time-outs and the seed
-----------------------------------------

The fixes for S1 and S2 changed the plan, so the changed specification and interface guide were reviewed again against the requirements alone, in the same way as the first plan. The findings and their fixes are below, with the bench run that forces each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - A lane disabled while its collection holds a window kept ``snap_req_lane`` on it, while the next estimate skipped to the lane after it, so a healthy lane waited out the whole window limit and lost its turn.
     - high
     - Disabling a lane ends its collection at once, whatever it holds. A window of the lane captured before the lane is enabled again is never loaded, and the lane's estimate is abandoned without a count, at once if it has loaded no window and otherwise when the engine next asks for a window.
     - bench run ``test=lane_disable``, which found two faults in the RTL: the loader dropped the next lane's window in the cycle in which it left a disabled lane, and that move restarted the next lane's collection. Both are fixed.
   * - V2
     - With ``LANE_ENABLE`` at 0 the next enabled lane does not exist, and the outcome for ``snap_req_lane``, the loader and the restart was not stated.
     - medium
     - ``snap_req_lane`` and the loader hold their lane, every window is dropped at load, and the collection goes on from that lane, or the next enabled one, when a lane is enabled again.
     - bench run ``test=lanes_none``
   * - V3
     - The window wait was not restarted after an abandonment, so with a limit of 256 cycles every lane after a silent one timed out in the next cycle.
     - medium
     - The count starts again from 0 for every window and after every abandonment.
     - bench run ``test=lane_stall``
   * - V4
     - The time at which ``WINDOW_LIMIT`` is read, and the count while ``ENABLE`` is 0, were not stated.
     - low
     - The limit is compared with the register's current value every cycle, and the count holds while ``ENABLE`` is 0.
     - bench runs ``test=limit_live`` and ``test=enable_edge``, which found that the RTL started the count again when ``ENABLE`` was set. It now holds, and a lowered limit expires at once.
   * - V5
     - With a single enabled lane, a late window of an abandoned estimate matches the new estimate's lane, although the guide said it was dropped.
     - medium
     - The guide now says that the new estimate takes it when the rotation has come back to that lane.
     - bench run ``test=single_lane``
   * - V6
     - A lane DSP that follows the rule of taking no command before it has answered the last holds the link for ever after a lost status, so the status time-out frees nothing.
     - high
     - A lane that has lost its link may never answer. The lane DSP must send an owed status before it takes its next command, or never.
     - bench run ``test=status_stall`` (one tap never answers and the DSP takes later commands, one answers after the limit before the next command)
   * - V7
     - A status owed for an abandoned command can arrive while the eighth later command, with the same opcode, lane, tap and tag, is outstanding, and is matched to it.
     - medium
     - Ruled out by the lane DSP rule of V6, because an owed status comes before the next command is taken or never.
     - bench run ``test=status_stall`` (the late status is dropped and counted)
   * - V8
     - The unit interfaces had no room for the seed gain, a 6-bit seed shift, the report exponent in the handoff, the lane mask, the limits or the time-out counts.
     - medium
     - The unit interfaces carry them, and the handoff takes ``X`` with the report, not from the readout copy.
     - bench run ``test=scale``
   * - V9
     - With ``HANDOFF`` on, a handoff of 20 commands at the allowed 1,000-cycle status delay takes about 20,000 cycles, twice an estimate at ``W = 4``, so the window rate falls to about 5,000 cycles. This was true before the change.
     - medium
     - Accumulation no longer waits for a handoff. A report that finds the handoff controller busy is published but gets no handoff, and ``HANDOFF_SKIPS`` counts it, so the window figure holds at every status delay that the interface guide allows.
     - bench run ``test=slow_status``: every status at the 1,000-cycle limit, 2,468 cycles a window (5,052 before the change)
   * - V10
     - A lane disabled, or ``ENABLE`` cleared, in the cycle in which a time-out expires, and a lane disabled as its collection captures a window, had no stated outcome.
     - low
     - Each outcome, or the freedom of order, is stated under Where requests meet.
     - bench runs ``test=disable_edge`` and ``test=enable_edge`` (sweeps across the expiry and across a capture)
   * - V11
     - The cycle of a window time-out cannot be seen at the ports, and the last status edge matched under ``STATUS_LIMIT`` was open by one cycle.
     - low
     - The guide says that only the effect of a window time-out can be checked, and that a status taken at the ``STATUS_LIMIT``-th edge after the command is still matched.
     - bench run ``test=status_edge`` (a status at the ``STATUS_LIMIT``-th edge and at the next one, and a limit lowered while a command waits)

Review of the handoff skip and the port registers
-------------------------------------------------

The fix for V9 and the move of the snapshot and tap status port registers to the free-running clock changed the plan again, so the changed specification and interface guide were reviewed once more against the requirements alone. The reviewer recomputed the window budget (about 2,466 cycles a window at ``W = 4``, 2,533 at ``M = 512``), the bank maps and the handoff duration, and found the gate enables, the port registers' resets, scan shift, back-pressure and the stale-status bound sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - X1
     - With a constant status delay of 700 cycles a handoff lasts about 1.4 estimates at ``W = 4``. Skipping by timing alone then takes lanes 0, 2, 4 and 6 in every rotation and never 1, 3, 5 and 7, and a tap that a core reset leaves ``FROZEN`` on lane 5 is never released.
     - high
     - Each lane has an owed bit. A skipped report sets it, a handoff or a disabled lane clears it, and while any enabled lane is owed an idle controller takes only an owed lane's report. While every handoff ends within three estimates, every enabled lane gets a handoff at least once in every four of its reports.
     - bench run ``test=owed_rotation``
   * - X2
     - At the 1,000-cycle limit a handoff takes more than two estimates, so two reports in three are skipped, not every other one, and the advice to raise ``WINDOWS`` gave no figure.
     - low
     - The interface guide gives the skip share and says that ``WINDOWS`` of 10 or more lets every handoff end within one estimate at the limit.
     - bench run ``test=slow_status`` (skip share printed)
   * - X3
     - The tap link model's finding that a frozen tap is released at its lane's next handoff assumed a handoff after every report. With skips, a two-lane model whose handoff lasts between one and two report intervals never serves lane 1.
     - medium
     - The model takes reports in any controller state with the owed rule and bounds the reports until a frozen tap is released (section Tap handoff protocol check of the specification).
     - ``make model``
   * - X4
     - A saturating ``HANDOFF_SKIPS`` reaches 65,535 in about one second at the status limit and then tells software nothing more.
     - low
     - The counter counts modulo 65,536, so software compares two readings.
     - no run: 65,536 skipped reports take about 650 million cycles
   * - X5
     - The reset value of the ``tap_sts_ready`` register was not stated, and with 0 the port would rise one edge later than the interface guide says.
     - low
     - The specification states a reset value of 1, so the AND with the reset synchronizer alone holds the port low.
     - every bench run checks the release edge of ``tap_sts_ready`` (edge 2)
   * - X6
     - The specification gave no ``load_start`` for an idle engine, so an estimate seemed never to start after reset or after ``ENABLE`` is set again from idle.
     - medium
     - The specification now states that an idle engine pulses ``load_start`` in the first cycle in which ``cfg_enable`` is 1. The RTL already did.
     - bench runs ``test=limit_live`` and ``test=enable_edge`` (``ENABLE`` cleared and set again), every run after reset
   * - X7
     - Found by the tap link model after the X1 fix, by enumeration at eight lanes. With handoffs of about 0.45 estimates on lanes 0 to 5, 2.05 on lane 6 and 1.05 on lane 7, lane 0 always reports while a handoff of lane 6 or 7 runs, so the owed rule never serves it. A lane whose every other estimate times out can miss its handoffs in the same way.
     - medium
     - Fixed in release 1.1. Owed lanes are served in turn from the lane after the last one taken, the skipped report of the lane in turn is held and handed off as soon as the running handoff ends, and a lane gives up its claim when two of its estimates in a row are abandoned (specification, section Estimate sequence). The report-level tap handoff model bounds the wait of an owed lane at eight lanes and fails that bound with release 1.0's rule.
     - bench runs ``test=x7_long_handoffs`` and ``test=x7_alternate_timeouts`` (both fail on release 1.0's RTL); ``make model`` (``owed_turn``, planted fault ``any_owed``)

Review of the owed-lane turn
----------------------------

The fix of X7 changed the plan, so the changed specification and interface guide were reviewed again against the requirements alone. The reviewer worked the two X7 schedules, eight lanes with handoffs of equal and of random length, disables and enables of owed lanes, one, two and three abandoned estimates in a row, a lane DSP that stops for good, core resets in a handoff and in a rotation, ``WINDOW_LIMIT`` of 0 and ``HANDOFF`` of 0, and found the seven-handoff bound, the reset values, a single enabled lane and the case of handoffs that end within one estimate sound. V12 led to the held report, and the plan with it was reviewed once more (V17 and later, below).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V12
     - With every handoff longer than one estimate the controller sits idle and skips every report until the lane in turn reports again. At eight lanes with every handoff at 1.05 estimates only 0.11 of the reports are handed off, against 0.44 in release 1.0, and one handoff of lane 6 that overruns an estimate by 564 cycles costs every lane a handoff.
     - medium
     - The skipped report of the lane in turn is held and its handoff starts as soon as the running one ends. This gives 0.74 at 1.05 estimates. At 2.05 estimates it gives 0.20, below release 1.0's 0.33, because a second report made during one handoff leaves its lane in turn without a held copy. The interface guide gives both figures, and ``WINDOWS`` of 10 or more keeps every handoff within one estimate at the status limit, where no report is skipped.
     - bench runs ``test=slow_status``, ``test=x7_long_handoffs`` and ``test=held_replace`` (handoff pattern against the reference model); the model's schedule tests of the shares at 1.05 and 2.05 estimates
   * - V13
     - The specification's section Tap handoff protocol check still said that the owed rule does not bound the skips at eight lanes, and the interface guide pointed to a bound in reports that was not stated. With two lanes, handoffs of 1.29 and 2.04 estimates and single abandonments of lane 1, lane 0 is skipped five times in a row.
     - medium
     - The section now states the rule that the models check and the bounds they prove (tap handoff model).
     - ``make model``
   * - V14
     - An abandonment of the lane in turn's second estimate in the same cycle in which another lane's report is judged, and a write to ``LANE_ENABLE`` in that cycle, had no stated outcome, although they change whether the report is handed off.
     - medium
     - Both are stated as order free in the interface guide, section Where requests meet, and so is a report offered as a held handoff starts.
     - no run: the cycle of a time-out cannot be seen at the ports (V11), and the bench allows both outcomes
   * - V15
     - "A zero in LANE_ENABLE clears the owed bit" could be read as a single event, and then a lane disabled and enabled again stays owed and in turn and six other lanes are skipped until it reports.
     - medium
     - The owed bit is held clear while the lane's enable bit is 0, as the RTL already did.
     - bench run ``test=lane_disable``; the generator's model follows the same rule
   * - V16
     - With ``WINDOW_TIMEOUTS`` saturated at 65,535, a "counted" abandonment could be read as one that advances the counter, and a lane DSP that stops while its lane is in turn would then hold every handoff.
     - low
     - Every abandonment of an enabled lane's estimate after ``WINDOW_LIMIT`` counts for the missed bit, whether or not the counter advances.
     - no run: 65,535 time-outs take at least 16.8 million cycles

Review of the held report
-------------------------

The held report, the fix of V12, changed the plan again, and the changed specification and interface guide were reviewed once more against the requirements alone. The reviewer built an event model of the stated rules, ran one, two and eight lanes with equal and 3,000 random mixed handoff lengths, and found the seven-handoff bound, the end of X7's starvation, the missed bits, the two estimates that a stopped lane holds the turn, a held report with ``HANDOFF`` of 0 or a disabled lane, and the gate enables sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V17
     - ``HANDOFF_SKIPS`` was described as the reports that got no handoff, but a held report is counted when it is skipped and still gets its handoff. With one lane and handoffs of 1.05 estimates, nine of ten reports are handed off and the counter reads 9.
     - medium
     - The register counts every report that is not taken when it is offered, held reports included, and both documents say so.
     - bench runs ``test=held_replace``, ``test=slow_status`` and ``test=x7_long_handoffs`` (the bench requires the counter to equal the reports not taken at once)
   * - V18
     - With one held report, the lane skipped while a report is already held becomes the lane in turn without a held copy, and the controller idles until it reports again. At eight lanes with every handoff at 2.05 estimates two reports in ten are handed off, and one lane at 2.05 estimates among seven at 0.45 halves the share of all eight.
     - medium
     - None in this release. Keeping a report of every owed lane would take about 1,700 more flops. The interface guide gives the shares, and ``WINDOWS`` of 10 or more keeps every handoff within one estimate at the status limit, where no report is skipped.
     - the model's schedule test at 2.05 estimates; no bench run of the mixed case
   * - V19
     - The reviewer's own event model put the share at 1.05 estimates at 0.72, not the 0.74 that the plan gives.
     - low
     - The plan's figures come from the reference model's schedule, in which a held handoff starts three cycles after the running one ends. The two models differ in when a chain of held handoffs breaks. The bench checks the pattern of every handoff case against the reference model, not a share.
     - the model's schedule tests
   * - V20
     - The specification's section Tap handoff protocol check still described the old rule and gave no bound at eight lanes.
     - medium
     - The section now gives the rule that each model checks and its bounds (tap handoff model).
     - ``make model``
   * - V21
     - The cycle in which a report is judged, and the cycle in which the controller learns of a time-out, are tied to no port event, so a testbench cannot tell which side of an edge a report fell on.
     - medium
     - None in the plan. The interface guide states the edges inside the block. A testbench must keep reports well clear of the end of a handoff, and the bench's generator keeps every outcome that depends on timing at least 1,000 cycles from its edge and stops otherwise.
     - every handoff case of the bench (the generator's margin check)
   * - V22
     - Clearing ``ENABLE`` while a report is held: the held handoff still runs after the running one, so tap commands go on for up to about 40,500 cycles, and the running estimate's report is skipped.
     - medium
     - Fixed in release 1.3 by a metal-only change on release 1.2's base layers: no handoff starts while ``ENABLE`` is 0 and no report is held (review items E1 to E9).
     - bench cases ``pause_held``, ``pause_brief``, ``pause_edge``, ``pause_reset`` and ``pause_idle``, which fail on release 1.2's RTL, on release 1.3's RTL and at gate level on the changed netlist (runs cm-13 and signoff-13-02); the tap handoff model's bound that no handoff starts while ``ENABLE`` is 0 (scenarios 16 and 17). The metal-only change misses setup at SS (run metal-13-03).
   * - V23
     - The core reset's effect on the held report and the owed and missed bits was not in the interface guide.
     - low
     - The guide says that a core reset drops a held report and clears every claim.
     - bench run ``test=owed_rotation`` (core reset during a held handoff); a reset while a report waits is not run
   * - V24
     - A report of a held lane that has been disabled could replace the held report or not.
     - low
     - It replaces it, whether or not the lane is still enabled.
     - no run
   * - V25
     - A ``LANE_ENABLE`` bit pulsed to 0 and back during an estimate reads either as a disable that ends the estimate at its next request for a window, or as the state at that moment. At two lanes a pulse between two reports of a lane clears its claim and can keep both lanes from a handoff (also found by the tap handoff model).
     - low
     - The pulse is a disable, so the estimate loads no further window and is abandoned without a count when the engine next asks for one. The cleared claim is not fixed in this release. Software should leave a lane disabled for at least one of its estimates. The tap handoff model lists the pulse as a limit of its bounds.
     - ``make model`` (planted setting ``pulsed_enable`` fails the skip bound)
   * - V26
     - The gate paragraph said each counted time-out reaches the controller, which conflicts with a missed bit set whether or not ``WINDOW_TIMEOUTS`` has saturated.
     - low
     - Every abandonment after ``WINDOW_LIMIT`` reaches it.
     - no run: saturation takes at least 16.8 million cycles
   * - V27
     - A handoff of 20 commands ends within an estimate of 9,870 cycles only below a mean status delay of 482 cycles, not 490.
     - low
     - The guide says about 480.
     - no run
   * - V28
     - The interface guide's lane in turn left out that the last lane taken comes last, so with one enabled lane no lane would be in turn.
     - low
     - The guide now says so.
     - bench run ``test=held_replace`` (one lane, report held and replaced)
   * - V29
     - The specification's peak report interface still said that an idle controller takes any report.
     - low
     - It now refers to the rules of section Estimate sequence.
     - no run

Review of the scan chain ends
-----------------------------

Release 1.1 starts and ends every scan chain on a port register, a flip-flop that a functional port reaches already, so that the scan ports add no register to the port registers from whose mean clock arrival the port budgets count (runs closing-13 and closing-15). The changed specification was reviewed against the requirements alone, in the same way as before. The reviewer worked scan shift and capture, chain 15 on ``ring_clk``, gated port registers, the synchronizer first stages, chain inversion, and hold on the long links into and out of the strips, and found them sound. The findings:

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 26 16

   * - id
     - case
     - severity
     - fix
     - covered by
   * - Z1
     - The chain lengths (13,662 ``core_clk`` flip-flops, 910 or 911 a chain) match no flip-flop count elsewhere in the specification: section Sizes and margins counts 13,703 flip-flops.
     - medium
     - The counts are right for release 1.1's netlist, whose 13,990 registers sign-off's size check counts in run closing-16 (13,986 scan flip-flops and 4 reset synchronizer stages); section Sizes and margins counts the netlist of run signoff-04, before the X7 change. The scan paragraph now names its run.
     - ``make scan-flush`` on the final netlist, which compares every chain's length and inversion with the stitch's chain list (16 of 16 in closing-16)
   * - Z2
     - With ``scan_en`` at 0 in the functional mode, the scan inputs' arcs are blocked, so a chain's first register would not be a port register there and the rule would act only on the last; the new links cost about 660 um of wire a chain.
     - medium
     - Not a fault in the first part: sign-off counts the chain heads as port registers in the functional mode. In run closing-09 it counted 394 ``core_clk`` port registers, which are the 364 functional ones and the 30 chain ends, heads included, and with the change it counts 365 (run closing-16). The wire is the rule's cost: the routed block of closing-16 has 605,851 um of wire (591,933 um in release 1.0's closing-08) and no router violation.
     - sign-off's ``clocks`` check (port register skew 45.5 ps at SS in closing-16, 59.8 ps in closing-09)
   * - Z3
     - The specification's section Port budgets and boundary conditions gives no budget for the scan ports, so their hold at FF in either mode rests on delays that the plan does not state.
     - medium
     - The scan paragraph now states them: a fifth of the chain's clock period outside the block in the functional mode (200 ps on chains 0 to 14, 1.0 ns on chain 15) and 2.0 ns on every scan port in shift, with a minimum delay of 0 ps, as the constraints and the integration guide give them.
     - sign-off's ``slack`` check, both modes at SS, TT and FF (hold at FF +10.0 ps in closing-16)

Review of the tapeout base
--------------------------

Release 1.2 adds spare cell clusters, moves cells with slack to RVT after the ECO (the stage was later moved ahead of the ECO), buffers the ports at placement and states that the block carries no decap cells, with no change of function, pins or die. The changed sections of the specification (Port buffers, Spare cells, Leakage and threshold voltage, Decoupling) were reviewed against the requirements alone, in the same way as before. The reviewer built each listed fix from one cluster (a register with enable and synchronous reset, a state bit with set and clear, valid gating, a counter bit, a hold delay), simulated the cluster placement over the core without the macros and their keep-outs (62 clusters leave the farthest cell 21.6 to 22.4 um from a centre, and the limit of 25 um is first broken at about 40 clusters, with the pin channels and the capture register strip covered), recomputed the port budgets with a BUFx6f at the loads' centre, and checked that the 212 RVT twins have the same size and pin shapes as their LVT and SLVT cells, that tie-cell constants leave no unclocked endpoint, and that the macros' leakage is 2.19 mW. It found those sound, and the statement on decoupling no fault, since the requirements set a static drop limit only. The findings:

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 26 16

   * - id
     - case
     - severity
     - fix
     - covered by
   * - Y1
     - The spare flop was a DFFHQNx1, which has no scan input. A fix that used one as a state bit would put a flop on no chain, so its input logic would go untested and its output would feed an unknown into the scan flops at capture.
     - medium
     - The spare flop is the SDFHx1 that every flop of the block becomes in the scan swap, with SE and SI tied low. A fix that uses one connects SI and SE into the nearest chain of the same clock, also in metal, and the scan checks leave unused spares out by name.
     - ``make scan-flush`` on the final netlist; ``make check-spares`` (cluster contents and ties)
   * - Y2
     - "Nearest leaf net" can give a spare flop the wrong clock: beside the ring node the nearest leaf may be ``ring_clk`` for a register of the ``core_clk`` side, and beside the capture unit a gated leaf for a register on ``port_clk``, which would stop while the capture gate is closed. Setup and hold pass on either leaf.
     - medium
     - The rule is now a leaf of the same clock and the same clock gate as the registers that the fix joins.
     - ``make check-spares`` checks every spare flop in use (it clones a register, sits on a leaf of that register's clock root, takes SE from ``scan_en`` and SI from a chain flop) and refuses a flop moved to the nearest leaf of another gate (``make check-spares-bad``); release 1.3's clone passed it (run signoff-13-03).
   * - Y3
     - Slower gates only add hold slack, but an RVT flop needs more hold time than its LVT twin (SDFHx1 at FF, SI pin, 20 ps clock slew: 3.88 ps LVT, 7.29 ps RVT). A chain link left at +1 to +3 ps of shift hold by the ECO could fail once its capturing flop is swapped, and the stage did not check hold.
     - medium
     - The stage puts back every swapped cell on a path under 10 ps of hold at FF, and swaps a flop only with 25 ps of functional hold at its D and SI pins, which covers the 3.4 ps and the shift mode's clock reference moving by up to 10 ps. The floor became 5 ps after the review of the swap floor below.
     - the stage's own timing at FF; sign-off's ``slack`` check in both modes at FF
   * - Y4
     - The synchronizer stages have about 900 ps of setup slack, so the first round would swap them, and RVT clock-to-output at SS (70.9 ps for SDFHx1, 53.1 ps for LVT) is a sign of slower settling, which setup slack does not show.
     - low
     - The synchronizers keep their cells.
     - the stage's report, which lists every swapped cell
   * - Y5
     - The spares serve no function until a fix uses them, and the layout check counted them with the logic cells in the size and in the SLVT share (28% of 85,893 instead of 85,025 cells allows 243 more SLVT cells).
     - low
     - ``make check-layout`` counts the spares and their ties apart, and the specification says what they are kept for.
     - ``make check-layout``

Review of the swap floor
------------------------

The RVT swap's floor for flops was lowered from 25 to 5 ps of functional hold at FF, because the 25 ps floor kept 9,817 of the 13,986 scan flops LVT and the cells' leakage at SS fell by 27% only. The section Leakage and threshold voltage with that change was reviewed against the requirements alone. The findings:

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 26 16

   * - id
     - case
     - severity
     - fix
     - covered by
   * - T1
     - The stage sends back every swapped cell on a hold path under 10 ps at FF, yet tries a flop from 5 ps on, and an RVT flop needs up to 3.4 ps more hold time. Either the revert covers the flop's own D pin, and the floor in effect is 10 ps, or it does not, and a swapped flop can end at 1.6 ps.
     - medium
     - The revert covers it: the capture flop is a cell on its own path, so a flop that ends under 10 ps goes back. The floor of 5 ps only keeps the flops under it from being tried. The specification now says so.
     - the stage's report of swapped and restored cells a round; sign-off's ``slack`` check at FF
   * - T2
     - The stage does not time shift mode, whose clock reference lies up to 10 ps from the functional one, so a flop swapped with 5 ps of functional hold could end at -8.4 ps of shift hold, where the 25 ps floor left 11.6 ps. Whether the functional constraints time the SI pin at all is not stated, and scan hold now rests on the ECO alone.
     - high
     - The SI pin's hold checks in the kit's Liberty hold only with SE high, so the functional constraints, which hold ``scan_en`` low, never timed them, under either floor. Shift hold was already the ECO's, which times both modes at SS and FF. The specification now states this. The release runs record the ECO's shift hold buffers and sign-off's shift hold.
     - sign-off's ``slack`` check in ``shift`` at SS, TT and FF; ``make scan-flush`` on the final netlist
   * - T3
     - The rule relies on the ECO's margins and on the 10 ps shift offset, and neither is stated.
     - medium
     - The specification now gives the ECO's margins (setup 15 ps at SS, hold 10 ps at FF, both modes). The shift offset is not measured by a check of its own, and the ECO's repair in shift mode does not depend on it. The ECO's hold buffers are not spares and do not change the spare coverage, which ``make check-spares`` measures on the final block.
     - sign-off's ``slack`` check in both modes; ``make check-spares``
   * - T4
     - The 54% is quoted before the ECO, whose repairs in all three flavours add leakage after it.
     - medium
     - The release figures are given on the final block (``make leakage`` at SS and TT, by flavour, with spares and macros apart), for both floors.
     - ``make leakage`` on the final block of the release runs
   * - T5
     - "The SLVT share can only fall" holds for the swap stage only, since the ECO that follows repairs with SLVT too.
     - low
     - The sentence now covers the stage only, and ``make check-layout`` gives the share of the final block.
     - ``make check-layout`` (SLVT at most 28% of the counted cells)
   * - T6
     - The source of the 3.4 ps is not given, and the stage times hold at FF only, although a block of mostly RVT flops could bind elsewhere.
     - low
     - The specification gives the source (SDFHx1 at FF, SI pin, 20 ps clock slew: 3.88 ps LVT, 7.29 ps RVT) and states that the stage times FF only, because hold binds there. Sign-off times hold at every corner.
     - sign-off's ``slack`` check at SS, TT and FF

Review of the clear of ENABLE
-----------------------------

Release 1.3 fixes V22: once ``ENABLE`` is 0 no handoff starts, and the tap commands end with the handoff that runs when the clear takes effect. The interface guide's section Estimates and its table of requests that meet, and the specification's section Estimate sequence, were reviewed against the requirements alone, with the rule as first written, in which a held report stayed held through the pause. The review worked one, two and eight lanes through a clear with a handoff running, a held report and the estimate that finishes after the clear, and found sound that only one handoff can run at the clear, that a clear and set within one handoff change nothing, that a core reset drops the held report, and that the seven-handoff bound and the two-abandonment rule survive a pause. It recomputed the figures of section Estimates (482 cycles of mean status delay, 21,114 cycles for an estimate at ``W = 10``, 40,460 cycles for V22's two handoffs). It did not check the write-to-acknowledge latency or the spare cells. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Lane 2's handoff runs and lane 3's report is held. Software clears ``ENABLE``, retrains lane 3 and sets ``ENABLE`` again. The held handoff of lane 3 then starts at the set, with peaks measured before the retraining, however long the pause was.
     - high
     - No report is held while ``ENABLE`` is 0: a held report is dropped at the clear, its lane stays owed, and the last lane taken is unchanged, so the lane is served from its next report, which is made after the pause. One more term on the held report's valid bit, and no register.
     - bench case ``pause_held``; the tap handoff model with the clear and set events
   * - E2
     - No outcome was given for ``ENABLE`` set in the cycle in which a report is judged, and the sentence that the turn is the one without the clear is wrong when a report of another lane is skipped during the pause.
     - medium
     - The table states that the report is judged with the old or the new value, order free, with both outcomes. The sentence now says the reports are skipped and owed as behind a running handoff.
     - no run: the cycle of the decision is not tied to a port event (V21)
   * - E3
     - The bound of about 20,300 cycles leaves out the 11 + s edges a peak of the planning and assumes that the lane DSP takes each command at once.
     - medium
     - The guide gives ``20 (STATUS_LIMIT + 6) + 360`` core cycles from the clear, provided the lane DSP takes each command as it is offered, and says that a limit of 0 has no bound.
     - no run of the worst case
   * - E4
     - That no handoff starts after the acknowledge cannot be seen at the ports without the latency from a start to its first command.
     - low
     - The guide states that a write takes effect at least five core cycles before its acknowledge leaves the block and that the first ``QUERY`` comes at the second edge after the start, so every command offered after the acknowledge belongs to a handoff already running. The rows that meet a decision say order free.
     - the bench's check that no new handoff starts after the acknowledge of a clear, in every run
   * - E5
     - A lane disabled during the pause, with its estimate waiting, has two readings: abandoned at once, or waiting for ``ENABLE``.
     - low
     - The wait and its compare run only while ``ENABLE`` is 1, so an estimate that has loaded a window is abandoned without a count in the first cycle after the set. ``snap_req_lane`` moves to the next enabled lane at the write, as outside a pause, and an estimate that has loaded no window moves with it. The table says so.
     - no run
   * - E6
     - ``WINDOW_LIMIT`` lowered during the pause below the held count could expire during the pause, after it, or never.
     - low
     - The compare is ``count >= 256 x WINDOW_LIMIT``, made only while ``ENABLE`` is 1, so the estimate is abandoned and counted at the second edge after the set. The table says so.
     - no run
   * - E7
     - The length of a handoff of a report with ``HANDOFF`` of 0 is not given, and a held one released by the set meets the next report.
     - low
     - None needed: with E1 no held report survives the pause, and the report after the set comes an estimate later.
     - no run
   * - E8
     - "Still needs windows" was undefined for a window that is loading at the clear.
     - low
     - A window that has started to load is loaded, so an estimate whose last window has started finishes and reports during the pause. The table says so.
     - no run
   * - E9
     - "No report is skipped while every handoff ends within one estimate" is false across a clear, and the register table said that ``ENABLE`` runs estimates only.
     - low
     - Both now name the handoffs too.
     - none needed

Review of the estimate's lane
-----------------------------

Release 1.4 makes the collection alone choose lanes: an estimate follows ``snap_req_lane`` until it loads its first window, only a time-out moves the collection, an estimate whose lane is disabled after its first window loads nothing more and is abandoned, a window whose lane was disabled after its capture is dropped, and ``STATUS`` shows an abandoned lane as running. The changed sections of the specification and the interface guide were reviewed against the requirements alone. The review worked time-outs before and after the first window, disables with one and two lanes, ``LANE_ENABLE`` pulses to 0, the owed and missed bits across abandonments, and resets of one domain, and found those sound. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - A lane disabled while its estimate waits for its first window: the interface guide abandons the estimate at once, without a count, and the specification let it follow ``snap_req_lane`` with its wait count running, so the next lane could time out after a few cycles. With ``LANE_ENABLE`` at 0 the specification left the outcome open.
     - high
     - The specification now states the guide's rule: the estimate is abandoned without a count in each cycle in which it waits with its lane disabled and ``ENABLE`` at 1, and its wait count starts again, so with ``LANE_ENABLE`` at 0 no time-out is counted.
     - bench case ``abandon_disable``; the case with ``LANE_ENABLE`` at 0 is not run
   * - L2
     - Two estimates overlap (the next one loads, or is abandoned, before the report of the one before): the guide does not say which lane bits 3:1 of ``STATUS`` show, nor whether the report clears bit 0.
     - medium
     - The guide now defines ``STATUS`` by the latest event. A first window or an abandonment sets bit 0 and shows its lane in bits 3:1, and a report counts and clears bit 0 only when no other estimate has loaded its first window or been abandoned since the reporting estimate loaded its own, so an overlap shows the later estimate.
     - not covered (the bench reads only the count of ``STATUS`` while estimates run)
   * - L3
     - A window whose first beat was offered, or taken, before ``snap_req_lane`` moved away from its lane (a disable and enable while the banks are full, or a time-out during a slow window) is dropped at load, against the guide's statement that a window of the lane named when it was sent is not dropped.
     - medium
     - The guide now lists it among the exceptions to the lane DSP's rule: at each move of ``snap_req_lane`` by a disable or a time-out, the one window whose first beat was offered while the old lane was named keeps the old lane's tag and is dropped at load, unless the collection is back on that lane by then. The guide no longer says that a window of the named lane is never dropped for its tag.
     - not covered (``test=disable_edge`` drops a window on its way at a disable only while its lane stays disabled)
   * - L4
     - With ``LANE_ENABLE`` at 0, ``snap_ready`` stays high and every window sent for the lane that ``snap_req_lane`` still names is dropped at load, although it was captured after the write.
     - medium
     - The guide names it among the exceptions: ``snap_ready`` does not depend on ``LANE_ENABLE``, and every window whose last beat is taken while ``LANE_ENABLE`` is 0 is taken and dropped at load. ``snap_ready`` is left as it is.
     - bench case ``lanes_none`` (windows of the named lane sent while ``LANE_ENABLE`` is 0 are taken and counted in ``DROP_LANE``)
   * - L5
     - The guide said that setting ``ENABLE`` again continues with the lane that ``snap_req_lane`` names, which would drop the waiting windows of an estimate that has loaded some.
     - medium
     - The guide now says that the estimate continues on its own lane, or on the named lane if it has loaded no window.
     - not covered by a bench case
   * - L6
     - A lane disabled and enabled again during a window's beats: whether the window counts as captured before or after the disable is not defined.
     - medium
     - The guide defines the capture as the cycle in which the window's last beat is taken, where the block judges it. A window whose lane is enabled again by then counts as captured after the disable, and one whose lane is still disabled then is dropped at load. The RTL does not follow the proposal of a capture from the first beat to the last. A window frozen before the disable can therefore be kept when the collection is on its lane at its last beat, which after a disable happens only when no other lane is enabled or the collection has come back, as one sent after the enable can, because the block sees beats and not the time of the freeze.
     - not covered
   * - L7
     - A disable that reaches the loader in the cycle in which a window starts to load, and an enable in the cycle in which a window's capture completes, have no row among the requests that meet.
     - low
     - Two rows added. The disable comes first: the window does not start, it is dropped, and a waiting estimate is abandoned without a count in that cycle. The enable comes first: the window counts as captured after the disable.
     - not covered (``test=disable_edge`` sweeps only a disable across a capture)
   * - L8
     - The row for a write to ``LANE_ENABLE`` abandoned an estimate whose last window had already started to load.
     - low
     - The row now says that such an estimate reports.
     - not covered by a bench case
   * - L9
     - The ``DROP_LANE`` field named only a lane mismatch.
     - low
     - The field now names a disable of the window's lane since its capture.
     - bench cases ``lane_pulse`` and ``single_pulse``
   * - L10
     - The specification abandoned a marked estimate during a pause of ``ENABLE``, and the guide after the set.
     - low
     - The specification now abandons it only with ``ENABLE`` at 1, as the guide says and the loader's wait does.
     - not covered by a bench case
   * - L11
     - The guide does not give the edge at which ``snap_req_lane`` moves after the last window of a collection, so a lane DSP that sends its next window at once sends the old lane, which is dropped.
     - low
     - The guide now gives the edge, the first rising edge after the one that takes the last beat of the ``W``-th window, and the wait of one registered cycle. The next window's first beat can be taken at the second edge at the earliest, and one taken at the first edge is sent for the old lane and dropped.
     - not covered
   * - L12
     - Software that sees the count of ``STATUS`` rise and reads ``PEAK_INFO`` at once can get the previous report. The count rises when the estimate's profile ends (``prof_last`` in ``fft_engine``), and the ``PEAK`` registers change when the peak scan ends (``walk_end`` in ``peak_pick``), up to 56 core cycles later. The guide said only that a report counts in ``STATUS``.
     - medium
     - No RTL change, because the RTL is frozen. The guide now gives the delay, the spacing of two reads and the wait that avoids the old report. The figures come from Verilator runs of the RTL. Over the 12 bench runs the count led the report by 6 to 10 core cycles, with at most 4 candidates. A profile of seven reflections, each ringed by six smaller ones two lags apart, and a lone eighth gave 53 to 56 cycles at ``GUARD`` 7 with 50 to 63 candidates, and 56 is the bound of the scan. A ``STATUS`` read followed by a ``PEAK_INFO`` read, queued together or sent as the ``STATUS`` response was taken, sampled the two registers 45 core cycles apart with ``ring_clk`` swept over every phase against ``core_clk`` at 200 MHz and 1.0 GHz, and 44 or 46 cycles where the two edges coincided. Sent four ring cycles after the response, the read sampled 59 to 61 cycles after. The guide allows no other clock ratio. The old report was not seen in a run, because the bench reads the report 50 to 55 core cycles after its ``STATUS`` read, and its polls never sampled the count within the few cycles after its rise.
     - not covered (the measurements were made with a probe outside the project, and no bench case has more than 4 candidates or reads at the fastest ring rate)
