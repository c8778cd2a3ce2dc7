Tap handoff protocol model
==========================

The tap link between the handoff controller (``tap_handoff``) and the lane
DSP is checked with an explicit-state Murphi model, ``formal/tap_link.m``,
before the RTL of the controller is written. The model contains the
controller, the lane DSP, the two valid/ready channels of the link and the
peak reports that start handoffs. rumur explores every interleaving of
commands, statuses, tap adaptation, peak reports and core resets at the
smallest size at which requests collide.


Running the checks
------------------

You need rumur and a C compiler. On a Debian machine, install rumur with
``apt-get install rumur``. Run the checks from the repository root::

   bash formal/run_models.sh

The script generates C with rumur (four threads, unpacked states), compiles
it with ``cc -O2 -mcx16``, runs the verifier under a 300 s limit and prints
progress and the states explored. The verifier needs about 0.7 GB of
memory. Scratch files and the full verifier log go to ``build/formal/``. The
script exits non-zero if a model reports an error, a deadlock or a liveness
violation, if it reaches the time limit, or if rumur or cc is missing.

To see that the checks bite, build the model with a planted fault::

   bash formal/run_models.sh --fault no_release

The script then prints the failing property and the rules of the
counterexample. The full trace with every changed field is in the log. The
state, weight and lag shown with ``lane DSP answers`` are the values picked
for a forgotten tap (see below), and for a tap the model still knows they are
fixed placeholders. You can repeat ``--fault`` to combine faults, and add
``--no-deadlock-check`` to leave stuck states to the liveness property. To run
every planted fault and confirm that each one is caught by the property it
breaks, use::

   bash formal/run_models.sh --check-faults

It closes with a line such as ``15 passed, 0 failed`` and exits non-zero if a
fault went undetected.


What the model contains
-----------------------

The controller follows the handoff of one lane at a time. It queries both taps
of the lane in index order, draws a peak list, plans which taps to move, and
then works through the assigned taps (FREEZE, MOVE, SEED, RELEASE) before it
releases the taps that the queries found frozen. It keeps one command
outstanding, numbers commands with a 3-bit sequence tag that the core reset
clears, and matches every status by opcode, lane, tap and tag. A status that
does not match, or that arrives while nothing is outstanding, is dropped.

The lane DSP holds one taken command and one status register. It takes a
command whenever it holds none, carries it out against its tap registers when
its status register is free, and answers with the tap as it is after the
command. Taps that are not frozen adapt on their own (IDLE to CONVERGING,
CONVERGING to CONVERGED with either weight, CONVERGED to CONVERGING). The core
reset clears the controller and the command channel, but leaves the lane DSP
alone, so a taken command or an unread status survives it and is marked stale.

After a core reset the controller sends nothing until the lane DSP holds no
taken command and no unread status. This is how the model represents the
interface timing bound (answers within 1,000 cycles, first command no earlier
than the end of the first estimate at 9,000 cycles).

Peak reports come in lane rotation, one lane after the other, from the end of
the first estimate on. A report can come at any point of a handoff or while
the controller is idle. An idle controller takes a report when its lane is
owed a handoff or when no lane is owed one, and starts the handoff on that
lane. Every other report is skipped (it is counted in ``HANDOFF_SKIPS``) and
makes its lane owed, and a report that is taken clears its lane's bit. The
core reset clears the owed bits and restarts the rotation, and the first
report after it may come from either lane.

The model assumes that every handoff ends within three report intervals, so
that at most two reports (``BUSY_REPORTS``) find it running. It holds back a
third report until the handoff has ended. The Penstemon-RFE interface guide,
section Estimates, gives about 20,300 cycles for the longest handoff at the
1,000-cycle status delay and about 9,870 cycles for an estimate at ``W = 4``,
so the assumption holds with a lane DSP that meets its bound.

``LANE_ENABLE`` is not part of the state. A lane that reports twice in a row
stands for the other lane being disabled for its turn, which clears the other
lane's owed bit. A shorter disable, which does not cost the lane its turn, is
drawn together with the next report: that report can clear its own lane's bit
first, and a report that finds the controller idle can clear the other lane's.
Nothing reads the owed bits between reports, so this gives the same choices
as a disable at any time. A report of a lane that is disabled during its own
estimate is not drawn separately. It acts like a report that first clears its
own bit and is followed by a disable of its lane at the next report.

.. list-table:: Model size
   :header-rows: 1

   * - Item
     - Size in the model
   * - Lanes
     - 2, symmetric (a Murphi scalarset)
   * - Taps per lane
     - 2
   * - Commands outstanding
     - 1
   * - Sequence tag
     - 3 bits, cleared by the core reset
   * - Peaks per list
     - 0, 1 or 2
   * - Lags
     - 2 values, more than G apart, so a tap at one never covers a peak at
       the other
   * - Weights
     - 2 values, below the keep floor and at or above it
   * - Core resets
     - any number, at any point
   * - Peak reports
     - lane rotation, at any point, at most 2 while one handoff runs
   * - State vector
     - 174 bits

Four choices keep the state space small without hiding behaviour. The peak
list is drawn when the queries are done, because nothing before planning reads
it. Fields that carry no information are undefined so that equivalent states
merge (an empty channel, a finished tap's bookkeeping, the weight of a
converging tap, the report count of an idle controller). A tap that is neither
frozen nor part of the running handoff is forgotten, and the lane DSP picks
any unfrozen state and lag for it when the next command reaches it. Such a
tap may change state at any time anyway, so the only thing this loosens is
its lag. The sequence tag restarts at 0 when a handoff ends with the link
empty. Tags are only compared with each other, so this merges idle states
that differ in the tag alone. The tags in a counterexample can therefore
differ from those that the RTL would send after the first handoff.

The model also carries observer fields that the controller never reads. Every
command and status has a ``live`` flag that is cleared by a core reset, and
each tap of the running handoff records what the lane DSP really did with its
QUERY and FREEZE and which commands were sent to it. A ``calm`` flag can be set
at any point and stops further resets, so the liveness property cannot be met
by simply resetting the block. Two counters for each lane watch the reports.
One counts the lane's reports skipped in a row, and the other counts the
lane's reports made while one of its taps is frozen. The second starts again
at every core reset and at the end of each handoff on the lane. Both start
again when the lane is disabled, because a disabled lane is not owed a
handoff and its frozen taps stay frozen.


What it checks
--------------

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check in the model
     - Planted fault that breaks it
   * - Ownership
     - MOVE and SEED go only to a tap whose FREEZE the lane DSP accepted in
       this handoff. RELEASE goes only to such a tap or to one that the query
       found FROZEN. No FREEZE goes to a tap that the query found kept.
     - ``no_skip``, ``keep_by_state``
   * - Keep
     - A MOVE is carried out only on a tap whose weight is below the keep
       floor (added with rule 1 below).
     - ``no_keep_check``
   * - Data
     - When a moved tap is released, the lane DSP holds the assigned lag and
       seed.
     - ``wrong_seed``
   * - Order
     - Each tap gets FREEZE, MOVE, SEED, RELEASE in that order and nothing
       after its work is over. No command is sent while a live command is in
       flight, and the controller waits only while one is.
     - ``seed_first``, ``no_wait``, ``drop_valid``
   * - Release
     - At the end of every handoff that no reset cut, no tap of the lane is
       FROZEN. This covers a tap left frozen by an earlier core reset.
     - ``no_release``
   * - Stale status
     - A matched status always answers a command issued since the last core
       reset. With one command outstanding this also means that it answers
       the outstanding command.
     - ``no_settle``, ``no_settle`` with ``tag_kept``
   * - Status content
     - A QUERY is never rejected, an accepted FREEZE, MOVE or SEED reports
       FROZEN and an accepted RELEASE reports CONVERGING.
     - ``status_before``
   * - Deadlock
     - rumur reports any state that has no move or whose moves all lead back
       to itself. The liveness property requires that from every reachable
       state, with resets stopped, the controller can get back to waiting for
       a peak list.
     - ``no_drain``, and ``no_drain`` with ``--no-deadlock-check`` for the
       liveness property
   * - Skip bound
     - No lane is skipped more than ``SKIP_BOUND`` (3) reports in a row while
       it is enabled.
     - ``no_owed``
   * - Release bound
     - A lane makes at most ``WAIT_BOUND`` (6) reports while one of its taps
       is frozen before its next handoff ends and releases the tap.
     - ``no_owed``

The ``stale_match`` fault removes the tag comparison from the status match.
It is expected to pass, and it does, because under the timing bound no stale
status is ever present while a command is outstanding (see rule 4).

The ``no_owed`` fault lets an idle controller take every report. The skip
bound catches it first. With the skip check turned into a plain count, the
release bound catches it as well.


Fairness bounds
---------------

Both bounds follow from the limit of two reports per handoff. The first skip
in a run can come from a running handoff or from an idle controller that owes
the other lane. After it the lane is owed, so an idle controller takes its
next report, and only one more handoff can skip it. That is a handoff of the
other lane, started on the report just before the lane's own, and it sees at
most two reports, both of this lane if the other lane is disabled meanwhile.
When it ends, the other lane is owed only if it has just reported, so this
lane reports next and is taken. A lane is therefore skipped at most
``SKIP_BOUND = 1 + BUSY_REPORTS = 3`` times in a row.

A frozen tap is released at the end of its lane's next handoff (the release
property). Until then the lane makes at most three skipped reports, the
report that is taken and two reports while its handoff runs, which gives
``WAIT_BOUND = SKIP_BOUND + 1 + BUSY_REPORTS = 6``.

Both bounds are reached. With ``SKIP_BOUND`` set to 2 the model reports a
lane skipped three times in a row: once by an idle controller, then twice
while the other lane's handoff runs and the other lane is disabled. With
``WAIT_BOUND`` set to 5 it reports the sixth report of a lane with a frozen
tap. The third skip needs a disable. A run in which the lanes report in
strict turn and neither is ever disabled passes with bounds of 2 and 4.

The bounds hold only while every handoff ends within three report intervals.
With ``BUSY_REPORTS`` set to 3 and the bounds raised to 12 and 30, the model
finds a lane skipped 13 times in a row. The controller has locked onto the
other lane (scenario 14).


Results
-------

The figures below were produced by ``bash formal/run_models.sh`` and
``bash formal/run_models.sh --check-faults`` with four threads. The time is the
one rumur reports and includes the liveness pass. A fault run stops at the
first error, and its state count changes from run to run because the threads
race to it.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``tap_link``
     - 9,249,740
     - 42,555,750
     - 148 s
     - no error
   * - ``stale_match``
     - 9,249,740
     - 42,555,750
     - 134 s
     - no error, as expected
   * - ``no_keep_check``
     - 761
     - 1,877
     - below 1 s
     - keep
   * - ``no_settle``
     - 809
     - 1,663
     - below 1 s
     - stale status
   * - ``no_settle``, ``tag_kept``
     - 1,916,486
     - 8,459,394
     - 10 s
     - stale status
   * - ``no_drain``
     - 356
     - 673
     - below 1 s
     - deadlock
   * - ``no_drain`` without deadlock detection
     - 9,249,740
     - 42,541,150
     - 146 s
     - liveness
   * - ``no_release``
     - 163,094
     - 753,513
     - 1 s
     - release
   * - ``no_skip``
     - 4,334
     - 15,557
     - below 1 s
     - ownership (MOVE)
   * - ``wrong_seed``
     - 63,009
     - 293,277
     - below 1 s
     - data
   * - ``seed_first``
     - 1,141
     - 2,868
     - below 1 s
     - order (SEED)
   * - ``no_wait``
     - 39
     - 80
     - below 1 s
     - order (second command)
   * - ``drop_valid``
     - 20
     - 35
     - below 1 s
     - order (waiting without a command)
   * - ``keep_by_state``
     - 3,788
     - 9,853
     - below 1 s
     - ownership (FREEZE)
   * - ``status_before``
     - 1,141
     - 2,778
     - below 1 s
     - status content
   * - ``no_owed``
     - 760
     - 1,378
     - below 1 s
     - skip bound

The full ``--check-faults`` run takes about 7 minutes of wall time. Before the
peak reports were added, the model had 2,486,210 states and took 59 s. The
reports, the owed bits and the two counters multiply the states by about 3.7,
and the verifier now keeps its states unpacked, which saves about a quarter
of the time.


Rules the specification must state
----------------------------------

The model passes only with the following rules in place. Each one is modelled
in ``formal/tap_link.m``, and the Penstemon-RFE interface guide, section Tap
link, must state it.

1. **Keep test on the FREEZE status.** When a FREEZE is accepted, the
   controller applies the keep test to the weight in its status. If the
   weight magnitude is at or above the keep floor, the controller sends
   RELEASE without MOVE or SEED and leaves the peak for the next estimate.
   A tap that was movable at its QUERY can converge to a large weight before
   the FREEZE reaches it, and the specification as written then overwrites a
   kept tap (scenario 1). The ownership, data and order properties do not
   catch this, so the model adds the keep property. The rule also means that
   every MOVE lands on a tap below the floor, so a tap left frozen by a core
   reset between MOVE and SEED never carries a large old weight at a new
   lag.

2. **Status reports the tap after the command.** The state, weight and lag in
   a status give the tap after the command was carried out, and unchanged
   values when it was rejected. Rule 1 reads the weight from the FREEZE
   status, and the controller can only recognise a contradictory status if
   the meaning is fixed (scenario 12).

3. **tap_sts_ready is high whenever core reset is deasserted,** including
   while no command is outstanding. Stale statuses are then taken and
   dropped during the first estimate. If ready is raised only while a command
   is outstanding, the lane DSP keeps a stale status, cannot answer the next
   command, and the handoff never ends (scenario 4).

4. **The timing bound is an interface requirement.** The lane DSP must answer
   within 1,000 core cycles of taking a command, and the block must not send
   a tap command before the end of its first estimate after a core reset (at
   least 9,000 cycles). With these two rules and rule 3 the bound is
   sufficient, and no stale status can arrive while a command is
   outstanding. The sequence tag cannot do this job on its own. It restarts
   at 0, so a stale status for the first command before a reset matches the
   first command after it (scenario 2). A tag that survived the reset would
   still wrap when seven later resets each cut off an untaken command
   (scenario 3). Under the bound the tag comparison never decides a match,
   and the ``stale_match`` run shows this. Keep it as a cross-check.

5. **A rejected release of a frozen tap is a lane DSP fault.** The
   specification covers rejects only after an accepted FREEZE. When the
   RELEASE sent to a tap that the query found FROZEN is rejected, the
   controller counts it in ``TAP_FAULT`` and goes on.

6. **Every report that the controller takes is followed by a handoff on its
   lane,** also a report with no peaks. A tap left frozen by a core reset is
   released only by its lane's next handoff, so a lane without peaks would
   otherwise keep it frozen. The model draws peak lists of 0, 1 or 2 peaks.

7. **Frozen taps are released after the assigned taps,** in tap index order,
   within the same handoff. The model follows this order, and the release
   property holds at the end of the handoff.

8. **While any enabled lane is owed a handoff, an idle controller takes only
   an owed lane's report.** A skipped report sets its lane's owed bit, a
   report that is taken clears it, and so does disabling the lane. Without
   the rule a lane whose reports keep meeting a running handoff gets none
   (scenario 13).

9. **Every handoff must end within three report intervals.** The skip and
   release bounds rest on it. A handoff that sees three reports can lock the
   controller onto one lane (scenario 14).


Counterexample scenarios
------------------------

Each scenario below is a counterexample that the model produced, cut down to
the steps that matter so that a testbench can replay it. Lag A and lag B are
two lags more than G apart. A small weight is below the keep floor, a large
one at or above it. Tags count from 0 after power-up or a core reset. Unless a
step says otherwise, the lane DSP answers at once and the status reports the
tap after the command.

The first four come from the specification itself. Scenario 1 is a hole in
it, and scenarios 2 to 4 show what the timing bound and the ready rule protect
against. Scenario 14 shows what rule 9 protects against. The others are
planted faults that show the checks bite.

Scenario 1, tap converges between QUERY and FREEZE (``no_keep_check``)
   1. Start a handoff on lane 1 with one peak at lag B.
   2. QUERY lane 1 tap 0, tag 0. Status CONVERGING at lag A.
   3. QUERY lane 1 tap 1, tag 1. Status IDLE, weight small, lag A.
   4. The block sends FREEZE lane 1 tap 1, tag 2. Hold the answer while tap 1
      starts converging and converges to a large weight, then accept it.
      Status FROZEN, weight large, lag A.
   5. Expected: RELEASE lane 1 tap 1, tag 3, status CONVERGING, and the
      handoff ends without MOVE or SEED. Without rule 1 the block sends MOVE
      to lag B with tag 3.

Scenario 2, stale status after a core reset (``no_settle``)
   1. The block sends QUERY lane 1 tap 0, tag 0. The lane DSP takes it and
      holds its answer.
   2. Pulse core reset.
   3. Answer the old QUERY with tag 0 as late as the 1,000-cycle bound allows.
   4. Expected: the block takes the stale status, drops it and counts it in
      ``DROP_STATUS``, and sends no command before that. Its first QUERY after the reset (lane 1
      tap 0, tag 0) gets its own status. With the fault the block sends that
      QUERY at once and matches the stale status to it.

Scenario 3, a tag kept through reset still wraps (``no_settle``, ``tag_kept``)
   1. The block sends QUERY lane 1 tap 0, tag 0. The lane DSP takes it and
      holds its answer.
   2. Pulse core reset. Seven times over, the block starts a handoff on
      lane 1 and offers QUERY lane 1 tap 0 with the next tag (1 to 7), and a
      core reset comes before the lane DSP takes it.
   3. The block offers QUERY lane 1 tap 0 with tag 0 again, and the lane DSP
      answers the first QUERY (tag 0).
   4. Expected: with the bound in place the block sends nothing after any of
      these resets until the stale status has been dropped. With the fault
      the stale status matches.

Scenario 4, stale status never drained (``no_drain``)
   1. The block sends QUERY lane 1 tap 0, tag 0. The lane DSP takes it.
   2. Pulse core reset. The lane DSP presents the status for tag 0.
   3. Expected: tap_sts_ready is high as soon as reset is released, the
      status is dropped and counted in ``DROP_STATUS``, and the next handoff
      completes. With
      ready held low until a command is outstanding, the first command after
      the reset never gets a status.

Scenario 5, tap left frozen by a core reset (``no_release``)
   1. Start a handoff on lane 1 with one peak at lag A. QUERY tap 0, tag 0,
      status CONVERGING at lag B. QUERY tap 1, tag 1, status IDLE, weight
      small, lag A.
   2. The block sends FREEZE lane 1 tap 1, tag 2, and the lane DSP takes it.
      Pulse core reset. The lane DSP accepts the FREEZE, and the block drops
      the status.
   3. Start a handoff on lane 1 with an empty peak list. QUERY tap 0, tag 0,
      status IDLE, weight small. QUERY tap 1, tag 1, status FROZEN, weight
      small, lag A.
   4. Expected: RELEASE lane 1 tap 1, tag 2, status CONVERGING, and the
      handoff ends with no tap frozen. With the fault tap 1 stays frozen.

Scenario 6, FREEZE rejected (``no_skip``)
   1. Start a handoff on lane 1 with one peak at lag B. QUERY tap 0, tag 0,
      status CONVERGING at lag A. QUERY tap 1, tag 1, status IDLE, weight
      small, lag A.
   2. Let tap 1 start converging. The block sends FREEZE lane 1 tap 1, tag 2,
      and the status is a reject with state CONVERGING.
   3. Expected: no further command to tap 1, and the handoff ends with the
      peak left for the next estimate. With the fault the block sends MOVE.

Scenario 7, wrong seed (``wrong_seed``)
   1. Start a handoff on lane 1 with one peak at lag B and a small seed. The
      queries return tap 0 CONVERGING at lag A and tap 1 IDLE, weight small,
      lag A.
   2. FREEZE tap 1 (tag 2), MOVE tap 1 to lag B (tag 3) and SEED tap 1
      (tag 4) are all accepted.
   3. Expected: when RELEASE tap 1 (tag 5) arrives, the lane DSP holds lag B
      and the small seed. With the fault the SEED carries a large weight.

Scenario 8, SEED before MOVE (``seed_first``)
   1. As scenario 7 up to the accepted FREEZE of tap 1.
   2. Expected: the next command is MOVE tap 1, tag 3. With the fault it is
      SEED.

Scenario 9, second command outstanding (``no_wait``)
   1. The block sends QUERY lane 1 tap 0, tag 0. The lane DSP takes it and
      holds its answer.
   2. Expected: no further command until the status for tag 0 arrives. With
      the fault the block sends another QUERY.

Scenario 10, valid withdrawn (``drop_valid``)
   1. The block offers QUERY lane 1 tap 0, tag 0, and the lane DSP holds
      tap_cmd_ready low.
   2. Expected: tap_cmd_valid and tap_cmd_data stay unchanged until
      tap_cmd_ready is high. With the fault the command disappears and the
      block waits for a status that never comes.

Scenario 11, kept tap frozen (``keep_by_state``)
   1. Start a handoff on lane 1 with one peak at lag A. QUERY tap 0, tag 0,
      status CONVERGING at lag B. QUERY tap 1, tag 1, status CONVERGED,
      weight large, lag A.
   2. Expected: tap 1 is kept and covers the peak, so the handoff ends after
      the queries. With the fault the keep test ignores the weight and the
      block sends FREEZE to tap 1.

Scenario 12, status reports the tap before the command (``status_before``)
   1. Start a handoff on lane 1 with one peak at lag A. QUERY tap 0, tag 0,
      status CONVERGED, weight small, lag B. QUERY tap 1, tag 1, status IDLE,
      weight small, lag B.
   2. The block sends FREEZE lane 1 tap 0, tag 2, and the lane DSP accepts it.
   3. Expected: the status reports FROZEN. With the fault it reports
      CONVERGED, which no accepted FREEZE can produce, and the link monitor
      in the testbench must flag it.

Scenario 13, owed lane passed over (``no_owed``)
   1. Disable lane 0. Lane 1 reports, and the block starts a handoff on
      lane 1 with an empty peak list.
   2. Lane 1 reports twice more while the handoff runs. Both reports are
      skipped, and lane 1 is owed a handoff.
   3. Enable lane 0. Lane 0 reports after the handoff has ended.
   4. Expected: the report of lane 0 is skipped because lane 1 is owed, and
      the next report of lane 1 is taken. With the fault the block starts a
      handoff on lane 0 instead. Lane 1 reports, lane 0 is disabled again,
      and lane 1 reports once more. Both reports are skipped while the
      handoff runs, four in a row.

Scenario 14, a handoff that outlasts three reports (``BUSY_REPORTS`` set to 3)
   1. Lane 1 reports and is owed a handoff. The block takes the report and
      starts a handoff that lasts between three and four report intervals.
   2. Lane 0, lane 1 and lane 0 report while it runs. All three are skipped,
      and both lanes are owed.
   3. The handoff ends before lane 1 reports again. That report finds the
      block idle, and lane 1 is owed, so it is taken.
   4. Steps 2 and 3 repeat. Lane 0 reports only while a handoff of lane 1
      runs and never gets a handoff of its own, and a tap that a core reset
      left frozen on lane 0 stays frozen.


What the model leaves out
-------------------------

The model has no clock. The 1,000-cycle and 9,000-cycle bounds are replaced
by the rule that the controller waits for the lane DSP to hold nothing after
a core reset, and the core reset is a single step. The valid/ready handshake
is modelled at the level of transfers, and a command on the link at a core
reset is lost. The durations of handoffs and estimates are replaced by the
limit of two reports per handoff. A report made at the edge at which a
handoff ends can come before or after the end in the model, which covers both
outcomes of the interface guide's rule for that edge.

The ``DROP_STATUS``, ``TAP_SKIP``, ``TAP_FAULT`` and ``HANDOFF_SKIPS``
counters are not modelled. A report made while ``CONTROL.HANDOFF`` is 0 is not
modelled either, and every report that is taken starts a handoff. The lane
DSP in the model follows its own specification, so MOVE, SEED and RELEASE are
never rejected after an accepted FREEZE (a frozen tap changes only by
command). The controller's handling of those rejects is in the model but is
never reached, and a faulty lane DSP is outside what the model checks.

The lane DSP always answers, so ``STATUS_LIMIT`` never expires. A handoff
abandoned after a time-out leaves frozen taps as a core reset does, and the
model covers those through the reset. No estimate is abandoned after
``WINDOW_LIMIT`` either. An abandoned estimate takes away its lane's turn
without clearing the lane's owed bit, and then the bounds above do not hold
even at two lanes. For example, a handoff of lane 1 runs while lane 0
reports, so lane 0 is skipped and owed. The handoff ends, and lane 1's next
report is skipped because lane 0 is owed. Lane 0's next estimate is
abandoned, and lane 1 reports again, is owed and is taken. While every other
estimate of lane 0 times out, this repeats and lane 0 gets no handoff.

The model has two lanes, two taps per lane and at most two peaks. It does not
model the estimate that produces the peak list, the peak magnitudes beyond
their order, the bit widths of lags and weights, the reserved opcodes, or the
lane DSP's own resets. Lags of taps outside the running handoff are loosened
as described above, which can only add behaviour.

The fairness bounds are bounds for two lanes, and they do not carry over to
eight. With eight lanes the owed rule does not bound the skips, even when
every handoff ends within three estimates. Take estimates of equal length
``T`` in lane order from lane 0 after a core reset, handoffs of lanes 0 to 5
that last ``0.45 T`` (four queries near the 1,000-cycle status delay), of
lane 6 that last ``2.05 T`` (twenty commands) and of lane 7 that last
``1.05 T``. After the first rotation the schedule repeats every 16 reports:

.. list-table:: Eight-lane schedule, one period
   :header-rows: 1

   * - Reports
     - Lanes
     - Controller
     - Result
   * - 1
     - 7
     - idle, lane 7 owed
     - taken
   * - 2
     - 0
     - lane 7 handoff runs
     - skipped
   * - 3 to 8
     - 1 to 6
     - idle, each lane owed
     - taken
   * - 9 and 10
     - 7 and 0
     - lane 6 handoff runs
     - skipped
   * - 11 to 16
     - 1 to 6
     - idle, only lanes 0 and 7 owed
     - skipped

Lane 0 is owed from its second report on, but it always reports while a
handoff of lane 6 or lane 7 runs, and a tap that a core reset left frozen on
lane 0 is never released. You can check the schedule by hand. It needs a lane
DSP near its status bound and lanes whose handoffs differ in length, which
holds for lanes with different numbers of peaks to move.

The liveness property asks that the controller can reach the end of the
handoff from every state, not that it does so under every schedule. Progress
of the real link rests on the lane DSP answering within its bound.


No pipeline model
-----------------

A second, cycle-by-cycle model of the handoff pipeline is not needed. The
controller writes its tap table only from a matched QUERY status during the
queries at the start of a lane's handoff, and it plans from the table right
after the last QUERY status, before it sends any other command. Nothing else
can write the table in between. Unmatched and stale statuses are dropped
without touching it, only one command is outstanding, software readout of
``TAP_TABLE`` only reads it, and a core reset abandons the handoff so the
table is rebuilt by the next queries. The later
steps work from the plan, and the only tap data they take from the lane DSP is
the status of the command just answered (rule 1 reads the FREEZE status, not
the table).

The RTL must keep these conditions. The table write must be qualified by the
status match, and planning must wait until the last QUERY status has been
written, even if status decoding takes several cycles. If a later change lets
statuses update the table while assigned taps are being worked on, a pipeline
model becomes necessary.
