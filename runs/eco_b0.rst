B0 ECO on the routed A0
=======================

The B0 stepping raises hold uncertainty from 5 to 10 ps and lowers the transition limits to 80 ps
on data and 50 ps on clocks. The ECO stage (``flow/eco_b0.tcl``) times the routed A0 under the B0
constraints in the functional and the shift mode at SS and FF, repairs what misses, and writes the
B0 views into ``build/ivr_b0``.

Run
---

``make eco_b0`` with four threads, on a frozen copy of the final A0 database of commit 241599b
(synthesized netlist ab33cfe19f96 from the RTL of aa6a387, final netlist 2d780dbea106), at commit
1e42f1e. The stage took 45 s. ``make eco_b0_equiv`` then proved the B0 netlist 15f0b8dc92dc
against the RTL of that A0, and ``signoff run signoff/ivr_b0.toml --only
slack,electrical,clocks,frozen`` judged the B0 layout.

Violations before and after
---------------------------

The counts are the ECO's own, on parasitics that it extracts from the database before and after
(``build/ivr_b0/violations_a0.rpt`` and ``violations_b0.rpt``). Slack is in ps.

==========  ===========  ==================  ==================  ==========  ===========
scene       stage        hold ends (worst)   setup ends (worst)  data slew   clock slew
==========  ===========  ==================  ==================  ==========  ===========
func, SS    A0           0 (+23.7)           0 (+5.5)            0           2
func, FF    A0           0 (+7.4)            0 (+173.1)          0           0
shift, SS   A0           0 (+21.8)           0 (+645.3)          0           2
shift, FF   A0           1 (-8.3)            0 (+774.0)          0           0
func, SS    B0           0 (+23.7)           0 (+5.5)            0           0
func, FF    B0           0 (+7.4)            0 (+173.7)          0           0
shift, SS   B0           0 (+23.7)           0 (+645.3)          0           0
shift, FF   B0           0 (+7.4)            0 (+774.0)          0           0
==========  ===========  ==================  ==================  ==========  ===========

No pin broke a capacitance or fanout limit before or after. On A0 the B0 limits were missed at
three points in all:

=====================================  ========  ======  ===================================
point                                  limit     A0      cause
=====================================  ========  ======  ===================================
``clkbuf_leaf_107_core_clk/A`` at SS   50 ps     50.6    its driver has eight loads
``clkbuf_leaf_108_core_clk/A`` at SS   50 ps     50.4    the same net
``scan_out[0]`` hold, shift at FF      0 ps      -8.3    see below
=====================================  ========  ======  ===================================

``scan_out[0]`` ends the chain that passes through the lockup latch into the ``apb_clk`` flops, and
the shift constraints time it against both clocks. The data leaves its flop at 62.6 ps and reaches
the port at 163.4 ps, and the ``core_clk`` reference register of the output delay is clocked at
161.7 ps, so with 10 ps of uncertainty it is 8.3 ps short. The A0 flow never saw this check,
because it times scan paths in the functional mode alone, where the crossing has no hold check. The
ECO gives the shift mode scenes of its own.

The miss is partly the layout session's own. With both corners loaded, the output delay takes a
reference register chosen once (``u_resid.u_cost.block_sad[10]``, 161.7 ps at FF). Sign-off times
one corner a session and takes a register at the FF mean (``u_interp.luma_window[0][32]``,
150.1 ps), and on A0 it measured +18.8 ps here with 5 ps of uncertainty, +13.8 ps with 10. The four
hold buffers on this path are therefore more than sign-off asks for, and setup kept its slack in
every scene.

Changes
-------

The clock drivers within 2% of the clock limit were taken one size up (``BUFx12f`` to ``BUFx16f``):
``clkbuf_5_13__f_core_clk``, which drives the two leaf buffers above, and two leaf buffers of the
interpolator's gated clock whose registers were at 49.0 to 49.3 ps. The data nets within 10% of
80 ps were repaired by ``repair_design``, and hold was repaired to 5 ps beyond the 10 ps
uncertainty, the 15 ps that A0 aimed at.

============================================  =========================  =======
figure                                        ECO                        limit
============================================  =========================  =======
clock drivers resized                         3
slew buffers added (``load_slew*``)           4
hold buffers added (``hold*``)                4
data cells resized by hold repair             3
cells moved (beside a resized clock driver)   2
cells removed                                 0
standard cells changed                        16 of 86,026 (0.02%)       4%
hold buffers                                  2,100, 178.9 of 11,093.4   10%
                                              um2 (1.61%)
routing violations after the ECO              0
============================================  =========================  =======

``make eco_b0_count`` read the same figures from the two DEFs::

    eco_count: added 8 (4 hold buffers), resized 6, moved 2, removed 0
    eco_count: PASS, changed 16 of 86026 (0.02%, limit 4%), hold buffers 1.61% of cell area (limit 10%)

Unchanged cells were locked during legalization, which found 2.67 um2 of movable cells and moved
none of them. The two moved cells were pushed aside when their clock buffers grew by 0.216 um,
before legalization. Sign-off counted the same 8 added, 6 resized and 2 moved cells, and 28 nets
routed again.

Sign-off
--------

``signoff run signoff/ivr_b0.toml --only slack,electrical,clocks,frozen --out
build/signoff/b0-partial`` (13 minutes), run again with ``goals`` added once the ``except`` list
and the change goal were in the configuration (commit 6f23181):

==================================  ==========
figure                              B0
==================================  ==========
setup slack, func at SS             +7.8 ps
setup slack, func at FF             +176.2 ps
hold slack, func and shift at SS    +23.3 ps
hold slack, func and shift at FF    +7.1 ps
hold slack at TT                    +14.4 ps
core_clk insertion at SS            223.2 ps
clock skew                          13.9 ps
clock-pin slew at TT                36.8 ps
==================================  ==========

Slack (39 items), electrical (13), clocks (16) and frozen (7) passed. The clock-tree item of
frozen failed at first on the three resized drivers alone, each on the same parent and at the same
place (``clkbuf_5_13__f_core_clk (was BUFx12f_ASAP7_75t_SL on clkbuf_4_5_0_core_clk.Y at 144.774
98.55 MX, is BUFx16f_ASAP7_75t_SL ...)``), and passed once they were listed under ``except``. The
goal ``cells_changed_pct`` measured 0.0186 against 4. The goals check as a whole reported an error,
because the bench's ``bench_tile_cycles`` goal of the limits has no figure in a run without the
bench.

The same ``slack`` and ``electrical`` checks on the A0 layout under the B0 configuration
(``-D layout=`` the A0 DEF, ``--out build/signoff/b0-on-a0``) passed too, with the same hold
slack of +7.1 ps at FF and the worst slew 77.7 ps at ``m_axi_arsize[0]``. By sign-off's measure A0
already met B0, and the ECO's changes answer the layout session's stricter view: its output hold
reference (above), and the 50 ps clock limit, which the layout applies to every clock pin at SS
while sign-off's electrical check judged clock pins against 80 ps and its clocks check judges
register clock pins at TT.

Equivalence
-----------

``make eco_b0_equiv`` with ``EQUIV_RTL`` set to the file list of commit aa6a387 and
``EQUIV_HINTS`` to that synthesis run's stages::

    equiv ivr_b0: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other), registers 11286 in the RTL and 11268 in the netlist, 13.6 s with 4 threads

The same target against the RTL of becbad0, which dropped 19 sequencer registers after this A0 was
built, ended with no answer (199 registers without a partner), as a netlist of older RTL must.

Not checked
-----------

The GDS was written (``build/ivr_b0/ivr.gds``) but DRC, LVS, antennas, IR drop and the other
layout checks of the B0 configuration were not run. The A0 will be built again from newer RTL,
and the ECO must then be run again, with the ``except`` list and the cell count of the change goal
in ``signoff/ivr_b0.toml`` taken from that run.
