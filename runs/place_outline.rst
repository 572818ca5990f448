Placement on the 52% outline
============================

Run
---

``make detail_place NETLIST=build/ivr/synth/ivr.v`` at the outline derived from the trial synthesis
(die 257.094 x 161.730 um, core 254.934 x 159.570 um, 591 rows), on that synthesis' netlist (58,887
cells, 9,957 registers, SHA-256 efacb65879d5...). Settings as in the layer-adjustment run. This run
also repaired slew a second time after legalization: 11 nets (to 141 ps) had been lengthened by the
first legalization, and 16 buffers took them up without moving any cell.

Results
-------

===============================  ===================================================
figure                           value
===============================  ===================================================
utilization at the floorplan     51.9% (the floorplan check passes on every target)
scan flops swapped               9,951; 6 reset synchronizer flops left out
chains                           8 of 1,243 or 1,244 flops, lockup latch in chain 0
timing-driven repair in placing  +1,575 um2 (+17.6%); least feasible density 0.47
legalization                     max displacement 23.0 um, HPWL +2%
WNS / TNS                        -41.9 ps / -359 ps, 21 endpoints failing
worst hold (ideal clocks)        0.0 ps
slew, capacitance, fanout        no violation
cell area / instances            10,608 um2 / 84,527
global route                     4 edges over (M4), tightest 102% at the mouth of the
                                 channel between L2 and L3
static drop (SS, default)        VDD 1.10%, VSS 1.19%
===============================  ===================================================

Worst paths
-----------

Every failing endpoint is in the interpolator's horizontal filters. The worst runs from
``u_interp.g_lane[5].lane_set[1]`` to ``u_interp.g_lane[5].u_filter.g_no_low_bits.saved_sum[3]``
in 25 cells: the filter-select register fans out to the lane's term selects (3 buffers, 92 ps), one
AO221 and an XNOR (114 ps), then six FA levels (about 400 ps) with an inverter pair after each of the
last five (about 35 ps each). Each FAx1 output drives under 1 fF, so the pairs are the repair's way
of sharpening the next FA's input slew.

================================  ========
path group                        slack
================================  ========
interpolator lanes                -41.9 ps
sequencer                         +24.5 ps
current-view read to residual     +62.4 ps
cache write data                  +68.3 ps
xbar (rotate registers)           +81.7 ps
luma read to window               +114.3 ps
chroma read to window             +132.2 ps
handshake outputs (worst         +84.1 ps
``res_tvalid``)
================================  ========

The placed WNS is within the -44 ps expected at this stage. The lanes still need a register after
the third FA level, or fewer levels, to leave margin for the clock tree and extraction.

This is one draw of the placer. With the scan outputs also timed against ``apb_clk``, the same
seed gave -65.8 ps, and five seeds gave -11 to -66 ps ("Placement spread over seeds").
