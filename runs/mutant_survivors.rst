.. ============================================================================
.. mutant_survivors.rst
.. Surviving mutants of both revisions
.. ============================================================================

=========================
Surviving mutants
=========================

The sign-off command draws 30 mutants of the RTL (default seed) and runs the
testbench on each. Both revisions had two survivors, mutants 8 and 13, with
two further mutants proved equivalent by the command itself. The runs were
``signoff run --only lock,design,bench,mutants`` on each configuration, before
and after the bench change of commit b789eb7.

.. table:: Mutants caught

   ================ ================ ================ ========================
   Revision         Before           After            Survivor
   ================ ================ ================ ========================
   torne_ats        28 of 30         29 of 30         mutant 8 (equivalent)
   torne_ats-eco    28 of 30         29 of 30         mutant 8 (equivalent)
   ================ ================ ================ ========================

Mutant 13
=========

The mutant inverts the clock at the clock gate of slot 0 in ring 5's write
buffer, so that the slot loads on the falling edge. It only shows when the
buffer holds all five entries and a push meets the drain of the same slot in
one cycle. The refill phase of the bench saturated rings 0 and 3 only. It now
drives every even port pair at one descriptor per cycle, and the mutant fails
``+test=refill`` with the model line "rel2 released pointer c771 of port 10,
where selection and turns give no release". A copy of the RTL with a counter
added (not kept) showed every ring at five entries and a push meeting a drain
on every slot 30 to 96 times.

Mutant 8
========

The mutant drops ``reset`` from the clock gate enable of descriptor FIFO
entry 1, so that the entry keeps its old contents through a core reset. No
test can observe this, for the reason below, so the mutant is equivalent.

* The entries are read only through the head, which selects
  ``entry_descriptor[read_index]`` while ``stored`` is set.
* Reset clears ``read_index``, ``write_index`` and ``count``. From then on, the
  entries from ``read_index`` up to ``read_index + count`` are exactly those
  written since the reset.
* Entry 1 is therefore read only after the write at index 1, which opens its
  gate and replaces the stale contents first.

The command's own proof does not settle it, because the argument needs the
pointer invariant above. A copy of the RTL with the mutation passed all 12
runs, as the argument predicts. Other seeds and mutants inside the class-7
selector logic of the ECO revision were not drawn.
