C0 testbench: COMMAND_ERROR and the ID of the revision
======================================================

Cause
-----

The C0 stepping adds STATUS bit 6, COMMAND_ERROR, and reads ID 0x49565202. The released bench
fails on the C0 RTL in 6 of its 12 runs, for two reasons. Its STATUS reads fail on any set bit of
31 to 6, and the bit is set by the layer-3 tiles that ``random_tile`` draws in a quarter of its
commands (and by the layer-3 tile of run ``progress``). Six checks compare ID with 0x49565201.
The residuals and reads of C0 are those of A0, so a run that reads neither ID nor STATUS while
the bit is set still passes. Released bench, built with ``make bench_c0
BENCH_C0_TB=tb`` on ``build/ivr_c0/rtl``:

==================  =======  ==================================================
run                 verdict  failing checks
==================  =======  ==================================================
stalls, seed 1      FAIL     12 ID polls, 18 STATUS polls with bit 6 set (30, stop)
progress            FAIL     1 STATUS read with bit 6 set
errors              FAIL     2 ID reads, 3 STATUS reads with bit 6 set
commit              FAIL     1 STATUS read with bit 6 set
core_reset          FAIL     2 ID reads, 2 STATUS reads with bit 6 set
apb_reset           FAIL     1 ID read, 1 STATUS read with bit 6 set
the other six       PASS
==================  =======  ==================================================

::

   ERROR 433.837 ns stalls: ID reads 49565202
   ERROR 5903.837 ns core_reset: STATUS 0000004d has unused bits set
   BENCH FAIL core_reset: 4 errors

Change
------

``eco/c0/tb.patch`` changes ``tb/ivr_tb.sv`` in a copy (``make c0_tb``):

* ID is 0x49565202, which serves all six ID checks.
* STATUS bits 31 to 7 must read 0.
* Every STATUS read checks bit 6 against a model of the flag. Each accepted command with layer 3
  or with 64tx >= W or 64ty >= H (W and H without their low three bits) sets it, and a core reset
  clears it at the first ``core_clk`` edge in reset. A read whose access phase ends at the first
  or second ``apb_clk`` edge after that ``core_clk`` edge must show the old value, one that ends at
  the fourth edge or later the new one, and the third may show either, as the Interface's table
  states. The clear by a commit happens when the core takes the set, which the bench does not see
  at the ports, so the bit goes unchecked from a COMMIT written while it is 1 until a command is
  accepted or a read shows COMMIT_PENDING clear, and from three ``apb_clk`` cycles after that read
  it must read 0. An APB reset changes nothing in the model.
* The new steps (``test_command_error``) run at the end of run ``errors``, and alone as
  ``+test=command_error``.

C0 adds no run to the design description. The released list already holds 12 runs, the most
that the sign-off design check allows for a bench, so ``eco/c0/bench_runs`` is left without an
entry and ``make c0_design`` writes the released list unchanged.

The steps, on 200x136 and 192x128 pictures, each from a clear flag:

=============================================  ==============================================
step                                           COMMAND_ERROR
=============================================  ==============================================
tiles (3,2) layer 0, (3,0) layer 1, (0,2)      stays 0: last tile inside at W and H not
layer 2 in 200x136                             multiples of 64, layers 0 to 2
tile (1,1) layer 3                             set
tile (2,1) layer 0 after it                    stays 1
COMMIT of the same set                         cleared
tile (4,1), 64tx = 256 >= 200                  set
core reset alone                               cleared
tile (1,3), 64ty = 192 >= 136                  set
APB reset alone                                stays 1, also in the first access after it
COMMIT after the APB reset                     cleared
tile (2,1) in 192x128                          stays 0
tile (3,0), 64tx = 192 >= 192                  set, then cleared by a COMMIT
tile (1,2), 64ty = 128 >= 128                  set, then cleared by a COMMIT
tile (63,63)                                   set
layer-3 tile at the port of a core without     stays 0 for 300 cycles, then set when a
a configuration (APB and core reset)           configuration lets the core accept it
=============================================  ==============================================

Around each set and clear the step reads STATUS back to back, two ``apb_clk`` cycles a read,
starting before the change, and fails unless one read ends within the two edges that must
still show the old value. The gate of the command opens at a random phase, so that the first
read after the accepting edge ends at the first or the second ``apb_clk`` edge. Every tile is
also checked against the reference model as before, so layer 3 is read as layer 2 and the
outside tiles are clamped.

::

   COMMAND_ERROR at a layer-3 command reads 1 from apb_clk edge 4 after the accepted command
   at 31472.052 ns (edge:bit 2:0 4:1 6:1 8:1 10:1 12:1)
   COMMAND_ERROR at tile_x 3 of a 192-sample width reads 1 from apb_clk edge 3 after the
   accepted command at 39095.532 ns (edge:bit 1:0 3:1 5:1 7:1 9:1 11:1)
   COMMAND_ERROR at a core reset reads 0 from apb_clk edge 4 after the core reset at
   35959.116 ns (edge:bit 2:1 4:0 6:0 8:0 10:0 12:0 14:0 16:0)
   STATUS reads 00000044 in the first access after the APB reset

Results
-------

=========================  ===========================  ============================
run                        released bench on C0 RTL      C0 bench on C0 RTL
=========================  ===========================  ============================
workload                   pass                         pass, tile_cycles 768
stalls, seed 1             fail                         pass
progress                   fail                         pass
edges                      pass                         pass
errors                     fail                         pass
spread                     pass                         pass
commit                     fail                         pass
core_reset                 fail                         pass
apb_reset                  fail                         pass
reset_sweep                pass                         pass
commit_busy                pass                         pass
reset_commit               pass                         pass
all 12 runs                9.9 s                        10.6 s
=========================  ===========================  ============================

The C0 bench on the A0 RTL (``rtl/``), where bit 6 always reads 0:

==============  =======  =======================================================
run             verdict  failing checks
==============  =======  =======================================================
stalls, seed 1  FAIL     18 reads in which bit 6 should be 1, 12 ID reads (30, stop)
errors          FAIL     28 reads in which bit 6 should be 1, 2 ID reads (30, stop)
commit          FAIL     1 read in which bit 6 should be 1
core_reset      FAIL     2 ID reads
apb_reset       FAIL     1 read in which bit 6 should be 1, 1 ID read
the other 7     PASS
==============  =======  =======================================================

Every bit-6 failure on A0 is a read that should show 1, none one that should show 0. Run alone,
``+test=command_error`` fails on A0 from the first layer-3 command on, with no ID read involved::

   ERROR 3023.837 ns command_error: STATUS 0000000c: COMMAND_ERROR should be 1, 16.625 ns after
   the accepted command
   BENCH FAIL command_error: 30 errors

Run ``core_reset`` makes no STATUS read in which the model holds the flag at 1, so it fails
on A0 only by the ID. Run ``progress`` commits again after its layer-3 tile and reads STATUS only
after that, so it passes on A0.

Faults in the C0 RTL
--------------------

To see that each rule of the flag has a step that needs it, faults were put into a copy of the
C0 RTL outside the project, selected by a plusarg, and runs ``errors``, ``apb_reset`` and
``stalls`` were run on each.

===  ==============================================  =========  =========  ======
#    fault                                           errors     apb_reset  stalls
===  ==============================================  =========  =========  ======
1    set without ``cmd_ready``                        fail       fail       fail
2    set without ``cmd_valid``                        fail       fail       fail
3    ``64tx > W`` instead of ``>=``                   fail       pass       pass
4    ``64ty > H`` instead of ``>=``                   fail       pass       pass
5    layer 2 flagged instead of layer 3               fail       fail       fail
6    no clear when the core takes a set              fail       pass       pass
7    no clear at a core reset                        fail       fail       pass
8    tile x compared 8 samples to the right          fail       pass       pass
9    tile x and y fields swapped                     fail       fail       pass
10   one synchronizer stage instead of two           fail       pass       pass
===  ==============================================  =========  =========  ======

With no fault all three runs pass. Fault 8 is the change that a constant-bit mutant of the
comparison makes, and only a width of 64k + 8 with tile k inside shows it. Fault 10 is caught
only by a read that ends at the second ``apb_clk`` edge after the change and already shows the
new value::

   ERROR 43288.837 ns errors: STATUS 00000040: COMMAND_ERROR should be 0, 6.385 ns after the
   accepted command

The faults ran on the bench before its gate got the random phase, which gave reads at the second
edge only around the core reset. With the random phase about half the sets are read there as
well.

Fault 1 is kept as ``tests/cases/c0_error_without_ready.patch``, a patch of the C0 copy on which
``make bench_c0`` must fail:

==================  =======  ====================================================
run                 verdict  first failing check
==================  =======  ====================================================
stalls, seed 1      FAIL     a layer-3 command waiting with ``cmd_ready`` at 0
errors              FAIL     the command held at a core without a configuration
apb_reset           FAIL     the same, in step "core reset with no committed set"
the other 9         PASS
==================  =======  ====================================================

::

   ERROR 43088.837 ns errors: STATUS 00000040: COMMAND_ERROR should be 0, 293.009 ns after the
   core reset
   BENCH FAIL errors: 5 errors

Sign-off
--------

``signoff run signoff/ivr_c0.toml --only bench,mutants,coverage --out
/var/cache/ivr-build/bench_c0/so``, on the design description that ``make c0_design`` wrote
(patched RTL and bench, the released 12 runs)::

   PASS  bench        16 of 16 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 410 s
           note: survivor 93 (control): ../../var/cache/ivr-build/ivr_c0/rtl/ivr_seq_lines.sv:275:
           bit 0 of a constant inverted in 'lines_idle <= 1'b0;', in the logic of
           u_seq.u_lines.lines_idle
   SIGNOFF PARTIAL ivr_c0 (not signed off): 3 passed

=====================  ==========
figure                 ivr_c0
=====================  ==========
rtl_simulation_s       11.1
lines_percent          100.0
branches_percent       100.0
mutants caught         30 of 30
control mutants        19 of 20
bench_tile_cycles      768
=====================  ==========

The only survivor is mutant 93, the one that survives at A0 for the reason in the record of
that mutant. The draw holds no mutant in the new lines of ``ivr_seq.sv`` or ``ivr_regs_apb.sv``,
so the faults above stand in for them. The design check, which counts the runs, was not part of
this run.

Not checked
-----------

* PIC_SIZE with nonzero low three bits of W or H. The Interface leaves the output for such sizes
  unspecified, so the bench cannot model the tiles, and the rule that the flag compares W and H
  without those bits is not exercised.
* The third ``apb_clk`` edge, which the Interface allows to show either value, always shows the
  new one in these zero-delay simulations.
* The patched bench was not run in the project's four-state simulator, nor on a C0 netlist.

Commands
--------

.. code-block:: text

   make bench_c0
   make bench_c0 BENCH_C0_TB=tb BENCH_C0_BUILD=build/bench_c0/released_tb
   make bench_c0 BENCH_C0_RTL=rtl BENCH_C0_BUILD=build/bench_c0/a0_rtl
   build/bench_c0/a0_rtl/obj/ivr_tb +test=command_error +period_ns=0.88889
   cp -r build/ivr_c0/rtl build/bench_c0/case_rtl
   patch -p1 -d build/bench_c0/case_rtl < tests/cases/c0_error_without_ready.patch
   make bench_c0 BENCH_C0_RTL=build/bench_c0/case_rtl BENCH_C0_BUILD=build/bench_c0/case
