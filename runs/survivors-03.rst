Run survivors-03
================

Proof runs on the engine clock gate survivor (24) with ``scripts/prove_survivors.sh`` and
``yosys-abc`` on the RTL of a3fe896, one proof at a time beside the other runs
(``SURVIVORS_JOBS=1``, default limit of 600 s).

Cause
-----

``pdr`` had to find two things at once in the two-copy model of 11,800 latches. The first is
the reachable-state invariant of the original engine, that its pipelines are empty whenever its
gate is closed. The second is the set of equalities between the copies that hold only under a
valid bit or an enable. Signal correspondence cannot state a conditional equality, so it merged
almost nothing, and ``pdr`` learned thousands of clauses per frame without converging. Each
equality behind the multipliers also asks the solver to prove two copies of a 16 by 16
multiplier equal.

Fix
---

The proof now has two parts, and ``gate_engine`` is PROVED only if both are.

``gate_engine_closed`` checks the original engine alone, as before. ``pdr`` proved it once in
2,721 s with the new may-differ list. Its invariant of 2,947 clauses is kept by register name in
``formal/survivors/gate_engine_closed.lemmas`` (written by ``formal/survivors/lemmas.py``). Each
run adds the excluded states as a helper output and proves the claim and the lemmas together by
one step of induction and a two-frame check from reset. A stale lemma can only make that
induction fail, and the script then falls back to ``pdr``. ``SURVIVORS_SAVE_LEMMAS=1``
writes a new lemma file from a ``pdr`` run after an RTL change.

The two-copy model takes the closed-gate check of the original copy as an assumption. A sticky
flag drops every cycle from the first one in which the original copy would change a compared
register or access a macro behind its closed gate. This is sound because the original copy sees
the same inputs in both models and its macro read data are free in every cycle of the
closed-gate model, so every trace of the original copy in the two-copy model is a trace of the
closed-gate model, where the flag was proved never to rise.

``formal/survivors/gate_engine.agree`` gives, for every register bit on the may-differ list, the
bits of the original copy under which both copies must hold the same value, for example a read
address under its read enable and a multiplier product under the xspec or butterfly bit of its
tag. The miter refuses a may-differ bit without a condition. The conditions, the comparison of
the other registers and the output comparison together are inductive in one step. Registers
that always agree (the multiplier operands, the block shift and the normalized response) are
read by the mutant copy through its original twin, which the proof justifies because it still
compares the twins. The two copies of the multipliers then merge, and the induction step takes
four to six minutes instead of not finishing.

The valid bits of the write tags and the twiddle tags are now compared, so that the closed-gate
check also proves that no tag is in flight behind a closed gate. The new bad proof
``bad_gate_engine_stuck`` runs both parts with the mutant gate open in reset only.

From the logs
-------------

The last run of ``bash scripts/prove_survivors.sh gate_engine``, with the detail of each line
shortened:

.. code-block:: text

   prove_survivors: gate_engine/gate_engine_closed PROVED      34 s  one step of induction; ... 2947 lemmas (0 dropped)
   prove_survivors: gate_engine/model              PROVED     363 s  one step of induction; ... 128 agreement conditions, 236 bits read through the original copy, closed-gate check assumed
   prove_survivors: gate_engine                    PROVED     363 s  gate_engine_closed PROVED, model PROVED

The induction step of the two-copy model in an earlier run, with ``ind -v``:

.. code-block:: text

   Frame    1 : PI =13538. PO =11819. AIG =156231. Var =  94988. Clau = 321910. Conf = 467217. Time =   344.95 sec
   Completed 2 iterations.
   Networks are equivalent.  Time =   345.13 sec
   No output asserted in 2 frames. Resource limit reached (conf limit 0). Time =     0.21 sec

The bad engine proof:

.. code-block:: text

   prove_survivors: bad_gate_engine_stuck/gate_engine_closed PROVED      34 s  one step of induction; ...
   prove_survivors: bad_gate_engine_stuck/model    FAILED     101 s  i/o = 1720/ 3 lat = 8314 and = 114637 lev = 48; ...
   prove_survivors: bad_gate_engine_stuck          FAILED     101 s  gate_engine_closed PROVED, model FAILED

Verdicts
--------

Before, from the runs of survivors-02, and after, from this run. Times are wall seconds of the
script on one thread, with the closed-gate part counted inside ``gate_engine``.

.. list-table::
   :header-rows: 1

   * - Proof
     - Before
     - After
   * - ``gate_engine``
     - UNDECIDED at 600 s and at 1,500 s
     - PROVED, 363 s (closed-gate part 34 s), 386 s in an earlier run
   * - ``gate_engine_closed``
     - UNDECIDED at 1,500 s, PROVED in 2,387 s in a separate run
     - PROVED, 28 to 37 s
   * - ``bad_gate_engine_stuck``
     - (new)
     - FAILED, 101 s, engine outputs differ in frame 1 after reset
   * - ``bad_b2_every_other_read``
     - FAILED
     - FAILED, 7 s
   * - ``bad_gate_capture_stuck``
     - FAILED
     - FAILED, 5 s
   * - ``b2_return_enable``, ``b2_return_enable_observed``, ``b2_read_pending_observed``
     - PROVED
     - PROVED, 4 to 6 s each
   * - ``gate_capture``, ``gate_xspec``
     - PROVED
     - PROVED, 32 s and 48 s

What failed or went unchecked
-----------------------------

The first form of the two-copy model, with the agreement conditions but without the read-through,
stayed UNDECIDED under ``pdr`` at 600 s, with up to 8,000 clauses in the last frame, and its
induction step did not finish in 600 s. Reading every conditionally agreeing register through a
multiplexer as well was still running after 280 s, when the model that reads only the always
agreeing registers through had finished in 250 s, so the multiplexers were left out.

The induction step of ``gate_engine`` took between 250 s and 345 s in these runs, which leaves
about a third of the limit with the other jobs on the machine. Under a heavier load it can run
out of time, and the proof is then UNDECIDED.

The lemma file belongs to the present RTL. After a change to the engine the induction will
most likely fail, and
``pdr`` alone needs about 45 minutes on the closed-gate model, so the file must be written again
with ``SURVIVORS_SAVE_LEMMAS=1 SURVIVORS_LIMIT=3600`` and copied from the model folder. That path
was run end to end only on ``b2_return_enable_observed``. The file for the closed-gate model was
written with ``formal/survivors/lemmas.py`` from a separate ``pdr`` run with the same commands.

Two steps of the argument are not checked by the tool. The first is that every trace of the
original copy in the two-copy model is a trace of the closed-gate model, which rests on both
models being built from ``formal/survivors/gate_engine_check.sv`` with the same may-differ list.
The second is that reading an always-agreeing register through its twin changes nothing once the
proof shows the twins equal, which holds by induction over the cycles. The script only enforces
that both parts are PROVED.

No bad proof with a wrong may-differ list was added. Listing a register that is read without its
valid bit cannot make the engine outputs differ, so it cannot give a FAILED verdict. It would
either stop the model build, because the miter asks for an agreement condition for every listed
bit, or break the induction and leave the proof UNDECIDED.

``runs/runs.csv`` and the reasons of the mutant item in sign-off were not updated.
