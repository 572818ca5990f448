Clock gating inferred in synthesis
==================================

Cause
-----

The power split of release 1.0 (Standard cells and power of release 1.0) gave the clock 21.64 of
the 34.32 mW outside the macros: 7.14 mW in the tree and 14.50 mW in the flops' clock pins. The
two instantiated gates are open 98.5% of the workload. Most other registers are loaded under an
enable through a feedback multiplexer (9,884 ``AO32`` cells, 1,153 um2), and their clock pins
toggle every cycle.

Change
------

Synthesis infers a clock gate (``ICGx*_ASAP7_75t_R``) for each group of 8 or more register bits
under one enable. It ties the gate's test enable low, and the scan swap moves it onto ``scan_en``,
so every gate is open while the chains shift. The 15 ps register margin of synthesis became setup
uncertainty (42 ps in place of 27), because an enable on a path under any exception keeps its
multiplexer: with the margin as a path exception no gate was inferred. The equivalence job takes
the hints that synthesis writes, and with them the reading of a library clock gate as the enable of
its flops, which the checker lists among its assumptions.

Two follow-ups were needed. A partial sign-off run (slack, electrical) failed one item::

    fail output_hold/shift/FF: -0.007369 ns (at least 0), u_regs.u_apb.committed[42]$_SDFFE_PP0P_/QN
         to scan_out[0]; 1 of 247 endpoints miss, by 0.007369 ns in all

The path runs from an apb_clk flop to a scan output timed against core_clk, which the functional
mode takes as asynchronous, so no stage had timed it. The routed repair stage now times the shift
constraints in scenes of its own at both corners, and its hold repair met the path. Then the
floorplan check found the channel between the first two luma banks 26% full against 25%: the slew
repair after legalization puts its buffers at the macro pins. Global placement now fills the
channels to 20%, and the check passes (1567 items).

Result
------

Synthesis, then the routed A0 before and after the change, both with placement left alone and
pairs merged. The layout figures of the right column are from the partial sign-off run on commit
1ce24cb (slack, electrical, clocks, power and placement, all passing); those of the left from the
flow's extraction and the power check.

==============================  ====================  ====================
figure                          no inferred gates     inferred gates
==============================  ====================  ====================
synthesis cells                 59,095                50,419
synthesis standard-cell area    8,356.3 um2           7,549.3 um2
clock gates / gated flops       2 / 5,527             535 / 10,050
``AO32`` cells                  9,884                 5,529
setup WNS, SS                   +18.0 ps (flow)       +23.2 ps (sign-off)
hold, worst corner              +14.8 ps (flow)       +13.7 ps (sign-off)
standard cells                  75,279 (metric)       62,452 (placed)
cell area                       10,817.1 um2          9,877.4 um2
power at the workload, TT       75.60 mW              67.42 mW
sequential / clock power        17.4 / 7.0 mW         10.7 / 6.1 mW
macro power                     41.32 mW              41.32 mW
hold buffers, share of area     1.4%                  2.8%
SLVT share                      4.6%                  6.6%
==============================  ====================  ====================

The gates are 533 ``ICGx5`` of 8 to 16 bits (median 15); 253 bits in smaller groups keep their
multiplexer, and 173 gates sit behind the two instantiated ones. ``make equiv_synth`` and
``make equiv STAGE=final`` passed (1,553 and 1,545 points), and ``make scan_check`` shifted all
8 chains (2,051 bits compared, 0 mismatches). The check rejected a copy with the test enable of
most inferred gates left low (every chain with unknown bits), and the equivalence check a copy with
one gate's enable tied high (not equivalent). ``make clock_check`` gave 302.2 ps of insertion and
44.0 ps of skew at SS (limits 350 and 80 ps); the clocks check of sign-off passed all 16 items.

Unmet: ``make cell_check`` gives 50.2% utilization at the floorplan against its 52 +- 1% target.
The outline is locked from the netlist at RTL freeze, and the gates took 807 um2 of multiplexers
out of the netlist; this is listed in signoff/pending.
