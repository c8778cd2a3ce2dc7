Tap handoff protocol model
==========================

The tap link between the handoff controller (``tap_handoff``) and the lane
DSP is checked with two explicit-state Murphi models before the RTL of the
controller is written. ``formal/tap_link.m`` contains the controller, the
lane DSP, the two valid/ready channels of the link and the peak reports that
start handoffs. rumur explores every interleaving of commands, statuses, tap
adaptation, peak reports and core resets at the smallest size at which
requests collide, two lanes of two taps. ``formal/owed_turn.m`` leaves the
link out and follows only the reports, the handoffs they start and the owed
rule at all eight lanes, with handoffs of different lengths and estimates
abandoned after ``WINDOW_LIMIT``. Both models contain the held report of
release 1.1. The two-lane model also contains release 1.3's rule for
``CONTROL.ENABLE``, under which a clear drops the held report and no handoff
starts until ``ENABLE`` is set again.


Running the checks
------------------

You need rumur and a C compiler. On a Debian machine, install rumur with
``apt-get install rumur`` (Debian package ``rumur``, version 2025.02.02-1 was
used for the results below). Run the checks from the repository root::

   bash formal/run_models.sh

The script checks both models, and ``owed_turn.m`` a second time with the
setting ``no_hold``, which gives the owed rule without the held report. For
each run it generates C with rumur (four
threads, unpacked states), compiles it with ``cc -O2 -mcx16``, runs the
verifier under a 300 s limit and prints progress and the states explored.
Each verifier needs at most about 1 GB of memory. Scratch files and the full
verifier logs go to ``build/formal/``, or to the folder that you name in
``RUN_MODELS_BUILD``. The script exits non-zero if a model
reports an error, a deadlock or a liveness violation, if it reaches the time
limit, or if rumur or cc is missing.

To see that the checks bite, build a model with a planted fault::

   bash formal/run_models.sh --fault no_release

The script finds the model that holds the fault, then prints the failing
property and the rules of the counterexample. The full trace with every
changed field is in the log. The state, weight and lag shown with ``lane DSP
answers`` are the values picked for a forgotten tap (see below), and for a
tap the model still knows they are fixed placeholders. You can repeat
``--fault`` to combine faults of one model, and add ``--no-deadlock-check``
to leave stuck states to the liveness property. ``--fault`` also takes
settings that are not faults. ``pulsed_enable`` widens the environment of
``tap_link.m`` (see Two-lane fairness bounds), and ``no_hold`` removes the
held report from ``owed_turn.m`` and sets the bounds that the owed rule
without it must meet. ``held_ignores_enable`` and ``take_ignores_enable``
give release 1.2's controller, which did not read ``CONTROL.ENABLE``. The
first holds and starts a held report whatever ``ENABLE`` is, and the second
lets an idle controller take a report made while ``ENABLE`` is 0. Together
they are release 1.2's rule. To run every planted fault
and setting and confirm that each one is caught by the property it breaks,
use::

   bash formal/run_models.sh --check-faults

It closes with a line such as ``22 passed, 0 failed`` and exits non-zero if a
fault went undetected.


Owed rule
---------

Both models follow the owed rule with the held report that release 1.1
introduced, as listed here. A report that finds a handoff running is skipped,
and the rule decides which reports an idle controller takes and which skipped
report is held for the next handoff. The pause is release 1.3's and is
modelled at two lanes only.

Owed bits
   Each lane has an owed bit. A skipped report sets its lane's bit. A report
   that is taken clears it, and so does a held report when its handoff
   starts. The bit is held clear while the lane's ``LANE_ENABLE`` bit is 0,
   and a core reset clears every bit.

Turn
   The turn is the lane of the last report taken, directly or as a held
   report. Its reset value is 7, so that lane 0 comes first.

Lane in turn
   While a report is held, the lane in turn is the held report's lane.
   Otherwise it is the first enabled lane whose owed bit is set, searched
   from the lane after the turn (turn + 1, turn + 2 and so on, modulo 8, so
   the last lane taken comes last).

Taking a report
   The controller is idle when no handoff runs and no report is held. While
   ``CONTROL.ENABLE`` is 1, an idle controller takes a report when no
   enabled lane is owed or when the report's lane is the lane in turn. Every
   other report is skipped, counted in ``HANDOFF_SKIPS``, and sets its
   lane's owed bit.

Holding a report
   A report that is skipped because a handoff runs is held when ``ENABLE``
   is 1 and its lane is the lane in turn once its own owed bit is set. A
   later report of the held lane replaces the held one, and at most one
   report is held. The held handoff starts in the first cycle in which no
   handoff runs, ahead of any report offered in that cycle, and that report
   is judged as one that finds a handoff running. A held report runs even if
   its lane is disabled after it was held. A clear of ``ENABLE`` drops it,
   and so does a core reset.

Pause
   While ``ENABLE`` is 0 the controller takes no report, starts no held
   handoff and holds no report. The running handoff ends as usual. A report
   held at the clear is dropped. It was counted in ``HANDOFF_SKIPS`` when it
   was skipped, its lane stays owed, and the turn does not change. Every
   report made while ``ENABLE`` is 0 is skipped, counted and owed. Once
   ``ENABLE`` is set again the controller is idle and takes the next report
   of the lane in turn. A core reset leaves ``ENABLE`` as it is. Release 1.2
   did not read ``ENABLE`` in the controller, so a held report started after
   a clear and an idle controller took a report made while ``ENABLE`` was 0.

Giving up the turn
   Each lane also has a missed bit. An estimate abandoned after
   ``WINDOW_LIMIT`` sets it, and a report of the lane (taken, skipped or
   held) clears it. An abandoned estimate that finds its lane's missed bit
   already set clears the lane's owed bit, so the lane gives up the turn. It
   does not touch a held report. A core reset clears the missed bits.

While a lane is owed, every report that is taken or held comes from the lane
in turn, which lies between the turn and that lane in cyclic order, so the
turn moves towards the lane and never passes it. A lane in turn that reports
while a handoff runs is held and served as soon as the handoff ends, so the
controller no longer waits a rotation for it. Release 1.0 took any owed
lane's report, which let the turn pass a lane again and again (section
Eight-lane schedules).

When every handoff ends within one estimate and ``ENABLE`` stays 1, no report
is skipped, no lane is owed and nothing is held, so the rule changes nothing
in normal operation.


What the two-lane model contains
--------------------------------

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
the controller is idle. An idle controller takes a report under the owed rule
and starts the handoff on its lane. A report skipped while a handoff runs is
held when its lane is then in turn, and the held handoff starts in the same
step in which the running one ends, so no report can come between them. At
two lanes the lane in turn is the other lane when that one is owed, and the
last lane taken only when the other is not. The model keeps the turn only
while a lane is owed or a handoff runs. When no lane is owed the next report
is taken anyway, unless ``ENABLE`` is 0, so forgetting the turn gives the
same choices as its reset value. When an idle controller skips a report in a
pause and finds the turn forgotten, the model lets either lane come first
once both are owed, which covers every value that the turn can have. The
core reset clears the owed bits, the turn and the held report and restarts
the rotation, and the first report after it may come from either lane.

The model assumes that every handoff ends within three report intervals, so
that at most two reports (``BUSY_REPORTS``) find it running. It holds back a
third report until the handoff has ended. The Penstemon-RFE interface guide,
section Estimates, gives about 20,300 cycles for the longest handoff at the
1,000-cycle status delay and about 9,870 cycles for an estimate at ``W = 4``,
so the assumption holds with a lane DSP that meets its bound.

``LANE_ENABLE`` is not part of the state. A lane that reports twice in a row
stands for the other lane being disabled for its turn, which clears the other
lane's owed bit. A shorter disable, which does not cost the lane its turn
(a pulse of its bit between two of its reports), is left out unless you set
``pulsed_enable``. It is then drawn together with the next report: that
report can clear its own lane's bit first, and a report that finds the
controller idle, or busy with nothing held, can clear the other lane's.
Nothing reads the owed bits between reports, so this gives the same choices
as a pulse at any time. A disable leaves a held report in place. A
report of a lane that is disabled during its own estimate is not drawn
separately. It acts like a report that first clears its own bit and is
followed by a disable of its lane at the next report.

``CONTROL.ENABLE`` is read only when a report is judged, when a held report
is dropped and when a held handoff starts. No step of the link reads it, so a
clear and the set after it are drawn with the report that reads them, in one
of two forms.

* A report can be made in a pause. ``ENABLE`` is cleared before the report,
  which drops a held report, and set again before the next report. No
  estimate starts while ``ENABLE`` is 0, so the block makes at most one report
  in a pause. This covers a clear at any point of a running handoff or of an
  idle controller, and a clear in the cycle in which a report is judged.
* A report can be followed by a pause without a report. ``ENABLE`` is cleared
  after the report and set again before the next one, which drops the report
  held at that point. This covers a clear and a set within one handoff, and a
  clear in the cycle in which a held handoff would start, because the held
  report is then either dropped or already running.

A pause without a report and with nothing held changes nothing and is left
out. Under release 1.3's rule ``ENABLE`` is therefore 1 between steps. With
``held_ignores_enable`` it stays 0 while a report is held, until the held
handoff starts.

.. list-table:: Size of the two-lane model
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
   * - ``LANE_ENABLE``
     - a lane disabled for whole turns, pulses only with ``pulsed_enable``
   * - ``CONTROL.ENABLE``
     - a pause before or after any report, at most one report in a pause
   * - Held report
     - at most one, dropped by the core reset and by a clear of ``ENABLE``
   * - State vector
     - 182 bits

Four choices keep the state space small without hiding behaviour. The peak
list is drawn when the queries are done, because nothing before planning reads
it. Fields that carry no information are undefined so that equivalent states
merge (an empty channel, a finished tap's bookkeeping, the weight of a
converging tap, the report count of an idle controller, the turn while no lane
is owed). A tap that is neither frozen nor part of the running handoff is
forgotten, and the lane DSP picks any unfrozen state and lag for it when the
next command reaches it. Such a tap may change state at any time anyway, so
the only thing this loosens is its lag. The sequence tag restarts at 0 when a
handoff ends with the link empty. Tags are only compared with each other, so
this merges idle states that differ in the tag alone. The tags in a
counterexample can therefore differ from those that the RTL would send after
the first handoff.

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
handoff and its frozen taps stay frozen. Both also start again at every clear
of ``ENABLE``, and a report made while ``ENABLE`` is 0 is not counted (see
Two-lane fairness bounds).

Setting ``calm`` also stops the two counters and clears the owed bits, the
turn and the last lane that reported. From then on reports come only while
the controller is idle and never in a pause. No step of a handoff reads any
of these, and every run after ``calm`` can also be made without it, where
every other property is checked. The liveness check, which is asked only of
states with ``calm`` set, then works on far fewer states.


What it checks
--------------

.. list-table:: Properties of the two-lane model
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
       flight, and the controller waits only while one is. A report is held
       only while a handoff runs.
     - ``seed_first``, ``no_wait``, ``drop_valid``
   * - Enable
     - No handoff starts while ``CONTROL.ENABLE`` is 0, neither for a report
       that is taken nor for a held report.
     - ``held_ignores_enable``, ``take_ignores_enable`` and both together
       (release 1.2's rule)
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
       it is enabled, counted from the last set of ``ENABLE``.
     - ``no_owed``, and the setting ``pulsed_enable``
   * - Release bound
     - A lane makes at most ``WAIT_BOUND`` (5) reports while one of its taps
       is frozen before its next handoff ends and releases the tap, counted
       from the last set of ``ENABLE``.
     - ``no_owed``

The ``stale_match`` fault removes the tag comparison from the status match.
It is expected to pass, and it does, because under the timing bound no stale
status is ever present while a command is outstanding (see rule 4).

The ``no_owed`` fault lets an idle controller take every report and holds
no report, as a controller without an owed rule would. The skip bound
catches it. If the fault keeps the held report, the model passes, because at
two lanes the held report of the lane in turn bounds the skips on its own.

The enable bound is an assertion at the start of every handoff. Release
1.2's rule breaks it in two ways, each with its own setting. A report held
before a clear starts its handoff when the running one ends
(``held_ignores_enable``, scenario 16), and an idle controller takes the
report of the estimate that finishes after a clear (``take_ignores_enable``,
scenario 17). The scenarios give the shortest counterexamples, which rumur
finds on one thread because it then searches breadth first. With four
threads the script can print another one of the same length.


Two-lane fairness bounds
------------------------

Both bounds follow from the limit of two reports per handoff, from the turn
and from the held report. Take lanes L and O. Once L is skipped it is owed,
and it stays out of turn only while O is held, or while O is owed and L was
the last lane taken. In the longest case O's report is held during a
handoff, which leaves room for one skipped report of L in that handoff. O's
held handoff starts next, and L is then first in turn. L's first report
during O's handoff is held, a second one replaces it, and L's handoff starts
when O's ends. A lane is therefore skipped at most
``SKIP_BOUND = 2 x BUSY_REPORTS - 1 = 3`` times in a row. A skip by an idle
controller while O is in turn, followed by two reports during O's handoff,
gives the same count.

A frozen tap is released at the end of its lane's next handoff (the release
property). After the core reset that left it frozen no lane is owed, so the
first report is taken. If that is O's, and O reports again and is held, L
makes one report during O's first handoff and two during O's held handoff,
and the first of those two is held. L then makes two more reports while its
own handoff runs, which gives ``WAIT_BOUND = 2 x BUSY_REPORTS + 1 = 5``. A
lane that is skipped three times in a row has just had a handoff, which
released its taps, so the two bounds do not add up.

Both bounds are reached. With ``SKIP_BOUND`` set to 2 or ``WAIT_BOUND`` to 4
the model reports a counterexample, and in both a lane reports twice in a
row, so the other lane is disabled for its turn. Without the held report the
skip bound was 5, and release 1.0's rule passed with bounds of 3 and 6.

The bounds assume that a disabled lane loses its turn. A pulse of a lane's
bit in ``LANE_ENABLE`` between two of its reports clears its owed bit. Its
next report is then skipped because the other lane is in turn, and that skip
makes it owed again and puts it ahead of the other lane. Repeated once a
rotation, this leaves the controller idle while both lanes report, and
neither gets a handoff (scenario 15). The held report does not close this
hole, because the reports are refused by an idle controller and nothing is
held then. With pulses the model fails the skip bound even when it is raised
to 20. Release 1.0's rule took the other lane's owed report and had no such
hole. The ``pulsed_enable`` setting allows the pulses, and ``--check-faults``
keeps it as a run that must fail the skip bound. This is a limit of the
rule. Software must hold a lane disabled for at least one of its estimates
whenever it clears the lane's bit in ``LANE_ENABLE``.

The bounds are counted from the last set of ``CONTROL.ENABLE``. Both
counters start again at every clear, and a report made while ``ENABLE`` is 0
is not counted, so the bounds assume that ``ENABLE`` returns to 1 and stays
there for a few estimates. Without that assumption there is no bound. If
software clears ``ENABLE`` at every estimate of the lane in turn, each of its
reports is skipped in a pause, each report of the other lane is skipped
because the first lane is in turn, and neither lane gets a handoff.

A pause costs the lane of a dropped report that report, and this shows when
the counts run on through the pause. With the counters started again only at
a pause that has a report, so that a clear and a set that only drop the held
report are counted through, the bounds rise to 5 skips and 6 reports, and
the model fails with bounds of 4 and 5. In the shortest case lane L is taken, L reports twice more
during its own handoff (held and then replaced) while lane O is disabled,
and ``ENABLE`` is cleared and set before the handoff ends, which drops the
held report. O is then skipped because L is owed, and L is skipped because O
comes first after L. O is taken, and L's two reports during O's handoff are
held and replaced, which makes five skips of L in a row. These runs are not
part of the script. They were made with copies of the model in which the
counters and the bounds were edited.


Eight-lane report model
-----------------------

``formal/owed_turn.m`` checks the owed rule at eight lanes. It contains the
estimates, the owed bits, missed bits, turn and held report of the handoff
controller, and the time that each handoff runs, but no link, taps or peak
lists.

Estimates of equal length ``T`` run in lane order over all eight lanes. Time
counts in steps of 0.05 ``T``, so an estimate that reports lasts 20 steps. At
the end of each estimate the model chooses whether the estimate reports or is
abandoned after ``WINDOW_LIMIT``. An abandoned estimate makes no report and
lasts 0.5, 1 or 1.5 ``T``. No lane loses two estimates in a row, so a lane
whose every other estimate times out is among the schedules checked. In
addition, any one lane other than the watched lane can stop for good at any
point (its lane DSP sends no more windows), and from then on every estimate
of that lane is abandoned.

A report that finds the controller idle is taken or skipped under the owed
rule. When it is taken, the model draws the length of its handoff: 0.45,
1.05, 1.45, 2.05 or 2.45 ``T``. Because the length is drawn at every handoff,
every fixed assignment of these lengths to lanes is covered, among them the
schedule of the eight-lane counterexample to release 1.0's rule (lanes 0 to 5
at 0.45 ``T``, lane 6 at 2.05 ``T`` and lane 7 at 1.05 ``T``). A report made
while a handoff runs is skipped, and held when its lane is then in turn. The
held handoff starts at the step at which the running one ends, and its
length is drawn from the same five values when it starts. Direct handoffs
last an odd number of steps and estimates an even number, so no direct
handoff ends at the edge of a report. A held handoff starts at an odd step
and can end at a report edge, and the model then ends it before the report.

The model watches lane 0. Lane order and turn search look the same from
every lane, so instead of watching each lane it starts from a core reset at
each of the eight lanes, with the turn set to the lane before it. Watching
lane 0 after a reset at lane ``k`` is the same as watching lane
``(8 - k) mod 8`` after a reset at lane 0. Two observer counters are kept.
One counts the watched lane's skipped reports since it became owed and is
undefined while the lane is not owed. The other counts the reports in a row
that got no handoff.

.. list-table:: Size of the eight-lane model
   :header-rows: 1

   * - Item
     - Size in the model
   * - Lanes
     - 8, all enabled, in lane order
   * - Time step
     - 0.05 ``T``, 20 steps for an estimate that reports
   * - Handoffs
     - 0.45, 1.05, 1.45, 2.05 or 2.45 ``T``, drawn at every handoff
   * - Abandoned estimates
     - 0.5, 1 or 1.5 ``T``, never two in a row of one lane
   * - Stopped lane DSP
     - at most one lane, not the watched one, from any point on
   * - Watched lane
     - lane 0, after a core reset at any lane
   * - Held report
     - at most one, its handoff length drawn when it starts
   * - State vector
     - 63 bits

.. list-table:: Properties of the eight-lane model
   :header-rows: 1

   * - Property
     - Check in the model
     - Planted fault that breaks it
   * - Fairness
     - The watched lane is skipped at most ``SKIP_BOUND`` times in a row, 10
       with the held report and 16 with ``no_hold``.
     - ``any_owed`` (release 1.0's rule, nothing held)
   * - Service
     - At most ``SERVICE_BOUND`` reports in a row get no handoff, also while
       a stopped lane DSP is owed a handoff. The bound is 27 with the held
       report and 28 with ``no_hold``.
     - ``no_give_up`` (no giving up the turn), with and without ``no_hold``

A skipped report that is held counts as a skip, and a held handoff counts as
a handoff when it starts. All four bounds are reached. With ``SKIP_BOUND`` set
to 9 or ``SERVICE_BOUND`` to 26 the model with the held report gives a
counterexample, and so does the model with ``no_hold`` at 15 or 27.

The fairness bound counts skipped reports of the watched lane. You can count
the reports of all lanes instead by changing the condition above the skip
check to ``owed[WATCHED]``. With ``no_hold`` the bound is then 128 reports
(8 a rotation), and the model passes with about five times the states, but
the ``any_owed`` run no longer reaches its counterexample within the 300 s
limit. This count was not tried with the held report.


Eight-lane bounds
-----------------

**Fairness.** While the watched lane is owed, the turn moves towards it one
lane at a time, through at most seven other handoffs and then its own. Under
the turn rule without the held report each step can take two rotations. When
every lane is owed and a handoff lasts longer than one estimate, the next
lane in turn reports while that handoff runs and is skipped, loses its next
estimate to a time-out and is taken at the one after. The watched lane
reports once a rotation, so it is skipped at most ``8 x 2 = 16`` times in a
row.

The held report removes that case. A lane in turn that reports while a
handoff runs is held and served when the handoff ends. The lane after the
one just served reports later in the same rotation, so a time-out of that
estimate delays it by one rotation at most, and a step costs about one
rotation. The model gives 10 as the tight bound. In the counterexample with
the bound at 9, every lane becomes owed after the watched lane (lane 0) was
last served, and the turn moves from lane 1 to lane 7 at about one lane a
rotation, mostly because the lane in turn loses its next estimate to a
time-out. Two more rotations are lost when an idle controller refuses lane 1
before it is owed, and at lane 3, whose DSP stops and which gives up the
turn only at its second abandoned estimate.

**Service.** The longest run of reports without a handoff, 27, needs a
stopped lane and an idle controller, where the held report does not help.
After a core reset at lane 2 it goes as follows.

1. Lane 2 is taken with a ``2.05 T`` handoff. Lane 3 reports while it runs
   and is held, and lane 4 loses its estimate to a time-out. Lane 5 reports
   after lane 3's held handoff has started and is held in turn, and lane 6
   loses its estimate.
2. Lane 7 reports while lane 3's handoff runs. It is skipped and owed, but
   not held, because lane 5 is held.
3. Lane 5's held handoff lasts ``0.45 T`` and ends before lane 0 reports.
   Lane 7 is in turn, so the idle controller skips lanes 0 to 5.
4. Lane 6 reports and is skipped. It is now owed and comes first after
   lane 5, so lane 7 is skipped too.
5. Lane 6 loses its next estimate to a time-out, and lane 7 is skipped
   again. A rotation later lane 6's DSP stops, and the second abandoned
   estimate gives up the turn. Lane 7 is in turn.
6. Lane 7 loses one estimate to a time-out and is taken one rotation later.

Counted from lane 0's report in step 3, 27 reports get no handoff. Under the
turn rule without the held report the bound is 28.

The interface guide, section Estimates, gives a little over 2 ``T`` for the
longest handoff at ``W = 4``. The model uses handoffs of up to ``2.45 T``.
Longer handoffs were not checked with the held report.


Eight-lane schedules
--------------------

**Release 1.0's rule** (``any_owed``). Take estimates in lane order from
lane 0 after a core reset, handoffs of lanes 0 to 5 that last ``0.45 T``
(four queries near the 1,000-cycle status delay), of lane 6 that last
``2.05 T`` (twenty commands) and of lane 7 that last ``1.05 T``. After the
first rotation the schedule repeats every 16 reports:

.. list-table:: Release 1.0's rule, eight lanes, one period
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
lane 0 is never released. The schedule needs a lane DSP near its status bound
and lanes whose handoffs differ in length, which holds for lanes with
different numbers of peaks to move.

The ``any_owed`` fault restores release 1.0's rule, and the fairness bound
fails. The threads race to the first counterexample, so its schedule changes
from run to run. One run gave the schedule above with lane 3's DSP stopped
and its estimates abandoned after ``0.5 T``:

.. list-table:: Counterexample of ``any_owed``, one period of 16 estimates
   :header-rows: 1

   * - Estimates
     - Lanes
     - Controller
     - Result
   * - 1
     - 7
     - idle, lane 7 owed
     - taken, ``1.05 T``
   * - 2
     - 0
     - lane 7 handoff runs
     - skipped
   * - 3 and 4
     - 1 and 2
     - idle, each lane owed
     - taken, ``0.45 T``
   * - 5
     - 3
     - lane DSP stopped
     - abandoned
   * - 6 to 8
     - 4 to 6
     - idle, each lane owed
     - taken, ``0.45 T`` for lanes 4 and 5, ``2.05 T`` for lane 6
   * - 9 and 10
     - 7 and 0
     - lane 6 handoff runs
     - skipped
   * - 11 and 12
     - 1 and 2
     - idle, only lanes 0 and 7 owed
     - skipped
   * - 13
     - 3
     - lane DSP stopped
     - abandoned
   * - 14 to 16
     - 4 to 6
     - idle, only lanes 0 and 7 owed
     - skipped

**Release 1.1's rule** on the same schedule serves lane 0 once in every two
of its reports. From the first report on, the schedule repeats every 16
reports and has eight handoffs:

.. list-table:: Release 1.1's rule, eight lanes, one period
   :header-rows: 1

   * - Reports
     - Lanes
     - Controller
     - Result
   * - 1 to 7
     - 0 to 6
     - idle, each lane in turn
     - taken
   * - 8
     - 7
     - lane 6 handoff runs, lane 7 in turn
     - held, its handoff starts when lane 6's ends
   * - 9 and 10
     - 0 and 1
     - lane 6 handoff runs, then lane 7's
     - skipped
   * - 11 to 16
     - 2 to 7
     - idle, lane 0 in turn
     - skipped

**The turn rule without the held report** (``no_hold``) serves lane 0 once
in every three of its reports. The schedule repeats every 24 reports:

.. list-table:: Turn rule without the held report, eight lanes, one period
   :header-rows: 1

   * - Reports
     - Lanes
     - Controller
     - Result
   * - 1 to 7
     - 0 to 6
     - idle, each lane in turn
     - taken
   * - 8 and 9
     - 7 and 0
     - lane 6 handoff runs
     - skipped
   * - 10 to 15
     - 1 to 6
     - idle, lane 7 in turn
     - skipped
   * - 16
     - 7
     - idle, lane 7 in turn
     - taken
   * - 17
     - 0
     - lane 7 handoff runs
     - skipped
   * - 18 to 24
     - 1 to 7
     - idle, lane 0 in turn
     - skipped

**No giving up the turn** (``no_give_up``). One run with ``no_hold`` gave
the following counterexample, cut down here to the steps that matter. It
starts after a core reset at lane 6. With the held report the lane that
keeps the turn stalls the controller in the same way:

.. list-table:: Counterexample of ``no_give_up``
   :header-rows: 1

   * - Estimates
     - Lanes
     - Controller
     - Result
   * - 1
     - 6
     - idle, no lane owed
     - taken, ``2.05 T``
   * - 2
     - 7
     - lane 6 handoff runs
     - skipped, lane 7 owed and in turn
   * - 3 to 9
     - 0 to 6
     - lane 6 handoff runs, then idle with lane 7 in turn
     - skipped
   * - 10
     - 7
     - lane DSP stopped
     - abandoned
   * - 11 to 17
     - 0 to 6
     - idle, lane 7 in turn
     - skipped
   * - 18
     - 7
     - lane DSP stopped
     - abandoned a second time, which gives up the turn
   * - 19 onwards
     - 0 to 6
     - idle, lane 7 in turn
     - skipped, every report from here on

When lane 7 gives up the turn, lane 0 is taken at estimate 19. With the
fault lane 7 keeps the turn and no lane gets a handoff again, so the service
bound fails at the 29th report in a row. Lane 0 is skipped once a rotation
from then on, so the fairness bound would fail as well some rotations later.


What the rule costs
-------------------

Once every lane is owed, the turn rule without the held report serves fewer
lanes than release 1.0's rule. The lane in turn is then the lane after the
one just taken, which reports while a handoff longer than one estimate still
runs, so the controller waits a whole rotation for it and skips every report
in between. The held report removes that wait. With every handoff of the
same length, estimates in lane order and no time-outs, the rules give these
handoffs per report once the schedule has settled:

.. list-table:: Handoffs per report, eight lanes
   :header-rows: 1

   * - Every handoff
     - Release 1.0
     - Turn rule without the held report
     - Release 1.1
   * - ``1.05 T``
     - 0.44
     - 0.11
     - 0.74
   * - ``2.05 T``
     - 0.33
     - 0.11
     - 0.20

The figures come from the reference model's schedule of 800 reports, at
the cycle timing of the bench (``python3 -m pytest -q model``, the tests of
the shares at 1.05 and 2.05 estimates), not from the Murphi model. No report is skipped while every handoff ends
within one estimate, so this only matters when the lane DSP answers near its
status bound.


What the eight-lane model leaves out
------------------------------------

``LANE_ENABLE`` is not modelled, and every lane is enabled. The hole of
scenario 15 is there at eight lanes as well. A lane whose bit is pulsed
between two of its reports can put itself ahead of the lane in turn again
and again. The held report does not change this, because the refusals come
from an idle controller, but the pulses were checked with the held report at
two lanes only.

A lane that loses two or more estimates in a row, other than the stopped
lane, is left out. Such a lane gives up its owed bit, and it is owed again
only when a later report is skipped, so the time between its handoffs has no
bound. A lane that loses two estimates out of every three can
miss its handoffs for as long as that lasts. The fairness bound is in reports
of the watched lane, and abandoned estimates stretch it in time.

All estimates that report last exactly ``T``, the handoff lengths come from
the five values above, and the watched lane never stops. A held report whose
copy of ``CONTROL.HANDOFF`` is 0, which is taken without a handoff, is left
out, and so is a pause of ``CONTROL.ENABLE``, which only the two-lane model
contains. A replaced held report cannot occur in the model, because a lane
reports only once a rotation and no handoff lasts that long. Core resets other
than at the start are left out, because a core reset clears the owed bits,
the missed bits and the turn, and the model starts from every such state. The
link, the taps and the message order are in the two-lane model only.


Results
-------

The figures below were produced by ``bash formal/run_models.sh`` and
``bash formal/run_models.sh --check-faults`` with four threads. The time is the
one rumur reports and includes the liveness pass of ``tap_link``. A fault run
stops at the first error, and its state count and counterexample change from
run to run because the threads race to it. The ``owed_turn``, ``no_hold``,
``any_owed`` and ``no_give_up`` rows are runs of the eight-lane model, the
others of the two-lane model.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``tap_link``
     - 11,940,821
     - 72,851,982
     - 148 s
     - no error
   * - ``owed_turn``
     - 15,792,502
     - 131,912,020
     - 68 s
     - no error
   * - ``owed_turn`` with ``no_hold``
     - 11,170,862
     - 66,902,308
     - 36 s
     - no error
   * - ``stale_match``
     - 11,940,821
     - 72,851,982
     - 149 s
     - no error, as expected
   * - ``no_keep_check``
     - 7,126
     - 26,663
     - below 1 s
     - keep
   * - ``no_settle``
     - 4,856
     - 17,753
     - below 1 s
     - stale status
   * - ``no_settle``, ``tag_kept``
     - 1,422,354
     - 7,826,165
     - 8 s
     - stale status
   * - ``no_drain``
     - 791
     - 2,279
     - below 1 s
     - deadlock
   * - ``no_drain`` without deadlock detection
     - 11,940,821
     - 72,837,382
     - 147 s
     - liveness
   * - ``no_release``
     - 89,500
     - 453,875
     - below 1 s
     - release
   * - ``no_skip``
     - 22,406
     - 95,351
     - below 1 s
     - ownership (MOVE)
   * - ``wrong_seed``
     - 18,672
     - 72,235
     - below 1 s
     - data
   * - ``seed_first``
     - 40,598
     - 225,323
     - below 1 s
     - order (SEED)
   * - ``no_wait``
     - 55
     - 123
     - below 1 s
     - order (second command)
   * - ``drop_valid``
     - 42
     - 107
     - below 1 s
     - order (waiting without a command)
   * - ``keep_by_state``
     - 4,813
     - 15,673
     - below 1 s
     - ownership (FREEZE)
   * - ``status_before``
     - 1,696
     - 6,172
     - below 1 s
     - status content
   * - ``no_owed``
     - 71,000
     - 364,362
     - 1 s
     - skip bound
   * - ``pulsed_enable``
     - 2,604
     - 8,497
     - below 1 s
     - skip bound
   * - ``held_ignores_enable``
     - 14,558
     - 48,660
     - below 1 s
     - enable
   * - ``take_ignores_enable``
     - 4
     - 3
     - below 1 s
     - enable
   * - ``held_ignores_enable``, ``take_ignores_enable``
     - 4
     - 3
     - below 1 s
     - enable
   * - ``any_owed``
     - 42,460,927
     - 226,663,428
     - 134 s
     - fairness (eight lanes)
   * - ``no_give_up``
     - 10,187,952
     - 84,381,409
     - 42 s
     - service (eight lanes)
   * - ``no_hold``, ``no_give_up``
     - 4,562,418
     - 26,367,926
     - 15 s
     - service (eight lanes)

The full ``--check-faults`` run took 10 minutes 6 s of wall time, and the
plain run 4 minutes 18 s, on a machine that other jobs shared. Under release
1.0's rule, with ``LANE_ENABLE`` pulses, the two-lane model had 9,249,740
states. The owed rule without the held report, with whole-turn disables,
left 5,540,968, and the held report raised this to 7,583,902. Since the
pauses of ``ENABLE`` were added, setting ``calm`` stops the counters and
forgets the owed bits. With that change, a copy of the model without pauses
has 5,878,535 states (87 s), and the pauses raise this to 11,940,821. The
liveness pass runs on one thread and takes about 60 s of the 148 s.


Rules the specification must state
----------------------------------

The models pass only with the following rules in place. Each one is
modelled, and the Penstemon-RFE interface guide must state it, rules 1 to 7
in section Tap link and rules 8 to 11 in section Estimates.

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

8. **Owed lanes are taken in turn, and the skipped report of the lane in
   turn is held,** as section Owed rule gives it. Without
   an owed rule a lane whose reports keep meeting a running handoff gets none
   (scenario 13). Release 1.0's rule, which took any owed lane's report, can
   starve a lane at eight lanes. A lane whose DSP has stopped must give up
   the turn, or it keeps it for ever (section Eight-lane schedules).

9. **Every handoff should end within three report intervals.** The two-lane
   skip bound of 3 and release bound of 5 rest on it. Without the held
   report, a handoff that saw three reports raised both bounds to 7 but no
   longer locked the controller onto one lane (scenario 14). This case was
   not checked again with the held report.

10. **A lane's bit in LANE_ENABLE must not be pulsed between two of its
    reports,** or the owed rule must change. With such pulses the owed rule
    has no skip bound, with or without the held report (scenario 15).
    Software must hold a lane disabled for at least one of its estimates.
    The two-lane model checks its bounds with whole-turn disables only, and
    the eight-lane model has no disables.

11. **No handoff starts while CONTROL.ENABLE is 0, and no report is held
    then.** A clear drops a held report, and every report made while
    ``ENABLE`` is 0 is skipped, counted and owed. The running handoff ends
    as usual. Release 1.2 started a held report after a clear and took the
    report of an estimate that finished after it (scenarios 16 and 17). The
    fairness bounds hold from the last set of ``ENABLE`` on.


Counterexample scenarios
------------------------

Each scenario below is a counterexample that the two-lane model produced,
cut down to the steps that matter so that a testbench can replay it. Lag A
and lag B are two lags more than G apart. A small weight is below the keep
floor, a large one at or above it. Tags count from 0 after power-up or a core
reset. Unless a step says otherwise, the lane DSP answers at once and the
status reports the tap after the command.

The first four come from the specification itself. Scenario 1 is a hole in
it, and scenarios 2 to 4 show what the timing bound and the ready rule protect
against. Scenario 14 shows the lock that release 1.1's rule removes, and
scenario 15 is a hole in that rule (rule 10). Scenarios 16 and 17 show
release 1.2's handling of ``CONTROL.ENABLE``, which rule 11 replaces. The
others are planted faults that show the checks bite. Scenarios 13 to 15 are
written for the owed rule without the held report. With the held report, a
report of the lane in turn that meets a running handoff is held and runs next
instead of being skipped for good, so their steps change. Pulses still leave both lanes without a
handoff, and the counterexample of ``pulsed_enable`` then repeats a pulse of
one lane before each of its reports.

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
   4. Expected: the report of lane 0 is skipped because lane 1 is owed and in
      turn, and the next report of lane 1 is taken. With the fault the block
      starts a handoff on lane 0 instead. Lane 0 is disabled again, lane 1
      reports twice while the handoff runs, and steps 3 and 4 repeat, so
      lane 1 is skipped six times in a row.

Scenario 14, a handoff that outlasts three reports (``BUSY_REPORTS`` set to 3)
   1. Lane 1 reports and is owed a handoff. The block takes the report and
      starts a handoff that lasts between three and four report intervals.
   2. Lane 0, lane 1 and lane 0 report while it runs. All three are skipped,
      and both lanes are owed.
   3. The handoff ends before lane 1 reports again. That report finds the
      block idle, and lane 0 is in turn, because it comes first after lane 1.
   4. Expected: the report of lane 1 is skipped, and the next report of
      lane 0 is taken. Under release 1.0's rule lane 1's report was taken
      because lane 1 was owed. Steps 2 and 3 then repeated, lane 0 reported
      only while a handoff of lane 1 ran, and a tap that a core reset left
      frozen on lane 0 stayed frozen.

Scenario 15, an enable bit pulsed between reports (setting ``pulsed_enable``)
   1. Lane 1 reports, and the block starts a handoff on lane 1. Lane 1 is
      disabled for its next turn, so lane 0 reports twice while the handoff
      runs. Both reports are skipped, and lane 0 is owed.
   2. Enable lane 1. The handoff ends, and lane 1 reports. Lane 0 comes first
      after lane 1, the last lane taken, so the report of lane 1 is skipped
      and lane 1 is owed.
   3. Clear lane 0's bit in ``LANE_ENABLE`` and set it again before lane 0's
      next estimate starts. Lane 0's owed bit is cleared, lane 1 is in turn,
      and the report of lane 0 is skipped and sets lane 0's owed bit again.
   4. Lane 1 reports. Lane 0 comes first after lane 1 again, so the report of
      lane 1 is skipped.
   5. Steps 3 and 4 repeat. The block stays idle and neither lane gets a
      handoff. The specification does not yet say what should happen. Under
      release 1.0's rule the report of lane 1 in step 4 is taken, because
      lane 1 is owed.

Scenario 16, held report started after a clear of ENABLE (``held_ignores_enable``)
   1. Enable lane 1 only in ``LANE_ENABLE``, and set ``CONTROL.ENABLE`` and
      ``CONTROL.HANDOFF``. Lane 1 reports with no peaks. The block takes the
      report and starts a handoff on lane 1.
   2. Lane 1 reports again while the handoff runs. The report is skipped and
      counted in ``HANDOFF_SKIPS``, lane 1 is owed and in turn, and the
      report is held.
   3. Clear ``CONTROL.ENABLE``.
   4. The handoff runs to its end. QUERY lane 1 tap 0, tag 0, status IDLE,
      weight small. QUERY lane 1 tap 1, tag 1, status IDLE, weight small.
      With no peaks nothing is moved.
   5. Expected: no tap command follows the second QUERY's status. The held
      report was dropped at the clear and is not counted again, lane 1 stays
      owed, and the last lane taken is still lane 1. Once ``ENABLE`` is set
      again, the next report of lane 1 is taken. Under release 1.2's rule the
      held handoff starts when the first one ends, and the block sends QUERY
      lane 1 tap 0 with tag 2 while ``ENABLE`` is 0.

Scenario 17, report taken after a clear of ENABLE (``take_ignores_enable``)
   1. Clear ``CONTROL.ENABLE`` while the block is idle and lane 1's estimate
      loads its last window.
   2. The estimate finishes and lane 1 reports.
   3. Expected: the report is published in ``PEAK``, skipped, counted in
      ``HANDOFF_SKIPS``, and lane 1 is owed. No tap command follows. Under
      release 1.2's rule the block takes the report and sends QUERY lane 1
      tap 0 with tag 0.


What the two-lane model leaves out
----------------------------------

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
``WINDOW_LIMIT`` either, so the missed bits and the giving up of the turn are
not in this model. The eight-lane report model covers them. With ``LANES``
set to 2 and the setting ``no_hold`` it also covers the two-lane schedule in
which every other estimate of one lane times out, and it passes with both of
its bounds at 4. That size was not checked with the held report.

A pause is modelled at the level of reports. In the block a clear takes
effect in one cycle and drops the held report in the next, and a report or a
held start in the same cycle may see either value. The model covers both
orders at each of these edges, but not the cycle counts. The write
acknowledge of ``CONTROL``, the bound of 20,480 cycles on the last tap command
after a clear, and the loader's wait count during a pause are left to the
testbench. The pause is not in the eight-lane model.

The model has two lanes, two taps per lane and at most two peaks. It does not
model the estimate that produces the peak list, the peak magnitudes beyond
their order, the bit widths of lags and weights, the reserved opcodes, or the
lane DSP's own resets. Lags of taps outside the running handoff are loosened
as described above, which can only add behaviour.

The fairness bounds above are bounds for two lanes. The eight-lane report
model gives the bounds for eight lanes.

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
