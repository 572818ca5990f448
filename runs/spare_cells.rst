Spare cells in the A0 base layers
=================================

Release 1.2 places spare cells in A0 so that a later stepping can change function in metal alone.
The flow stage ``spares`` (flow/spares.tcl, settings in flow/settings/spares.tcl) runs between the
scan stitch and detailed placement, because the stitch stops on a scan flop whose clock is tied.
Everything below is from ``make final`` and ``make eco_b0`` on commit 2f09c1f, with the synthesized
netlist, floorplan and stitched placement of release 1.1 unchanged.

Plan
----

Clusters stand on a grid over the core. A point at the centre of a grid cell reaches the cell's
corners over half a pitch in x and half in y, so the two half pitches add up to the planned reach,
20 um less a margin of 0.5 um. Of the pitches that meet it, the stage takes the one with the fewest
points: 12 by 9, 21.244 by 17.700 um. The spares are placed as firm cells at the cluster's point
and step past taps, so no later legalization moves them and the margin only has to cover the
snapping to sites and rows. The stage finds the legal area by query (the rows, which stop at each
macro's halo, less any hard blockage) and the taps and end caps in it.

=====================================================  =====
grid points                                            108
kept where they fall                                   59
moved off a macro or halo to the nearest legal point   30
left out, their cell's sites reached by other points   6
left out, their cell wholly macro or halo              13
gap clusters                                           2
extra clusters                                         4
clusters                                               95
=====================================================  =====

The two gap clusters stand in the 2 um strip between luma bank 3 and chroma bank 0, which runs
45 um north from the rotate band and which no grid point reached. The upper one holds its cells in
four rows to fit the strip.

The extra clusters hold the combinational mix twice. Each stands at the centre of a group of cells
that a control fix is likely to touch: the cells on the ``cmd_*`` nets (457 cells, at 83.8,
12.6 um, beside the command pins), the drivers of ``apb_prdata`` (32 cells, at 2.7, 72.2 um), the
core side of the register unit ``u_regs.u_core.*`` (155 cells, at 14.4, 77.4 um) and its APB side
``u_regs.u_apb.*`` (483 cells, at 8.9, 73.6 um). The C0 sticky flop and its comparisons sit between
the command pins and the core registers, and its synchronizer and the read multiplexer in the APB
registers.

Each cluster holds, at LVT:

==============================  =======================  ===============
cell                            in a cluster (extra)     in the layout
==============================  =======================  ===============
``NAND2xp5``                    2 (4)                    198
``NOR2xp33``                    2 (4)                    198
``AOI22xp5``                    1 (2)                    99
``OAI22xp5``                    1 (2)                    99
``XNOR2xp5``                    1 (2)                    99
``INVx1``                       2 (4)                    198
``INVx2``                       1 (2)                    99
``BUFx2``                       1 (2)                    99
``BUFx4f``                      1 (2)                    99
``DFFHQNx1`` (even clusters)    1                        48
``SDFHx1`` (odd clusters)       1                        47
``TIELOx1``                     1                        95
``TIEHIx1``                     1                        95
==============================  =======================  ===============

That is 1,473 cells and 126.0 um2, 1.26% of the routed A0's standard-cell area (1.47% at the
spares stage, before the repair buffers). Every input of a cluster, the flop's clock included, is
on ``spare_<k>_lo``, the tie-high output on ``spare_<k>_hi``, and outputs are open. Logic, tie
cells and both tie nets are dont_touch. Placement repair reports the 95 tie-low cells and leaves
them (RSZ-9918). build/ivr/spares/spares.txt lists each cluster's centre and instances.

Checks
------

``make floorplan_check`` on the detail_place DEF::

   spare kinds: NAND2xp5 198, NOR2xp33 198, AOI22xp5 99, OAI22xp5 99, XNOR2xp5 99, INVx1 198, INVx2 99, BUFx2 99, BUFx4f 99, DFFHQNx1 48, SDFHx1 47, TIELOx1 95, TIEHIx1 95
   spare clusters: 95, 4 with the extra mix, 1473 cells, 126.0 um2 (1.36% of 9262.3 um2 of standard cells)
   spare coverage: 1647392 sites, the farthest 19.55 um from a cluster centre, 0 beyond 20 um
   floorplan_check: PASS, 7187 passed, 0 failed (utilization, keepouts, pins, macros, chains, layers, spares)

The same check passes on the routed A0 DEF with the same figures. ``make floorplan_check_fails``
and ``make checks-selftest`` run it on tests/cases/spare_cluster_removed.def, a small layout
without cluster 004, which it rejects::

   FAIL spares: clusters 004 of 000 to 013 are missing
   FAIL spares: 2020 of 142560 sites lie beyond 20 um of every spare cluster

``make scan_check`` shifts the eight chains (11,245 flops, 2,051 bits, no mismatch) and names the
115 flops outside them: the 95 spare flops (clock tied low) and the 20 synchronizer stages. A flop
outside the chains with neither reason fails it (tests/cases/scan_flop_outside.v). ``make
clock_check`` passes (313.1 ps at SS, skew 38.8 ps), with the same 10,781 registers as before, so
no spare flop joined the tree. ``make equiv STAGE=final`` and ``make eco_b0_equiv`` pass with
1,545 points. The checker counts 11,896 registers in each netlist, the spare flops among them, and
drops them as unread, so the equivalence settings needed no change. ``make cell_check`` fails on
the floorplan utilization (50.2%) as in 1.1, since the spares are not sized into it.

The B0 ECO changed 560 cells (0.87%), none of them a spare (build/ivr_b0/changed_cells.txt), and
flow/eco_b0.tcl is unchanged.

Result
------

Partial sign-off (``--only slack,electrical``). The 1.1 figures are from its release run
(Release 1.1: clean make signoff and release runs).

=======================  ==============  ===========  ===========  ===========  ===========
figure                   limit           A0 1.1       A0 spares    B0 1.1       B0 spares
=======================  ==============  ===========  ===========  ===========  ===========
setup slack, SS          >= 0            +23.2 ps     -10.6 ps     +21.2 ps     -10.9 ps
hold slack, worst        >= 0            +13.7 ps     +11.9 ps     +8.6 ps      +6.9 ps
electrical               pass            pass         pass         pass         pass
standard cells           <= 75,000       62,452       64,369       62,910       64,836
standard-cell area       <= 10,600 um2   9,877.4      10,032.7     9,911.1      10,067.3
spare cells                                           1,473                     1,473
cells changed by ECO     <= 4%                                     536          560 (0.87%)
=======================  ==============  ===========  ===========  ===========  ===========

Setup misses at both levels, on the path that 1.0 missed on::

   fail setup/func/SS: -0.010609 ns (at least 0), cur_tvalid to u_resid.u_store.entry_data[0][121]$_DFFE_PP_/D; 5 of 24300 endpoints miss, by 0.01881 ns in all
   fail setup/func/SS: -0.010883 ns (at least 0), cur_tvalid to u_resid.u_store.entry_data[0][121]$_DFFE_PP_/D; 6 of 24300 endpoints miss, by 0.02044 ns in all

The endpoint has four hold buffers at its D pin (hold87893 to hold87895, hold90731), which delay
the enable from ``cur_tvalid`` as well as the ``cur_tdata`` bit that needed them. The spares moved
the placement enough that hold repair chose this endpoint again, where 1.1 had no buffer on it.
The flow's own timing after the routed repair reads the path at +0.86 ps. Its repairs stop at zero
setup slack, and sign-off's extraction puts this path 11.5 ps lower.

In a scratch copy of the routed stages (route, route_eco, final and the B0 ECO) with a setup margin
of 15 ps in flow/settings/route.tcl, the flow read +15.4 ps at SS, and sign-off passed both levels:

=======================  ===========  ===========
figure                   A0           B0
=======================  ===========  ===========
setup slack, SS          +8.6 ps      +8.6 ps
hold slack, worst        +11.9 ps     +6.9 ps
electrical               pass         pass
standard cells           64,402       64,886
standard-cell area       10,025.0     10,060.9
cells changed by ECO                  576 (0.89%), no spare
=======================  ===========  ===========

That margin is not part of this change.

Whole drives and the setup margin
---------------------------------

The routed repairs now aim 15 ps early (``setup_margin`` in flow/settings/route.tcl), as the scratch
copy above did. The fractional drives of the first mix are barred everywhere else in the flow for
their pin access, so the spares moved to whole drives (NAND2x1, NOR2x1, AOI22x1, OAI22x1, XNOR2x1).
With the XNOR2x1 and the BUFx4f in every cluster, the spares took 153.5 um2, 1.65% of the placed
cell area, and ``make floorplan_check`` failed its 1.5% limit. The XNOR2x1 and a BUFx3, the
second buffer strength, now stand in alternate clusters (``spare_alternate``)::

   spare kinds: NAND2x1 198, NOR2x1 198, AOI22x1 99, OAI22x1 99, INVx1 198, INVx2 99, BUFx2 99, DFFHQNx1 48, SDFHx1 47, XNOR2x1 50, BUFx3 49, TIELOx1 95, TIEHIx1 95
   spare clusters: 95, 4 with the extra mix, 1374 cells, 137.6 um2 (1.48% of 9273.9 um2 of standard cells)
   spare coverage: 1647392 sites, the farthest 19.55 um from a cluster centre, 0 beyond 20 um
   floorplan_check: PASS, 6841 passed, 0 failed (utilization, keepouts, pins, macros, chains, layers, spares)

On that build a partial sign-off of A0 (``--only slack,electrical``) passed with +18.4 ps of setup
and +12.6 ps of hold. The case tests/cases/spare_cluster_removed.def still holds the fractional mix,
so the check rejects it for the mix of every cluster as well as for the missing cluster; it is
still rejected for coverage, the fault that it was made for. The figures of release 1.2 are in its
release record.

Open
----

- The failing case of the spare check was made with the fractional mix (above).
