Placement of the synthesized netlist
====================================

Run
---

``make detail_place NETLIST=build/ivr/synth/ivr.v`` at commit 81c8b27, on the trial netlist
(59,444 cells, 9,957 registers, SHA-256 727a238eeca2...), with the first outline estimate of
241 x 151 um and a placement density of 0.60. Timing is at SS with ideal clocks, 5% OCV, 27 ps
setup uncertainty and the macros' 10% derate, all from ``constraints/ivr_func.sdc`` with
``scan_en`` held low.

Results
-------

===============================  ===================================================
figure                           value
===============================  ===================================================
utilization at the floorplan     59.4% (taps, cells and macros over the core)
scan flops swapped               9,949; 6 reset synchronizer flops left out
chains                           8 of 1,243 or 1,244 flops, lockup latch in chain 0
timing-driven repair in placing  +1,571 um2 (+17.6%)
legalization                     max displacement 22.9 um, HPWL +2%
WNS / TNS                        -55.4 ps / -1,232 ps, 75 endpoints failing
worst hold (ideal clocks)        +1.2 ps
cell area / instances            10,658 um2 / 84,810
global route                     no overflow; tightest 2.3 um area over L3 at 113%
static drop (98 mW at SS)        VDD 1.04%, VSS 1.29%
===============================  ===================================================

The floorplan check passes on keep-outs, pins, macros, chains and layers, and fails on utilization
(59.4% against 52%): the netlist is 2,000 um2 larger than the plan's estimate, and the outline is
still the first estimate.

Worst paths
-----------

==========================================================  ==========  =========  ================================
path (start, end)                                           slack       cells      cause
==========================================================  ==========  =========  ================================
``u_interp.vertical[7][5]`` to                              -55.4 ps    25         fan-out of the vertical register
``u_interp.g_lane[3].u_filter...saved_sum[6]``                                     to eight lanes (180 ps), term
                                                                                   select (150 ps), six FA levels
``core_rst`` synchronizer ``stage2`` to ``res_tvalid``      -31.3 ps    21         reset tree of 17 buffers
                                                                                   (446 ps) before the output gate
``u_seq.u_read.u_luma.row_count[5]`` to                     -21.7 ps    27         22 levels of bank-conflict and
``u_seq.u_fetch.entry_busy[0]``                                                    tracker logic
``u_seq.u_read.u_luma.row_count[5]`` to                     -0.8 ps     24         same cone, fill data select
``u_cache.write_data[126]``
==========================================================  ==========  =========  ================================

Of the 75 failing endpoints, 54 are interpolator lanes, 19 the sequencer's fetch tracker, one
``res_tvalid`` and one the cache write data. The luma read path (SRAM, bank wire, rotate and edge
select into ``u_xbar.lwin_data``) has +69 ps, and the chroma read path +148 ps, before the clock
tree. In the interpolator the lanes spread over about 90 x 100 um around the vertical row
registers, so the fan-out cannot be made short by placement. These paths go back to the RTL.
