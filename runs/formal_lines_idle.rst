Proof that lines_idle never decides core_idle
=============================================

Mutant 93 (``lines_idle`` held at 1) survives because, as runs/tb_mutant_93.rst argues, a line
slot is busy only while its tile is still queued, so ``queue_empty`` is 0 whenever
``lines_idle`` is 0. ``make formal_lines_idle`` proves that invariant on the unmodified
sequencer (``ivr_seq``), asserting ``started -> (lines_idle || !queue_empty)``.

Environment
-----------

The environment is unchanged from the first attempt. Every input is free, reset is asserted in
the first cycle only, the picture size changes only in a cycle with ``cfg_apply``, and
``cfg_apply`` comes only while the register core's request is raised (``cfg_hold`` held for
three cycles with ``core_idle``, as the register core does it). No other rule of the Interface
is assumed.

Layers
------

The invariants of ``tests/formal/lines_idle.sv`` are split into eight layers. The job of a layer
asserts the invariants of that layer and assumes those of the layers below it in every cycle.

=====  =========  ===========================================================  ==================
layer  task       invariants                                                   proved by
=====  =========  ===========================================================  ==================
1      queue      picture limits, request and hold handshake, queue count,     sby prove, smtbmc
                  tile pointers inside the queue, candidates, job order,       yices, depth 1
                  valid flags of the three job pipelines, the walk and the
                  strip engines active only on a valid job ahead of them
2      pipelines  stage a and b of each job pipeline, and each valid output    sby prove, smtbmc
                  equal to the lines of the job that its pointer names         yices, depth 1
3      probe      the same three outputs, compared by value with a probe job   sby prove, smtbmc
                                                                               yices, depth 1
4      engines    allocator walk on its job, lookup picture and layer          sby prove, smtbmc
                                                                               yices, depth 1
5      tags       used slots have distinct tags (496 pairs), slot state in     one induction run
                  range (32)                                                   per invariant,
                                                                               yices
6      keys       a lookup for the tag of a slot in WAIT, GRANTED or           one induction run
                  FILLING matches no slot (128), at most one slot hits the     per invariant, z3
                  walk (32)
7      slots      for each slot in WAIT, GRANTED or FILLING: its job is        one induction run
                  queued, is a valid candidate, has been allocated, is not     per invariant,
                  finished, has the slot's picture and layer, names the        yices
                  slot's line, and its strip engine has not looked past that
                  line or left the lookup (8 per slot, 256)
8      idle       ``lines_idle || !queue_empty``                               sby prove, smtbmc
                                                                               yices, depth 1
=====  =========  ===========================================================  ==================

Layers 1 to 4 and 8 are each one sby task in prove mode, a base case and a 1-step induction over
all invariants of the layer. For layers 5 to 7 the sby task builds the model and checks the
first cycle (bmc, depth 1), and ``yosys-smtbmc -i -t 1`` then runs the induction step once for
each invariant, four runs at a time. The free constant ``target`` names the invariant that a run
checks and is fixed by the run's constraint file.

The split was needed because yices could not refute a disjunction of many similar targets. One
pair of the tag uniqueness was proved in under a second, while four pairs gave no answer in five
minutes and the whole layer none in ten. The eight invariants of one slot behaved the same way.

Why the layers are sound
------------------------

Every job assumes only invariants of lower layers, and those are proved in their own jobs
without any invariant of the same or a higher layer, so no assumption rests on what it is used
to prove. By induction over the layers every assumption holds in every reachable cycle, so each
job checks its invariants on a superset of the reachable traces. The base case and the induction
step together make each job a full proof, and a job that times out or ends undecided fails the
target.

In a split layer a run asserts its own invariant and assumes every other invariant of the same
layer one cycle late only, through a flop that holds the invariant's value of the previous cycle
(1 after reset). The runs together are an induction over time. If every invariant of the layer
held up to cycle n-1, each run shows its own invariant in cycle n, and cycle 0 holds because
every invariant is written as ``!started || ...``. No run assumes an invariant in the cycle in
which it is checked.

The lines of a job are stated by value. A free constant (``probe_job`` and ``probe_limits``)
stands for the inputs of a job and the picture limits, and an invariant such as
``probe_names(job) -> slot line inside probe_lines`` holds for every value of the constant. This
keeps the line arithmetic out of the comparison between two cycles, which yices could not finish
(the invariant that names the slot's line gave no answer in three minutes with the lines of the
job computed in each cycle). A slot run raises the free input ``probe_tie`` in the checked cycle,
which ties the probe to the job of its slot there. That only picks one instance of invariants
that hold for every probe value, so nothing that the run has to show is narrowed. The tie is not
an environment assumption, because it constrains only the proof's own constant.

The lemmas of layer 6 follow from layer 5 in the same cycle. Their runs assume layer 5 alone,
which is sound because assuming fewer proved invariants only widens the traces checked. yices
gave no answer on them within minutes, and z3, the other open solver on the machine, proves each
in about 20 s. z3 runs this layer only.

Results
-------

``make formal_lines_idle`` (``rtl/``, the sequencer of A0 and B0) and ``make
formal_lines_idle_c0`` (the copy with C0's patch, which adds the sticky command error to
``ivr_seq`` and which the derivative also takes) ran side by side from start to end on the
committed files, each with four solver processes, in ``build/formal/lines_idle`` and
``build/formal/lines_idle_c0``. Both pass:

===================  ==============================  ==============================
layer                ``rtl/``                        C0's copy
===================  ==============================  ==============================
1 queue              proved, 18 s                    proved, 17 s
2 pipelines          proved, 44 s                    proved, 41 s
3 probe              proved, 23 s                    proved, 21 s
4 engines            proved, 24 s                    proved, 24 s
5 tags               528 of 528 runs proved, 757 s   528 of 528 runs proved, 759 s
6 keys               160 of 160 runs proved, 688 s   160 of 160 runs proved, 685 s
7 slots              256 of 256 runs proved, 1912 s  256 of 256 runs proved, 1922 s
8 idle               proved, 43 s                    proved, 43 s
whole target         PASS, 3509 s                    PASS, 3512 s
===================  ==============================  ==============================

An earlier pass of the same layers without the lemma ``u_single_hit`` stalled in layer 7. The
runs that had to show that at most one slot hits the walk needed the tag uniqueness of every
pair at once, and four of them were still running after 4 to 16 minutes. With the lemma proved
in layer 6 each slot run took 7 to 285 s in the runs above, each tag run 4 to 7 s and each key
run 13 to 22 s (from the times of the runs' files).

The fault copy, whose allocator takes a job while the command queue is empty, is rejected by
``make formal_lines_idle_selftest`` on the committed files. The layered proof fails at layer 1
(the induction step finds the walk active with no tile queued), and the bounded run of every
invariant at depth 12 gives a trace::

   queue fail 15 s
   formal_lines_idle_selftest: the proof rejects its bad input:
   [build/formal/lines_idle_fault/bounded] summary:   failed assertion
   lines_idle_formal._witness_.check_flatten_u_alloc_stage_a_g_proved_u_assert__assert_formal_checks_v_5_2
   at formal_checks.v:5.13-5.31 step 3

==============================================  =======================  ==================
job                                             first attempt            layered proof
==============================================  =======================  ==================
``rtl/`` and C0's copy                          no answer                every layer proved
fault copy                                      fails at step 7 in 27 s  fails at layer 1,
                                                                         trace at step 3
==============================================  =======================  ==================

The first attempt ran abc pdr and k-induction (yices, depth 2) on about 35 invariants in one
job, and a one-slot variant. None gave an answer in 30 to 40 minutes. The ordering of
``oldest_job`` that it carried was dropped, because a slot in WAIT, GRANTED or FILLING is never
a victim and the release flags do not enter the argument.

Run again on the mended sequencers
----------------------------------

After release 1.4 the sequencer changed in the line fetch, the stale-line drop and the strip
engines' bank masks (commits 5685d61 and 8ba277b), and the proof's wrapper took the two new skew
signals. ``make FORMAL_SOLVERS=2 formal_lines_idle`` and ``make FORMAL_SOLVERS=2
formal_lines_idle_c0`` ran side by side on the RTL of 8ba277b and both passed every layer (slots
256 of 256 induction runs), in 116 and 115 minutes with two solvers each.

Not checked
-----------

The grade's sequencer is not covered. Its allocator, lookups and command path were rebuilt in
``rtl_1g25/`` (the wrapper's port list and about a dozen of the internal names that the
invariants read do not elaborate there), so mutant 93 of the grade still rests on the argument
and the simulation probe of runs/tb_mutant_93.rst. The proof covers ``ivr_seq`` alone, with its
inputs free within the environment above. At about an hour for each target, neither proof is in
``make signoff`` or CI. The sign-off mutation check has no step for project proofs, so it still
lists mutant 93 as a survivor at every level.
