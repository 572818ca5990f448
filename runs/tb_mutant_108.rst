Mutant 108 of the grade, a stale line kept by an idle hit
=========================================================

Cause
-----

The mutation check of the grade's first build left a second control mutant alive::

   108,control,survived,,"rtl_1g25/ivr_seq_lines.sv:215: u_seq.u_lines.walk_active stuck at 1
   in 'walk_active && hit[s]', in the logic of u_seq.u_lines.touched"

With the mutant, ``touched[s]`` follows ``hit[s]`` in every cycle, also when no walk runs. Outside
a walk the allocator's tag registers (``group_column``, ``line_row``, ``group_picture``,
``group_layer``) are loaded every cycle from the job decode. While the unit is idle the allocator's
tile index equals the queue's write index, so the decode reads again the queue entry written four
commands earlier, and the first line of that tile hits in every idle cycle. Each hit clears the
slot's ``released`` bit and moves its ``last_use`` to the allocator's job, which equals the oldest
job, so the slot is never released and never becomes stale. When the report of that layer reaches
picture P+2 the grade frees the line; the mutant keeps it VALID with its 2-bit picture tag, and a
tile of picture P+4 finds it again. The line is then not fetched again, as the Interface (Requests
that meet) requires, and the residuals are computed on picture P's pixels.

The locked testbench has a run for the picture four later, with new content, but it repeats the
tile ahead, while the idle allocator pins a line of the tile written four commands earlier, which
that run never asks for again.

Directed test
-------------

``make walk_hit`` (``checks/walk_hit_tb.sv``) draws the picture size, tile, layer (0 to 2),
starting picture tag and vectors from ``+seed``, at 0.8 ns:

1. four commands for the same tile, layer and tag P, one candidate each, with every line granted,
   which fill each entry of the command queue; the unit then goes idle;
2. reports of pictures P+1, P+2 and P+3 on every layer, each held for 40 cycles;
3. new base content, a report of P+4, and the same tile with tag P again.

It checks the residuals of all five tiles against the bench's reference model, and that each line
that a phase needs is read exactly 16 times and no other address is read. It ends on ``walk_hit:
PASS`` or ``walk_hit: FAIL`` with the reason; a watchdog, a simulator exit other than 0 or a
missing verdict fails it. ``make walk_hit_c0`` runs it on the C0 RTL. ``make walk_hit_fails`` runs
it on a copy of the grade's RTL with exactly the mutant's change, made by sed, and passes only if
the test fails there on a stale line.

Results (seed 1, four-state simulator, 2 threads):

.. code-block:: text

   walk_hit: PASS, 5 tiles of picture tag 2, every line dropped by the report two pictures on and
             read again for picture P+4, residuals as the reference
   walk_hit_c0: PASS
   walk_hit: FAIL, 2 errors: stale line of picture P found by the tile of P+4: line (0,7),
             line (1,7) not read again
   walk_hit_fails: PASS, the test fails on the copy because a stale line was found again

Each run takes under 2 s. Seeds 2 to 8 passed on the grade's RTL and failed on the copy each time,
with one to three stale lines named. The test is part of ``make signoff`` and of CI. The mutation
check of sign-off does not run it, because its runs are not part of the locked testbench, so the
check will still list mutant 108 as a survivor.

Weaknesses seen
---------------

- The grade's allocator compares tags in every idle cycle against a stale queue entry, whose
  fields are unknown after reset until four commands have been written. Only the ``walk_active``
  term of ``touched`` keeps this harmless; C0 gated the tag registers with the walk step. It also
  costs switching power while the unit is idle.
- For about three cycles after a job ends, the tag registers can mix the next tile's picture and
  layer, read straight from the queue, with the line range of the job before, which comes through
  the three-stage decode. Again only ``walk_active`` makes it harmless.
