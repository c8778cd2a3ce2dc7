Run survivors-02
================

Proof runs on the engine clock gate survivor (24) with ``scripts/prove_survivors.sh`` and ``yosys-abc`` on the RTL of 8485cff, four jobs beside the closing runs.

The closed-gate check
---------------------

``gate_engine_closed`` checks the original engine alone: while its clock gate is closed, no register outside the may-differ list would change if it were clocked, and no macro is accessed. With the list of 8485cff it failed:

.. code-block:: text

   prove_survivors: gate_engine_closed  FAILED  1493 s  i/o = 795/ 1 lat = 5402 and = 80851 lev = 46
   Output 0 of miter "proof" was asserted in frame 3969.

The counterexample was written with ``write_cex -n`` after the same ``&scorr`` and ``pdr`` as the proof, and replayed on an AIG of the same model with one output for each checked register, by a short NumPy simulation outside the repository. The replay reproduced the failure at cycle 3,969 and showed one register changing, ``multiply_tag``, in its bin fields only (bits 0 to 9 of each 14-bit tag). Those fields shift down the multiplier pipeline every cycle, whatever the valid bits say, and are read only with their ``xspec`` bit, as the address and tag fields already on the list. Commit 402f21e lets a list entry name bit ranges and puts the four bin fields on the list.

With that list the check was undecided at 1,500 s in the script, and proved in a separate run:

.. code-block:: text

   Verification of invariant with 2498 clauses was successful.  Time =     0.13 sec
   Proved output 0 in frame -342821843 (converged).
   Properties:  All = 1. Proved = 1. Disproved = 0. Undecided = 0.   Time =  2386.70 sec

The two-copy proof
------------------

``gate_engine``, the proof of the survivor itself, stayed undecided at 1,500 s with the new list. Signal correspondence merged almost no registers between the two copies (11,504 latches before and 11,496 after ``&scorr``, and no change with ``&scorr -F 8`` after 78 minutes of ``pdr``), because a register behind the closed gate equals its twin only while the registers that may differ are later reloaded, which one-step induction cannot see. The closed-gate result is one half of the argument. The other half, that every register on the list is written before it is read after the gate opens, is not proved, so survivor 24 stays open without a ``tool:`` reason.
