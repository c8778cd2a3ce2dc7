Run survivors-04
================

Proof runs on the capture clock gate survivor with ``scripts/prove_survivors.sh`` and
``yosys-abc`` at commit de15c07, whose capture unit is release 1.4's of a48c8fd, beside other
jobs on the machine. The run before the fix is at d6c30b8.

Cause
-----

Release 1.4's capture unit carries two lane marks, ``bank_stale`` (one bit a bank) and
``loader_lane_lost``. Each is set in any cycle in which its lane is disabled in the local copy
of ``LANE_ENABLE``, and neither asks for a clock, as the comment in the RTL explains. Behind a
closed gate the original copy therefore sets a mark only at its next gated edge, while the
mutant copy, whose gate opens in more cycles, can set it earlier. The two copies then hold
different marks in a reachable state, although ``bank_dead`` and ``loader_live``, through which
the loader reads them, agree.

The miter gives ``pdr`` a third output, ``state_mismatch``, that compares every register of the
two copies outside the may-differ list. It helps the proof and is not part of the claim. With
the marks compared, that output is false in a reachable state. On a copy of the model with one
comparison output for each register, built outside the repository, ``bmc3`` found the bank marks
of the two copies apart in frame 36. With that output false, ``pdr`` did not converge within the
600 s limit. ``pdr`` still proves the harness and capture unit of commit ef9c455, which are
release 1.3's and have no abandonment ports, in 24 s with all three outputs proved.

Fix
---

``bank_stale`` and ``loader_lane_lost`` are on the may-differ list of the capture proof
(``formal/survivors/gate_capture.differ``). The list removes register bits from
``state_mismatch`` alone, and in a proof without agreement conditions or a closed-gate part it
has no other use. The claim is unchanged: ``mismatch`` compares every output of the unit in
every cycle after the first (the two lane outputs while their pulses are high, as before), and
``macro_mismatch`` compares every access of both capture banks. The mutation is unchanged as
well. The mutant's gate opens whenever the original's does and in any other cycle that the free
input ``extra_open`` picks. The compared register bits fall from 1,553 to 1,550.

The lemma route was not taken. A lemma file is proved by one step of induction over all outputs
joined together, ``state_mismatch`` among them, and with the marks compared that joined output
is reachable. No lemma file could make the induction pass, and every run would fall back to
``pdr``. With the marks listed, ``pdr`` proves the model without lemmas.

With ``bank_stale`` alone on the list, ``pdr`` was still undecided at 300 s (frame 70), so both
marks are listed.

From the logs
-------------

Before the fix, with a 60 s limit:

.. code-block:: text

   prove_survivors: gate_capture                   UNDECIDED   56 s  i/o = 841/ 3 lat = 3956 and = 22853 lev = 31; ... 1553 register bits compared, 6 registers may differ

After the fix, alone:

.. code-block:: text

   Verification of invariant with 3781 clauses was successful.  Time =     0.05 sec
   Proved output 0 in frame 552755907 (converged).
   Properties:  All = 3. Proved = 3. Disproved = 0. Undecided = 0.   Time =    33.24 sec

   prove_survivors: gate_capture                   PROVED      34 s  i/o = 841/ 3 lat = 3956 and = 23114 lev = 31; 2 gates, 102 flip-flops on enables, 2 macro pairs, 1550 register bits compared, 8 registers may differ

The whole default run, ``SURVIVORS_JOBS=3`` (4 min 50 s of wall time):

.. code-block:: text

   prove_survivors: b2_return_enable               PROVED       5 s  i/o = 453/ 1 lat = 0 and = 0 lev = 0
   prove_survivors: b2_read_pending_observed       PROVED       6 s  i/o = 453/ 1 lat = 8882 and = 54364 lev = 18
   prove_survivors: b2_return_enable_observed      PROVED       6 s  i/o = 453/ 1 lat = 8849 and = 54268 lev = 18
   prove_survivors: gate_engine/gate_engine_closed PROVED      33 s  one step of induction; ... 2947 lemmas (0 dropped)
   prove_survivors: gate_capture                   PROVED      40 s  i/o = 841/ 3 lat = 3956 and = 23114 lev = 31; ... 1550 register bits compared, 8 registers may differ
   prove_survivors: gate_xspec                     PROVED      49 s  i/o = 875/ 3 lat = 4207 and = 33936 lev = 58; ... 724 register bits compared, 12 registers may differ
   prove_survivors: gate_engine/model              PROVED     284 s  one step of induction; ... closed-gate check assumed
   prove_survivors: gate_engine                    PROVED     284 s  gate_engine_closed PROVED, model PROVED
   prove_survivors: all 6 proofs gave the expected verdict (PROVED, or FAILED for a bad mutation)

The bad mutations, ``--bad`` with ``SURVIVORS_JOBS=3`` (1 min 13 s):

.. code-block:: text

   prove_survivors: bad_gate_capture_stuck         FAILED       4 s  i/o = 841/ 3 lat = 2694 and = 13491 lev = 27; ... 1550 register bits compared, 8 registers may differ
   prove_survivors: bad_b2_every_other_read        FAILED       4 s  i/o = 454/ 1 lat = 8850 and = 54368 lev = 18
   prove_survivors: bad_gate_engine_stuck/gate_engine_closed PROVED      32 s  one step of induction; ...
   prove_survivors: bad_gate_engine_stuck/model    FAILED      73 s  i/o = 1730/ 3 lat = 8318 and = 114733 lev = 48; ...
   prove_survivors: bad_gate_engine_stuck          FAILED      73 s  gate_engine_closed PROVED, model FAILED
   prove_survivors: all 3 proofs gave the expected verdict (PROVED, or FAILED for a bad mutation)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Proof
     - Before
     - After
   * - ``gate_capture``
     - UNDECIDED at 596 s of 600 s (signoff-14-01's project checks), 1,553 bits compared
     - PROVED, 34 s alone and 40 s beside the other proofs, 1,550 bits compared
   * - ``bad_gate_capture_stuck``
     - not run on release 1.4's RTL
     - FAILED, 3 s alone and 4 s in ``--bad``
   * - ``gate_engine``, ``gate_xspec``, B2 proofs
     - PROVED
     - PROVED, 284 s, 49 s and 5 to 6 s
   * - ``bad_gate_engine_stuck``, ``bad_b2_every_other_read``
     - not run on release 1.4's RTL
     - FAILED, 73 s and 4 s

With the full default run passing, the ``survivor-proofs`` row is gone from ``signoff/pending``.

What failed or went unchecked
-----------------------------

The difference of ``loader_lane_lost`` between the copies was not shown by a tool. It needs an
estimate that has loaded a window, with the collection already on another lane, which is a few
hundred cycles from reset, and ``bmc3`` on that register alone reached 42 frames in 1,100 s without a
counterexample. The mark is listed on the argument above, and on the undecided run with the bank
marks alone.

In the undecided run before the fix, ``pdr -a`` reported ``state_mismatch`` asserted in
frame 13, while ``bmc3`` on the model with one output for each register found no register of
the copies apart in 25 frames. The cause of that
report was not traced. It concerns the helper output only.

No bad proof was added for the new list entries. An entry takes register bits out of the helper
comparison only, so it cannot turn an output difference into a PROVED verdict, and a wrong entry
can only leave the proof UNDECIDED.

``make survivor-proofs``, which runs four proofs at a time, and the project checks as a whole
(``scripts/project_checks.sh``) were not run. Neither were ``make signoff`` nor the mutant check.
