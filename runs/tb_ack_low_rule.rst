Acknowledge-low rule of the configuration request
=================================================

Cause
-----

The acknowledge synchronizer of the core has no reset, and the core raises its configuration
request only while it sees the acknowledge low, so that an acknowledge left over from a handshake
that a core reset cut off is never taken for the answer to a new request. With that condition
taken out of ``rtl/ivr_regs_core.sv`` (line 42, ``~ack_seen`` removed from ``raise``) every
testbench run still passed, including ``reset_sweep``, which resets at every cycle of the
handshake.

Run added
---------

Testbench run ``reset_commit`` repeats one step 45 times on a 128x64 picture. A core reset of
minimum length is followed after 0 to 44 cycles by a second one, which cuts the handshake that
the first started. The second reset is asserted in a cycle for which an APB edge falls within two
core cycles after ``core_rst_n`` rises, and a COMMIT of the other of two sets lands at that edge.
The sets differ only in their luma base, so one register write prepares each step. A command is
presented from the second reset on. The core must accept it only after a configuration
handshake, and its reads must follow the set of that COMMIT. The run ends with a whole tile
checked against the reference model and takes 6,755 core cycles.

After 11 of the run's 91 core resets the acknowledge synchronizer still shows the old answer in
the first cycle after the release (cover ``stale_ack_at_release`` of ``make bench_covers``). Run
``reset_sweep`` reaches the same state 5 times.

Why the removal is not seen
---------------------------

Let T0 be the first core edge after ``core_rst_n`` falls. The request falls at T0. The APB side
samples it low at its second edge after T0 and drops the acknowledge at its third, no later than
T0 + 15 ns. A reset of 16 rising edges releases the core logic at edge T0 + 17 (15.1 ns). The
request waits for ``cfg_hold`` to have been 1 in the two cycles before, so it can rise at edge
T0 + 20 at the earliest, and the condition then sees the acknowledge as it stood at edge T0 + 18
(16.0 ns), which is after it fell. The acknowledge-low condition therefore never decides alone
at the minimum reset length. A probe bound into ``ivr_regs_core`` on the RTL, outside the
project, counted the cycles in which every other term of the request was 1 while the
acknowledge was seen high. It counted none in any of the twelve runs.

Below the minimum the condition does work. A copy of the bench outside the project shortened the
second reset and let the COMMIT land at the first APB edge at least 10 ns after the reset
asserts, after any answer that the cut handshake can still get:

======================  ==================  ==================================
second reset, edges     RTL                 RTL without the acknowledge rule
======================  ==================  ==================================
12                      pass                fail
13                      pass                fail
14                      pass                pass
15                      pass                pass
16 (minimum)            pass                pass
======================  ==================  ==================================

At 12 and 13 edges the core without the rule takes the set of the cut handshake::

   ERROR 471.084 ns reset_commit: tile 4 (0,0) layer 0 picture 0 [-13,-12] accepted 6.838 ns
   after core reset, before a configuration handshake
   ERROR 483.516 ns reset_commit: AR 059c76b840 len 3 id 0 is no row of a line that a queued
   tile needs

Results
-------

================================  ===============  =================
bench on                          before           with reset_commit
================================  ===============  =================
RTL                               10 runs pass     12 runs pass
RTL without the acknowledge rule  10 runs pass     12 runs pass
================================  ===============  =================

The rule is a margin of three cycles under the minimum core reset. At the specified length its
removal changes no outcome at the ports, so no run within the Interface can catch it.

Commands
--------

The condition was removed in a copy of ``rtl/``, and the bench was built against the copy with
the commands of ``make bench``. Then, from the project root:

.. code-block:: text

   make bench BENCH_THREADS=4
   make bench_covers

Not checked
-----------

The simulations have no metastability. One more cycle in the acknowledge synchronizer would
still show the acknowledge low at the first cycle in which the request can rise, with about
0.1 ns to spare. The timing
argument above assumes the 5 ns APB clock of the Interface, and a slower APB clock would need the
rule.
