First routed runs and the port buffers
======================================

Runs
----

``make route`` and ``make handoff`` at commit e244c14 on netlist 08c0be7a32d2 (RTL e66de2a), then
``signoff run signoff/ivr.toml --only slack,electrical,clocks --out build/signoff/route-timing`` on
the routed, filled DEF. After the ECO stage that the result asked for (commit 241599b), the flow
ran again from the floorplan on netlist ab33cfe19f96, the synthesis of commit b9ee87c on the same
RTL, and sign-off was run again.

Sign-off
--------

The first run passed slack and clocks and failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 302 s
            fail port_buffers: 59 ports meet logic with no buffer or pad between: apb_paddr[0],
            apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 54 more
    PASS  slack        39 of 39 items passed, 303 s
    PASS  clocks       16 of 16 items passed, 904 s
    figures: period_ns=0.88889 setup_slack_ns=0.011512 hold_slack_ns=0.012128

Diagnosis
---------

The synthesized netlist puts no cell of its own at the ports, and the timing repairs of placement
and the later stages buffer a port only where slew or timing asks for it. The APB inputs, part of
``m_axi_rdata``, ``cmd_data`` and ``cur_tdata``, the valid inputs and a few ``res_tdata`` outputs were
left meeting gates (``NOR2``, ``AO32``, ``AND2``) directly.

Fix
---

The ``route_eco`` stage (``flow/route_eco.tcl``) works on the routed database: it removes the
fillers, puts a ``BUFx4f`` between every port and its logic (behind the driver for an output, whose
other loads stay on the driver), repairs slew, setup and hold incrementally, legalizes, routes the
touched nets again, fills and extracts. On the second netlist it buffered 163 ports. The worst setup
path is now ``cur_tvalid`` into ``u_resid.u_store.entry_data``, whose input buffer costs about 10 ps.

Results
-------

=============================  ======================  ======================
figure                         08c0be7a32d2, route     ab33cfe19f96, route_eco
=============================  ======================  ======================
setup slack, SS (sign-off)     +11.5 ps                +7.7 ps
hold slack, FF (sign-off)      +12.1 ps                +12.1 ps
setup slack, SS (flow)         +7.7 ps                 +5.5 ps
hold slack, FF (flow)          +12.2 ps                +12.4 ps
global route overflow          0                       0
router violations              0                       0
port buffers check             59 ports fail           passes
mean clock arrival, SS         222 ps                  223 ps
clock skew (sign-off)          15.0 ps                 13.8 ps
port registers from the mean   8.8 ps                  8.0 ps
largest clock slew             35.9 ps                 38.0 ps
SLVT share                     7.1%                    3.8%
hold buffers, share of area    1.83%                   1.61%
standard-cell area             11,087 um2              11,092 um2
instances (no fill)            86,847                  86,008
=============================  ======================  ======================

Insertion delay and skew of ``core_clk`` in ps (``make clock_check``, on the final DEF of the second
netlist; ``CLOCK_SPEF_DIR`` named the extracted SPEF for the first row):

==========================  ==============  ==============  ==============
parasitics                  SS              TT              FF
==========================  ==============  ==============  ==============
extracted                   234.6 / 24.9    183.8 / 20.2    157.6 / 18.0
estimated, clock on M5      275.5 / 26.8    223.3 / 26.2    196.6 / 26.3
==========================  ==============  ==============  ==============

The trunk ends at ``clkbuf_leaf_0_core_clk`` (122.0, 68.3 um), 61 ps after the port at SS with
extracted parasitics, against 90 ps in the budget. The tree below it takes 148 to 173 ps against
220 ps. The largest data slew at SS is 77.7 ps, at ``m_axi_arsize[0]``, within the 90 ps that the
slew margin leaves.

The second sign-off run::

    PASS  electrical   13 of 13 items passed, 323 s
    PASS  slack        39 of 39 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 843 s
    figures: period_ns=0.88889 setup_slack_ns=0.007719 hold_slack_ns=0.012098

``signoff run signoff/ivr.toml --only placement,macros,grid,routing,antenna`` on the same layout
passed placement, grid, macros and routing (no router marker, 471,450 um of signal wire), with
antenna not applicable, since the kit has no antenna rules. The routing check held the trunk to the
LEF's spacing, not to its rule's.

``signoff run signoff/ivr.toml --only drc,lvs`` on its GDS passed both. The deck ran on 89 of the
die's 442 windows, and 74,347 markers lay in the 14 rules that stock blocks break too. The macros
were black boxes, taken as their LEF pins, since the kit has no layout for them.

Not run on this layout: power, ir and the groups of the logic and the bench.
