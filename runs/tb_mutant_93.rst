Mutant 93, lines reported idle too early
========================================

Cause
-----

The sign-off mutation check of the A0 run left one control mutant alive::

   93,control,survived,,"rtl/ivr_seq_lines.sv:275: bit 0 of a constant inverted in
   'lines_idle <= 1'b0;', in the logic of u_seq.u_lines.lines_idle"

With the constant inverted, ``lines_idle`` is 1 in every cycle. The flag feeds only
``core_idle`` of the sequencer, the AND of ``queue_empty``, ``credits_full``, ``resid_idle``,
``fetch_idle``, ``read_idle`` and ``lines_idle``, and ``core_idle`` feeds only the condition under
which the core raises its configuration request. The mutant therefore lets the core request a new
set while a line slot is in WAIT, GRANTED or FILLING, as long as every other flag is idle.

Run added
---------

Testbench run ``commit_busy`` commits twice on a 128x64 picture. The first COMMIT reaches the
core while one tile runs and the lines of a queued tile of layer 1 wait for a progress report.
The second reaches it while the reads of a queued tile are outstanding and the AXI slave holds
back every beat for 300 cycles. The run requires COMMIT_PENDING to read 1 until the tiles queued
ahead of the commit have sent their last beat and no read is outstanding, CONFIG_VALID to stay 1
meanwhile, ``cmd_ready`` to stay 0, and the tiles after each commit, at the same positions, to
read their lines again and match the reference model under the new set. It takes 9,058 core
cycles.

Why the mutant survives
-----------------------

A slot leaves FREE only when the allocator writes it for a job, and a strip job starts only when
every line that it needs is VALID. A slot in WAIT, GRANTED or FILLING therefore belongs to a job
that has not started, and the tile of that job is still in the command queue, so
``queue_empty`` is 0 whenever ``lines_idle`` is 0. The strip reader starts a job only after the
allocator has passed it, so the allocator cannot hold a slot for a tile that has left the queue.
The mutant changes ``core_idle`` in no reachable state, and no stimulus at the ports can show
it. The proof step of the mutation check gave no answer in its time limit, which is why the
check lists it as a survivor and not as equivalent.

A probe bound into ``ivr_seq`` on the RTL, outside the project, counted the cycles in which
every other term of ``core_idle`` was 1 while ``lines_idle`` was 0. It counted none in any of the
twelve runs. The cover ``commit_with_lines_busy`` of ``make bench_covers`` shows that the core
did learn of a COMMIT with lines busy, four times, in runs ``commit`` and ``commit_busy``.

Results
-------

==============================================  ===============  ================
bench on                                        before           with commit_busy
==============================================  ===============  ================
RTL                                             10 runs pass     12 runs pass
RTL with mutant 93                              10 runs pass     12 runs pass
RTL whose ``core_idle`` is ``resid_idle`` and   not run          ``commit_busy``
``credits_full`` alone                                           fails
mutation check, mutant 93                       survived         survived
==============================================  ===============  ================

The mutation check on the bench with ``commit_busy`` drew the same 50 mutants and reported::

   PASS  mutants      2 of 2 items passed, 282 s
           note: survivor 93 (control): rtl/ivr_seq_lines.sv:275: bit 0 of a constant inverted
           in 'lines_idle <= 1'b0;', in the logic of u_seq.u_lines.lines_idle

``commit_busy`` is the run that caught 39 of the 49 mutants that fail or hang a run.

On the stand-in whose ``core_idle`` ignores the queue, the fetch, the strip reader and the lines,
``commit_busy`` fails at the first commit::

   ERROR 1282.716 ns commit_busy: cmd_ready high while tiles queued ahead of a commit are unfinished
   ERROR 1283.837 ns commit_busy: COMMIT_PENDING clear with the lines of a queued tile waiting
   while tiles queued ahead of the commit are unfinished

Commands
--------

The mutant was applied to a copy of ``rtl/`` by changing line 275 of ``ivr_seq_lines.sv`` to
``lines_idle <= 1'b1;``, and the bench was built against the copy with the commands of
``make bench``. Then, from the project root:

.. code-block:: text

   make bench BENCH_THREADS=4
   make bench_covers
   signoff run signoff/ivr.toml --only mutants -j 4

Not checked
-----------

The invariant that keeps the mutant invisible rests on the argument above and on the probe. No
formal proof of it was made. The mutant stays a survivor, which the bar of the mutation check
allows (19 of 20 control mutants caught).
