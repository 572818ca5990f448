Trial synthesis
===============

Run
---

The first synthesis of the whole block, from the RTL of ``cad8e21``, made by ``make synth THREADS=8``
with the functional constraints. The netlist is mapped at the slow corner (SS, 0.63 V, 100 C) to
RVT, LVT and SLVT cells, with every flop on ``DFFHQN`` for the later scan swap, the two
instantiated clock gates kept, and every register under its RTL name. Port budgets count from the
clock at the registers, and the clock tree is not estimated. The SRAM timing comes from the
typical-only view with its 10% derate, so every path through a macro is an estimate.

Results
-------

=====================  ==========  ============
class                  instances   area (um2)
=====================  ==========  ============
flops                       9,957       2,908.8
logic                      35,076       4,672.4
buffers, inverters         13,837         671.5
clock gates                     2           0.5
tie cells                       2           0.1
standard cells, total      58,874       8,253.3
SRAM macros                    13      12,383.5
all                        58,887      20,636.7
=====================  ==========  ============

The macro area is the Liberty figure. The LEF outlines, which the floorplan uses, cover
12,640 um2. The SLVT share is 7.8% of the standard cells (4,570), against the limit of 28%.

================  =========
unit              registers
================  =========
sequencer             3,844
interpolator          2,646
residual, cost        2,185
registers               638
crossbar                412
cache                   228
reset syncs               4
================  =========

The block has 13% more instances than the 52,000 that were planned. The 108 register bits that
synthesis dropped are outputs of the sequencer's job decoders that nothing reads.

Worst paths
-----------

With wires, port buffers and high-fanout trees estimated as placement will build them, the clock
is met with 3 ps to spare. The latest path runs in the interpolator, from
``u_interp.g_column[6].column_set[2]`` through a 44-load inverter into the carry-save sum of the
same column, ``u_interp.g_column[6].u_filter.saved_sum[11]``.

Timed as written, with wire loads by fan-out and the high-fanout nets still unbuffered, the worst
setup slack is -143.0 ps (TNS -36,334 ps) at
``u_interp.g_lane[6].u_filter.saved_sum[5]``. The path leaves ``u_interp.g_lane[6].lane_set[2]``
through a 52-load buffer (145 ps slew) and then six full-adder cells. Hold is not timed in synthesis.

Outline
-------

At 52% starting utilization, with 8,253 um2 of cells, 7,683 taps (224 um2) and 12,640 um2 of
macros, the core is 254.93 x 159.57 um (40,680 um2, 591 rows), and with the 1.08 um margin the die
is 257.09 x 161.73 um (41,580 um2). The scan swap adds 724 um2 before placement, which raises the
starting utilization to 53.7% on this outline.
