Proof that lines_idle never decides core_idle
=============================================

Mutant 93 (``lines_idle`` held at 1) survives because, as runs/tb_mutant_93.rst argues, a line
slot is busy only while its tile is still queued, so ``queue_empty`` is 0 whenever
``lines_idle`` is 0. ``make formal_lines_idle`` tries to prove that invariant on the unmodified
sequencer (``ivr_seq`` with free inputs, a single reset, the picture size changing only with
``cfg_apply``, and ``cfg_apply`` only after the register core's raise-and-hold rule), asserting
``started -> (lines_idle || !queue_empty)`` with about 35 strengthening invariants
(``tests/formal/lines_idle.sv``).

The proof is not finished, so the target fails:

=====================================================  =====================================
job                                                    result
=====================================================  =====================================
fault copy (allocation with no tile queued), abc pdr   fails at step 7 in 27 s, as it must
real RTL, main assertion alone, abc pdr                no answer in 1800 s
invariant set, k-induction (yices), depth 2            base case passes; after two induction
                                                       counterexamples were mended (the walk's
                                                       second flag, chroma row wrap), the
                                                       step gave no answer in 40 minutes
invariant set, abc pdr                                 about 10 of 750 outputs proved, then
                                                       stopped
one-slot variant, depth 1 and 2                        base case passes; step undecided in
                                                       30 minutes
=====================================================  =====================================

Splitting the invariants into layers (queue and pointers, job pipelines, the allocator and
strip engines, then the slots), each proved on the layers below it, is the next step. Until then
the mutant stays listed as a survivor, and the invariant rests on the simulation probe and the
argument.
