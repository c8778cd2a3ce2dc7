Penstemon-RFE interface
=======================

This guide gives everything that is seen at the ports and registers of the block ``rfe``. You can build a testbench or an integration from it alone. The internal organization is in the Penstemon-RFE specification.

The block estimates the reflections seen by the eight lanes of one octal SerDes macro. It collects windows of 1,024 symbols from one lane at a time over the snapshot link, accumulates the cross-spectrum of error and decision over a programmed number of windows, turns it into a delay profile, picks the eight largest reflections and moves that lane's four floating FFE taps onto them over the tap link. Software sets it up and reads the results over the register ring.

Ports
-----

Every input is sampled and every output is launched on the rising edge of the clock named in the table. Outputs marked *gated* are a register ANDed with the asynchronously asserted output of their domain's reset synchronizer, so they fall as soon as their domain's reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, asserted asynchronously, released through a synchronizer
   * - ``snap_valid``
     - in
     - 1
     - core
     - a snapshot beat is offered
   * - ``snap_last``
     - in
     - 1
     - core
     - the beat is the last of its window
   * - ``snap_lane``
     - in
     - 3
     - core
     - lane of the window, read on its first beat
   * - ``snap_data``
     - in
     - 256
     - core
     - 32 symbols of the window
   * - ``snap_ready``
     - out
     - 1
     - core
     - the block takes the beat (gated)
   * - ``snap_req_lane``
     - out
     - 3
     - core
     - lane whose windows the block wants next
   * - ``tap_cmd_valid``
     - out
     - 1
     - core
     - a tap command is offered (gated)
   * - ``tap_cmd_data``
     - out
     - 32
     - core
     - tap command word
   * - ``tap_cmd_ready``
     - in
     - 1
     - core
     - the lane DSP takes the command
   * - ``tap_sts_valid``
     - in
     - 1
     - core
     - a tap status word is offered
   * - ``tap_sts_data``
     - in
     - 32
     - core
     - tap status word
   * - ``tap_sts_ready``
     - out
     - 1
     - core
     - the block takes the status (gated)
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a flit is offered by the previous ring node
   * - ``ring_in_data``
     - in
     - 64
     - ring
     - flit
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - the block takes the flit (gated)
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a flit is offered to the next ring node (gated)
   * - ``ring_out_data``
     - out
     - 64
     - ring
     - flit
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - the next node takes the flit
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs; chain 15 holds the ``ring_clk`` flops
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs; low until the chains are stitched

Every link is a valid/ready handshake. A transfer happens on each rising edge at which both valid and ready are high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may rise and fall freely and may depend on valid. No port accepts a transfer while the logic behind it is in reset.

Snapshot link
-------------

A lane DSP freezes a window of 1,024 symbols and sends it as 32 beats of 256 bits, with ``snap_last`` high on the 32nd beat. Symbol ``i`` of beat ``b`` is sample ``n = 32b + i``, held in ``snap_data[8i+7:8i]``.

.. list-table::
   :header-rows: 1

   * - symbol bits
     - field
   * - 7:6
     - PAM4 decision code ``c``; the level is ``2c - 3`` (``-3``, ``-1``, ``+1``, ``+3``)
   * - 5:0
     - slicer error, two's complement, ``-32`` to ``31``

``snap_lane`` is read on the first beat of a window and ignored on the others.

Framing rules:

* A window is good when ``snap_last`` comes with exactly its 32nd beat.
* A window whose ``snap_last`` comes earlier is short. It is dropped, ``DROP_LENGTH`` counts it, and the next beat starts a new window.
* A window that reaches 32 beats without ``snap_last`` is long. The block goes on taking beats until ``snap_last`` and then drops the whole window, counted once in ``DROP_LENGTH``.
* Dropped windows leave no trace in any result.

The block holds two capture banks and takes windows ping-pong. ``snap_ready`` is high while a bank is free or being filled, and low while both hold complete windows, while ``CONTROL.ENABLE`` is 0 and while the core is in reset, whatever ``LANE_ENABLE`` holds. Windows of any lane are taken. A window is captured in the cycle in which its last beat is taken, and it keeps its lane as a tag. A window is dropped at load and counted in ``DROP_LANE`` when its tag is not the lane of the estimate that loads it, or when its lane has been disabled in any cycle from its capture to its load, even if the lane has been enabled again. A disable that has ended before the cycle of the last beat does not count, even when the window's earlier beats were taken during it. Such a window counts as captured after the disable, and it is counted and loaded when the collection is on its lane in that cycle. A window sent for the lane named meets the first reason only when ``snap_req_lane`` moves while the window is on its way, as stated below.

``snap_req_lane`` names the lane that the block collects. It starts at 0 after a core reset. The collection of a lane takes ``W`` from the ``WINDOWS`` register when it captures the lane's first good window. The block counts the good windows of that lane that it captures, and as soon as it has captured ``W`` of them it moves ``snap_req_lane`` to the next enabled lane in ``LANE_ENABLE``, counting upwards modulo 8. ``snap_req_lane`` is a registered output, and this move comes at the first rising edge after the edge that takes the last beat of the ``W``-th window. A lane DSP must therefore wait one registered cycle after each last beat before it reads the lane of its next window. A window whose first beat is taken at that first edge was sent for the lane named before the move, and it is dropped at load when the lane has changed, so the next window's first beat can be taken at the second edge after the last beat at the earliest. When its lane is disabled, a collection ends at once, whatever it has captured, and ``snap_req_lane`` moves to the next enabled lane, also when you enable the lane again in the next write. With ``LANE_ENABLE`` at 0, ``snap_req_lane`` holds its value, and when a lane is enabled again a new collection starts at ``snap_req_lane`` if that lane is enabled, or at the next enabled lane after it. A collection therefore never counts a window captured before its lane was last disabled. The lane's estimate uses the same ``W``. The collection alone chooses the lanes, and every estimate takes the lane of the collection (section Estimates). A lane DSP should send windows only of the lane named. It then loses no window at load, whatever you write to ``LANE_ENABLE`` and when, except in these cases:

* The windows of a lane that you disable that were captured before the disable.
* One window at each move of ``snap_req_lane`` by a disable or a window time-out, when the lane DSP has offered its first beat while ``snap_req_lane`` still named the old lane. The window keeps the old lane's tag, also when its first beat waits behind full capture banks and when the lane is enabled again before its last beat. It is dropped at load unless the collection is back on that lane by then.
* Every window whose last beat is taken while ``LANE_ENABLE`` is 0. ``snap_ready`` stays high and ``snap_req_lane`` goes on naming a lane that is disabled, so these windows are taken and then dropped at load.

The block stays correct if the lane DSP sends other lanes.

Estimates
---------

An estimate covers one lane and ``W`` windows, and ends with a new peak report in the ``PEAK`` registers. Until it loads its first window, an estimate takes the lane that ``snap_req_lane`` names and follows it when it moves. From its first window on, it keeps its lane to its end. Estimates therefore run in the order of the collections, lane order 0, 1, ..., 7, 0 and so on, skipping the lanes that ``LANE_ENABLE`` disables. The capture banks hold at most two windows that the loader has not taken, and ``W`` is at least 4, so the windows that wait in them when an estimate starts belong to the collection that ``snap_req_lane`` names, unless the lane DSP sent a lane that was not named or the lane was disabled. When ``CONTROL.HANDOFF`` is 1, each report is followed by a handoff on that lane over the tap link, which runs while the next estimate accumulates, unless the handoff of an earlier report is still running. No window is loaded past the estimate's ``W``-th: the next estimate loads only windows tagged with its own lane.

The estimate parameters ``MAX_LAG``, ``SPAN``, ``GUARD``, ``PEAK_FLOOR``, ``KEEP_FLOOR``, ``SEED`` and ``CONTROL.HANDOFF`` are taken when an estimate loads its first window tagged with its own lane, so a write during an estimate applies from the next one. ``WINDOWS`` is taken when the collection of a lane captures its first good window. Clearing ``CONTROL.ENABLE`` lets the running estimate and the running handoff finish, and starts no other estimate and no other handoff, so the last tap command after a clear belongs to the handoff that runs when the clear takes effect. A write of ``CONTROL`` takes effect in the core at least five core cycles before its write acknowledge leaves the block, and a handoff offers its first ``QUERY`` at the second edge after it starts, so every tap command offered after the acknowledge of a clear belongs to a handoff that was running before the acknowledge. That handoff sends at most 20 commands and ends within ``20 (STATUS_LIMIT + 6) + 360`` core cycles of the clear, 20,480 cycles at a limit of 1,000, provided that the lane DSP takes each command in the cycle in which it is offered. With ``STATUS_LIMIT`` at 0 a lane DSP that never answers holds the link for good. While ``ENABLE`` is 0, no report is held: a report held at the clear is dropped, and every report made while ``ENABLE`` is 0 is published in ``PEAK``, counted in ``HANDOFF_SKIPS`` and its lane is owed, as a report that finds a handoff running. The dropped report was counted when it was skipped, and is not counted again. Its lane keeps its claim and the last lane taken is unchanged, so once ``ENABLE`` is set again the controller is idle and takes the next report of the lane in turn, a report made after the pause. An estimate that still needs windows when ``ENABLE`` is cleared waits for ``ENABLE``. Setting it again continues the estimate on its own lane, or on the lane that ``snap_req_lane`` names if it has loaded no window, and the collection keeps its count and its ``W``.

The delay profile, the peak rule and the handoff decisions are defined bit-exactly in the Penstemon-RFE specification, section Datapath arithmetic. In outline, the profile is the circular cross-correlation of the error with the decision level over the lane's ``W`` windows, with the error of samples 0 to ``M-1`` zeroed, so that every lag from 0 to ``M`` sums exactly ``1024-M`` products. A candidate is a local maximum of the profile's magnitude at a lag from ``SPAN`` to ``M`` at or above the floor, and the report holds up to eight of them, largest first, each at least ``GUARD + 1`` lags from every larger one that was taken.

A lane that stops sending windows must not hold up the other lanes. The loader counts the core cycles in which it waits for the next window of the estimate's lane with ``CONTROL.ENABLE`` at 1, from the cycle in which the engine asks for the window until the window starts to load. The count holds while ``ENABLE`` is 0 and starts again from 0 for every window and after every abandonment. When it reaches ``256 x WINDOW_LIMIT``, compared with the register's current value in every cycle (a limit of 0 never expires), the estimate is abandoned: the windows it has accumulated are discarded, no report is made and ``WINDOW_TIMEOUTS`` counts it. If the collection is still on the abandoned lane, ``snap_req_lane`` moves to the next enabled lane after it, where a new collection starts and the next estimate with it. A collection that has moved on keeps its lane and its count. An estimate that waits for its first window is of the lane that ``snap_req_lane`` names, so a time-out then abandons that lane. Such an estimate is also abandoned as soon as its lane is disabled while ``CONTROL.ENABLE`` is 1. Before the engine asks for its first window, and during a pause, an estimate moves with ``snap_req_lane`` instead. Once it has loaded a window, an estimate whose lane is disabled in any cycle loads no further window. It is abandoned when the engine next asks for a window, whether or not one waits in the capture banks and even when the lane has been enabled again by then, so an estimate never reports from two collections. Both are abandoned without a count, and the windows of the lane captured before the disable are dropped at load (section Snapshot link). Neither abandonment moves ``snap_req_lane``, because the disable itself has already ended the lane's collection, so a collection of the lane that starts after the disable keeps its windows and its count. An estimate whose windows are all loaded finishes, and its report and handoff run as usual. A window of an abandoned lane that arrives later is dropped at load, unless the collection is on that lane again, when the next estimate takes it. The wait starts on an event inside the block, so the exact cycle of a time-out cannot be seen at the ports, only its effect on ``snap_req_lane``, the counters and the reports.

Accumulation never waits for a handoff. A report that is not taken when it is offered is still published in the ``PEAK`` registers as usual, and ``HANDOFF_SKIPS`` counts it, also when it is held and handed off later. A report made while a handoff runs is skipped, and its lane is then owed a handoff. While any enabled lane is owed one, the owed lanes are served in turn. The lane in turn is the first owed lane after the lane of the last report taken, counting up from that lane and wrapping from 7 to 0, so that the last lane taken comes last, and after a core reset the count starts from lane 7, so lane 0 comes first. When the skipped report is that of the lane in turn and ``ENABLE`` is 1, the block keeps it and starts its handoff as soon as the running one ends, and until then the held report's lane stays in turn and every other report is skipped. A later report of the same lane replaces the held one, whether or not the lane is still enabled. A core reset drops a held report and clears every lane's claim. An idle controller, with ``ENABLE`` at 1, takes only the report of the lane in turn and skips every other report, whose lane becomes owed too. A handoff clears its lane's claim, and a lane has none while its bit in ``LANE_ENABLE`` is 0. An estimate abandoned after ``WINDOW_LIMIT`` makes no report and leaves the claim and the turn as they are, but when two estimates of one lane in a row are abandoned, the lane loses its claim, so that a lane DSP that has stopped sending one lane does not hold up the handoffs of the others. These rules hold for every report, also one whose copy of ``HANDOFF`` is 0, which is taken or held as any other but sends no command, and leaves the controller idle again in the next cycle, as at the end of a handoff.

A handoff of 4 queries and 16 further commands takes about 20 times the lane DSP's status delay plus 70 cycles, and ``11 + s`` cycles more for each peak of its report, with ``s`` as under Where requests meet. With eight peaks it ends within one estimate (about 9,870 cycles at ``W = 4``) when the mean status delay is below about 470 cycles, and then no report is skipped. At the 1,000-cycle limit such a handoff takes about 20,200 to 20,400 cycles, a little over two estimates at ``W = 4``, and about one report in five then gets a handoff, where release 1.0 handed off one in three. With every handoff at 1.05 estimates about three reports in four get one. An owed lane is served after at most seven handoffs of other lanes, because the turn moves towards it with every handoff and never past it, provided that the lane stays enabled and no two of its estimates in a row are abandoned. The specification, section Tap handoff protocol check, gives the bound in reports. No report is skipped while every handoff ends within one estimate and ``ENABLE`` stays 1. An estimate takes about 9,870 + 1,874 (W - 4) cycles, so ``WINDOWS`` of 10 or more lets every handoff end within one estimate at the 1,000-cycle limit. You can compare two readings of ``HANDOFF_SKIPS``, which counts modulo 65,536, to see whether that is needed.

The sustained rate at ``W = 4``, from the first accepted beat of one estimate to that of the next, is at most 2,700 core cycles per window when the lane DSP offers windows whenever ``snap_ready`` is high.

Tap link
--------

The handoff controller owns the lane's four floating taps only between its ``FREEZE`` and ``RELEASE`` of each. It sends one command at a time and waits for its status before the next.

Command word (``tap_cmd_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:29
     - opcode: 1 ``FREEZE``, 2 ``MOVE``, 3 ``SEED``, 4 ``RELEASE``, 5 ``QUERY``; 0, 6 and 7 are never sent
   * - 28:26
     - lane
   * - 25:24
     - tap, 0 to 3
   * - 23:21
     - sequence tag, counting commands modulo 8 from 0 after a core reset
   * - 20:16
     - zero
   * - 15:0
     - argument: ``MOVE`` carries the lag in 9:0, ``SEED`` the signed weight in 7:0, with 15:8 its sign extension; zero for the others

Status word (``tap_sts_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:29
     - opcode of the command answered
   * - 28:26
     - lane
   * - 25:24
     - tap
   * - 23:21
     - sequence tag of the command answered
   * - 20
     - reject: the command was not carried out
   * - 19:18
     - tap state after the command: 0 ``IDLE``, 1 ``CONVERGING``, 2 ``CONVERGED``, 3 ``FROZEN``
   * - 17:10
     - tap weight, signed
   * - 9:0
     - tap lag

The lane DSP must behave as follows.

* It answers every command it takes with exactly one status, in order, within 1,000 core cycles, and takes no new command before it has answered the last. A lane that has lost its link may instead never answer. The lane DSP must then send that status before it takes its next command, or never, so that a late status never meets a later command.
* ``QUERY`` is never rejected. ``FREEZE`` is rejected for a ``CONVERGING`` tap and otherwise makes the tap ``FROZEN``. ``MOVE``, ``SEED`` and ``RELEASE`` are carried out only on a ``FROZEN`` tap and rejected otherwise. ``RELEASE`` makes the tap ``CONVERGING``.
* A tap that is not ``FROZEN`` may change state by itself at any time. A ``FROZEN`` tap changes only by command.

A handoff on lane ``L`` runs in this order.

1. ``QUERY`` to taps 0 to 3. The answers fill the lane's row of the tap table.
2. A tap is kept when it is ``CONVERGING`` or its weight's magnitude is at least ``KEEP_FLOOR``. The other taps are movable. A peak at lag ``m`` is covered when a kept tap's lag lies in ``[m - G, m + G]``. Uncovered peaks, in report order, are given to movable taps in increasing tap order.
3. For each tap given a peak, in tap order: ``FREEZE``, ``MOVE`` to the peak's lag, ``SEED`` with the peak's seed weight, ``RELEASE``. If ``FREEZE`` is rejected, the tap has turned converging. It is skipped and counted in ``TAP_SKIP``, and its peak waits for the lane's next estimate. If ``FREEZE`` is accepted but the weight in its status has reached ``KEEP_FLOOR`` since the query, the tap is kept after all: it gets ``RELEASE`` with no ``MOVE`` or ``SEED``, and its peak waits for the lane's next estimate. A reject of ``MOVE``, ``SEED`` or ``RELEASE`` after an accepted ``FREEZE`` is a lane DSP fault. It is counted in ``TAP_FAULT``, the remaining commands for that tap are dropped, and ``RELEASE`` is still sent unless it was the rejected command.
4. ``RELEASE`` to each tap that step 1 found ``FROZEN`` and that step 2 gave no peak, in tap order, after step 3. A tap given a peak is released in step 3. A rejected ``RELEASE`` here is counted in ``TAP_FAULT``.

A lane DSP that stops answering must not hold up the other lanes. The controller counts the core cycles from the cycle in which a command is taken on the tap link until its matching status is taken. A status taken at the ``STATUS_LIMIT``-th rising edge after the edge at which the command was taken, or earlier, is matched as usual. When none has come by then (a limit of 0 never expires, and the limit is read as the command is taken), the handoff on that lane is abandoned: no further command is sent for that report, ``STATUS_TIMEOUTS`` counts it, and the controller takes the next report. A status that arrives after its handoff was abandoned finds no command outstanding, so it is dropped and counted in ``DROP_STATUS``. A tap that the abandoned handoff left ``FROZEN`` is released at that lane's next handoff, as after a core reset, and stays frozen while its lane is disabled. The limit covers only the wait for a status. A command that the lane DSP never takes holds the link, as the valid and ready rules require.

Every peak report is followed by a handoff on its lane while the estimate's copy of ``HANDOFF`` is set, even a report with no peaks, so that a tap left frozen by a core reset is released at the lane's next estimate. The exception is a report that gets no handoff under the rules stated under Estimates. A tap left frozen then waits for the lane's next handoff.

Status words are matched to the outstanding command by opcode, lane, tap and sequence tag. A status that arrives while no command is outstanding, or that does not match, is taken, dropped and counted in ``DROP_STATUS``. ``tap_sts_ready`` is high whenever the core is out of reset, so a stale status never blocks the link. A status reports the tap after the command, and its values unchanged on a reject.

Stale status after a core reset is excluded by timing, not by the tag. The sequence tag restarts at 0, so a stale status for a command with tag 0 would match the first new command. The first tap command after a core reset comes at the end of the first estimate, at least 9,000 core cycles later, and the lane DSP answers within 1,000 cycles, so every stale status arrives while no command is outstanding and is dropped. The tag comparison is a cross-check.

The block reads the state, weight and lag of a ``QUERY`` status, the weight of an accepted ``FREEZE`` status and the reject bit of every status. It checks nothing else, so a status whose content contradicts its command is neither counted nor acted on.

The seed weight of a peak with signed profile value ``p`` in a report with profile exponent ``X`` is ``floor(p x SEED_GAIN x 2^(X - SEED_SHIFT))``, saturated to ``-128`` to ``127``. Because ``p 2^X`` is ``2^30`` times the correlation sum, to within the rounding of the 16-bit block floating point transforms, the seed follows the absolute size of the reflection, whatever the other lags of the profile hold. The correlation sum grows with ``W (1024 - M)``, so with ``k`` the tap weight that one unit of mean product (error LSB times decision level) calls for, you set ``SEED_GAIN / 2^SEED_SHIFT`` close to ``k / (2^30 W (1024 - M))``. In the same way you set ``PEAK_FLOOR`` to the floor for the mean product times ``W (1024 - M)``. Both then hold for every lane, whatever the largest reflection of its profile. Leave a margin for the rounding when you set the floor. In simulation, on windows from a channel (random decisions, reflections and noise), ``p 2^(X - 30)`` differed from the exact sum at every lag by at most about 2% of the largest lag's sum, or by some tens of sum units where every lag is small (a noise-only lane at ``W = 4``). Synthetic windows, such as a period-2 comb of decisions and errors, moved a single lag by 15% of its own value. The specification, section Datapath arithmetic, defines the result bit for bit.

Register ring
-------------

The register ring carries 64-bit flits from node to node. A request names its target by hop count.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - kind: 1 read request, 2 write request, 9 read response, 10 write acknowledge, 11 error response; other kinds are passed on unchanged
   * - 59:56
     - hop count; a request with hop count 0 is for this node
   * - 55:48
     - transaction tag, returned in the response
   * - 47:32
     - register address
   * - 31:0
     - write data, or read data in a read response; zero in other responses

Flit handling:

* A request with a nonzero hop count is passed on with its hop count less one. Responses and other kinds are passed on unchanged. Flits that are passed on leave in the order in which they came.
* A request with hop count 0 is carried out in the core domain. Its response leaves with hop count 0 and the request's tag and address. The order between a response and the flits passed on is free.
* Flits enter a two-flit input queue. The node carries out one access at a time. While an access is in flight, a request for this node waits at the head of the queue, and so does every flit behind it, with ``ring_in_ready`` low while the queue is full. A flit passes two ring cycles after it is taken, one flit a cycle, and a register access is answered seven or eight ring cycles after it is taken, plus the engine's wait for a twiddle access.
* Reads and writes of an address that is not in the register map get an error response, and so does every access that the node carries out while the ring side sees the core in reset. An access taken during a core reset that waits in the input queue until the ring side sees the core out of reset is carried out as usual. A write to a read-only register is ignored and acknowledged.

Registers
---------

Registers are 32 bits wide. Fields not listed read as 0 and ignore writes. A core reset restores the reset values, and ring resets leave the registers unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 10 58

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x52464531
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``: run estimates and start handoffs; 1 ``HANDOFF``: send tap commands
   * - 0x0002
     - ``WINDOWS``
     - RW
     - 16
     - 10:0 window count ``W``; a write below 4 stores 4 and one above 1,024 stores 1,024; taken by a lane's collection with its first good window
   * - 0x0003
     - ``MAX_LAG``
     - RW
     - 256
     - 9:0 longest lag ``M``; a write below 16 stores 16 and one above 512 stores 512
   * - 0x0004
     - ``SPAN``
     - RW
     - 12
     - 9:0 first lag scanned, the end of the FFE's fixed span; a write of 0 stores 1
   * - 0x0005
     - ``GUARD``
     - RW
     - 3
     - 2:0 guard zone half width ``G``
   * - 0x0006
     - ``PEAK_FLOOR``
     - RW
     - 0x00004000
     - 31:0 magnitude floor, in units of the correlation sum (error LSB times decision level over the estimate's products)
   * - 0x0007
     - ``KEEP_FLOOR``
     - RW
     - 16
     - 6:0 weight magnitude at or above which a tap is kept
   * - 0x0008
     - ``SEED``
     - RW
     - 0x0000012E
     - 5:0 ``SEED_SHIFT``; 15:8 ``SEED_GAIN``, unsigned; the reset value makes the seed the correlation sum divided by ``2^16``
   * - 0x0009
     - ``LANE_ENABLE``
     - RW
     - 0xFF
     - 7:0 one bit for each lane; a disabled lane is neither collected nor estimated
   * - 0x000A
     - ``WINDOW_LIMIT``
     - RW
     - 0x0400
     - 15:0 wait for a window of the estimate's lane, in units of 256 core cycles, before the estimate is abandoned; 0 never expires
   * - 0x000B
     - ``STATUS_LIMIT``
     - RW
     - 0x0800
     - 15:0 wait for a tap status, in core cycles from the command being taken, before the handoff is abandoned; 0 never expires
   * - 0x0010
     - ``STATUS``
     - RO
     - 0
     - 0 estimate running; 3:1 lane of the running or last estimate; 31:16 estimates completed, modulo 65,536. An estimate that loads its first window sets bit 0 and shows its lane in bits 3:1. An abandoned estimate does the same, whether it was abandoned after ``WINDOW_LIMIT`` or because its lane was disabled, and also when it had not loaded a window, so the abandoned lane shows as running until the next estimate loads its first window. An estimate counts in bits 31:16 when its profile ends, ahead of its report in the ``PEAK`` registers, and leaves bits 3:1 as they are. It clears bit 0 only when no other estimate has loaded its first window or been abandoned since the reporting estimate loaded its own. When two estimates overlap, bits 3:0 therefore show the later one, and the report of the earlier one only counts. Abandoned estimates are not counted
   * - 0x0011
     - ``DROP_LENGTH``
     - RO
     - 0
     - 15:0 short and long windows dropped, saturating
   * - 0x0012
     - ``DROP_LANE``
     - RO
     - 0
     - 15:0 windows dropped at load for a lane mismatch or a disable of their lane since capture, saturating
   * - 0x0013
     - ``DROP_STATUS``
     - RO
     - 0
     - 15:0 unexpected or unmatched status words, saturating
   * - 0x0014
     - ``TAP_FAULT``
     - RO
     - 0
     - 15:0 rejects of ``MOVE``, ``SEED`` or ``RELEASE`` after an accepted ``FREEZE``, and of the ``RELEASE`` of a tap found ``FROZEN``, saturating
   * - 0x0015
     - ``TAP_SKIP``
     - RO
     - 0
     - 15:0 rejected ``FREEZE`` commands, saturating
   * - 0x0016
     - ``WINDOW_TIMEOUTS``
     - RO
     - 0
     - 15:0 estimates abandoned because no window came within ``WINDOW_LIMIT``, saturating
   * - 0x0017
     - ``STATUS_TIMEOUTS``
     - RO
     - 0
     - 15:0 handoffs abandoned because no status came within ``STATUS_LIMIT``, saturating
   * - 0x0018
     - ``HANDOFF_SKIPS``
     - RO
     - 0
     - 15:0 peak reports that were not taken when they were offered, held reports included (section Estimates), counted modulo 65,536
   * - 0x0020 to 0x0027
     - ``PEAK0`` to ``PEAK7``
     - RO
     - 0
     - 9:0 lag; 31:16 signed profile value; entries at or beyond the count read 0
   * - 0x0028
     - ``PEAK_INFO``
     - RO
     - 0
     - 3:0 peak count; 6:4 lane; 14:8 profile exponent ``X``; 24:16 candidate count
   * - 0x0040 to 0x005F
     - ``TAP_TABLE``
     - RO
     - 0
     - entry ``4L + t``: 9:0 lag; 17:10 weight; 19:18 state; 31 valid (queried since the core reset)
   * - 0x1000 to 0x12FF
     - ``TWIDDLE``
     - RW
     - none
     - word ``j`` of bank ``q`` (``q`` 0 to 2) at ``0x1000 + 256q + j``: 31:16 real, 15:0 imaginary

The ``PEAK`` registers and ``PEAK_INFO`` change together at the end of each estimate's peak scan. A read in the same cycle returns either the old or the new report.

The peak scan ends 6 to 56 core cycles after the count in ``STATUS`` rises, 6 cycles plus one for each candidate that the scan passes. It takes at most 14, 28, 42 or 56 cycles with ``GUARD`` at 0 or 1, 2 or 3, 4 or 5, or 6 or 7. A read that you send as soon as the response of a ``STATUS`` read arrives samples its register at least 44 core cycles after the ``STATUS`` read sampled the count. With ``GUARD`` at 6 or 7, a read of ``PEAK_INFO`` or ``PEAK0`` to ``PEAK7`` sent that early after ``STATUS`` shows a new count can therefore return the previous report. To avoid this, let the read reach the block at least four ``ring_clk`` cycles (20 ns) after the ``STATUS`` response leaves it, or read another register first.

The twiddle banks hold no reset value and must be written before ``CONTROL.ENABLE`` is set. Bank ``q`` word ``j`` holds ``W^((q+1) j)``, with ``W = exp(-2 pi i / 1024)``, as ``round(32767 cos t)`` and ``round(-32767 sin t)`` for ``t = 2 pi (q+1) j / 1024``. A twiddle access while the engine runs waits for a cycle in which the engine does not read that bank, at most one transform stage. A transform that reads the word before the write sees the old value and one that reads it after sees the new value, so rewriting a word with its own value never changes a result.

Resets
------

Each domain can be reset alone while the other runs. A reset must stay asserted for at least four cycles of ``ring_clk`` (20 ns) and should be released when both clocks run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - what
     - ``core_rst_n`` asserted alone
     - ``ring_rst_n`` asserted alone
   * - outputs at once
     - ``snap_ready``, ``tap_cmd_valid`` and ``tap_sts_ready`` low
     - ``ring_in_ready`` and ``ring_out_valid`` low
   * - windows
     - a window being captured is cut and lost, with the captured windows; no count is kept; ``snap_req_lane`` returns to 0
     - not affected
   * - estimate
     - abandoned; registers, counters, peak report and tap table return to their reset values; twiddle banks keep their contents
     - not affected
   * - tap link
     - a handoff is abandoned; a tap it left ``FROZEN`` is released at that lane's next handoff; a status for a command sent before the reset is dropped and counted
     - not affected
   * - ring
     - every access that the node carries out gets an error response until the ring side sees the core out of reset, up to four ring cycles after ``core_rst_n`` rises
     - flits in the node, the input queue included, are lost; an access being carried out in the core domain finishes or is dropped, without a response, and the core domain stays free
   * - after release
     - ``ENABLE`` is 0; software must set up the registers again
     - the node takes flits again

While a reset is asserted no transfer completes on any link of its domain, even when the reset falls between clock edges with valid held high. Each reset is released through two synchronizer stages, so the domain leaves reset at the second rising edge of its clock after the reset input rises. ``tap_sts_ready`` rises with that edge, and ``ring_in_ready`` one ring edge later. The first transfer after a reset ends can come on the first clock edge at which the gated ready or valid output is high again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a window being captured while the other bank is loaded
     - no conflict: capture and load always use different banks
   * - a ring write to a parameter register during an estimate
     - the write lands at once and is read back at once; the estimate uses the value from its start
   * - a ring access to a twiddle word during a transform
     - ordered as the transform's read and the access meet, as stated under Registers
   * - a ring read of the peak report as a scan ends
     - the old or the new report, never a mix
   * - a response and a flit being passed on at the ring output
     - order free
   * - a status word and a new command
     - no conflict: one command is outstanding at a time
   * - a write to ``LANE_ENABLE`` while a lane is collected or estimated
     - A lane that stays enabled goes on. A disabled lane's collection ends at once, and every window of the lane captured up to the write is dropped at load. Its estimate is abandoned without a count, at once if it waits for its first window, and after its first window when the engine next asks for a window, even when the lane has been enabled again by then, unless its last window has started to load, when it reports. A report or handoff of the lane already made runs as usual
   * - a write to ``LANE_ENABLE`` between the capture of a collection's last window and the load of its estimate's last window
     - the next estimate takes the lane that ``snap_req_lane`` names, the lane of the next collection as the write leaves it, and loads that collection's windows
   * - ``LANE_ENABLE`` written as 0, then with lanes enabled again
     - ``snap_req_lane`` holds its lane and the collection ends. Every window captured until a lane is enabled again is dropped at load, and the estimate is abandoned as above. Once a lane is enabled, a new collection starts at ``snap_req_lane`` if that lane is enabled, or at the next enabled lane after it, and the next estimate takes the same lane
   * - a lane disabled in the cycle in which its window time-out expires
     - order free: the estimate is abandoned, counted or not
   * - a lane disabled in the cycle in which its collection captures a window
     - the collection ends and the window is dropped at load
   * - a lane enabled again in the cycle in which the last beat of its window is taken
     - the enable comes first, so the window counts as captured after the disable (section Snapshot link). An enable one cycle later leaves the window captured while its lane was disabled, and it is dropped at load
   * - a disable that reaches the loader in the cycle in which a window of the lane would start to load
     - the disable comes first. The window does not start to load, it is dropped and counted in ``DROP_LANE``, and while ``ENABLE`` is 1 the estimate is abandoned without a count in the same cycle, also when the window would have been its first. A window that started to load one cycle earlier is loaded whole, and its estimate goes on as the row on a write to ``LANE_ENABLE`` says
   * - ``CONTROL.ENABLE`` cleared in the cycle in which the window time-out expires
     - order free: the estimate is abandoned and counted, or it waits for ``ENABLE``
   * - a peak report made at the clock edge at which a handoff ends
     - the report is handed off when no enabled lane is owed a handoff or its lane is the lane in turn (section Estimates). The controller judges a report in the cycle after the edge at which the ``PEAK`` registers take it, and it is idle from the edge at which its handoff ends, so a report taken one edge earlier is skipped and counted in ``HANDOFF_SKIPS``. A handoff ends at the second edge after the edge at which its last status is taken, or at the ``STATUS_LIMIT + 1``-th edge after the edge at which the command was taken when that status times out. When the four queries call for no further command, it ends at the third edge after the last query status is taken, plus ``11 + s`` edges for each peak of the report, where ``s`` is ``8 + SEED_SHIFT - X`` clamped to 0 to 31.
   * - a report judged in the cycle in which the controller learns of an estimate abandoned after ``WINDOW_LIMIT``
     - order free: the report is judged with the abandoned lane's owed bit as it was before the abandonment or as the abandonment leaves it
   * - a write to ``LANE_ENABLE`` in the cycle in which a report is judged
     - order free: the report is judged with the old or the new value of ``LANE_ENABLE``
   * - a report offered in the cycle in which a held report's handoff starts
     - the held handoff starts, and the offered report is skipped and counted. It is held in turn when its lane is the lane in turn once the held report has been taken
   * - ``CONTROL.ENABLE`` cleared while a handoff runs and a report is held
     - the running handoff ends as usual. The held report is dropped; it was published in ``PEAK`` and counted in ``HANDOFF_SKIPS`` when it was made, and its lane stays owed. The report of the estimate that finishes after the clear is published, counted and owed, and not held
   * - ``CONTROL.ENABLE`` cleared while no handoff runs
     - no tap command follows the clear, unless the clear takes effect in the cycle in which a report is judged. The report of the estimate that finishes after it is published, counted in ``HANDOFF_SKIPS`` and owed
   * - ``CONTROL.ENABLE`` cleared and set again while the same handoff runs
     - a report held before the clear is dropped, and so is one held while ``ENABLE`` is 0. After the set, a report that finds the handoff still running is held as usual
   * - ``CONTROL.ENABLE`` set again after the running handoff has ended
     - the controller is idle, holds no report, and takes the next report of the lane in turn
   * - ``CONTROL.ENABLE`` cleared or set in the cycle in which a report is judged
     - order free: the report is judged with the old or the new value. With 1 it is taken, held or skipped as usual, and a taken report's handoff runs to its end. With 0 it is skipped, counted and owed, and not held
   * - ``CONTROL.ENABLE`` cleared in the cycle in which a held report's handoff would start
     - order free: the handoff starts and runs to its end, or the report is dropped. Once the write acknowledge of the clear has left the block, no handoff starts
   * - ``CONTROL.ENABLE`` cleared while the estimate's last window loads
     - a window that has started to load is loaded, so an estimate whose ``W``-th window has started to load finishes and reports while ``ENABLE`` is 0. An estimate that still needs windows has not started to load its ``W``-th window, and ``snap_ready`` stays low until ``ENABLE`` is 1
   * - a lane disabled, or ``WINDOW_LIMIT`` lowered, while ``CONTROL.ENABLE`` is 0
     - the wait count and its compare run only while ``ENABLE`` is 1, so nothing is abandoned during the pause. A disabled lane's collection ends at the write and ``snap_req_lane`` moves to the next enabled lane, as outside a pause, and an estimate that has loaded no window moves with it. A waiting estimate that has loaded a window and whose lane was disabled during the pause is abandoned without a count in the first cycle after the set, and one whose count has reached the lowered limit is abandoned and counted at the second edge after it
   * - a core reset while ``CONTROL.ENABLE`` is 0
     - as every core reset: a running handoff is abandoned, every claim is cleared, the last lane taken returns to 7, and ``ENABLE`` stays 0
   * - a window that starts to load in the cycle in which ``WINDOW_LIMIT`` expires
     - the window is loaded and the estimate goes on
   * - two peaks within one guard zone
     - the larger one is taken; equal magnitudes go to the lower lag
