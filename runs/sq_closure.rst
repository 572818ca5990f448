Closure of the square derivative
================================

The derivative (``ivr_sq``) is the C0 RTL with ``rtl_sq/ivr_resid_banks.sv``, synthesized at
888.9 ps under ``constraints/ivr_sq_func.sdc`` with the flops at x2 and up, and laid out by the
released flow with the grade's repair settings and ``flow/settings_sq/`` in the 189.0 x 189.0 um
slot, on the floorplan of trial 4 (runs/sq_floorplan_trials.rst). The figures below come from the
working build of d435f6e (``make handoff_sq``, 2 minutes for every stage from the floorplan on) and
from ``signoff run signoff/ivr_sq.toml -j 8`` on it, which passed every check but ``record``, since
the level had no row in runs/signoff.csv yet. The clean run of the release repeats them
(runs/signoff_release_1_4.rst).

Synthesis and slew buffers
--------------------------

Synthesis gave 49,691 cells and 7,683.1 um2 of standard cells. The slew repair after legalization
then inserted 11,379 buffers (967.7 um2), against the grade's 13,974 (1,167.7 um2) at the same stage
of its clean 1.3 build, the 14,112 of its closure record counting those of later stages too. By the
cell at the root of each buffer tree (``scripts/slew_roots.py`` on the placed DEFs):

================  ================  ================
driver            grade             derivative
================  ================  ================
full adder        4,411, 321.6 um2  3,714, 270.8 um2
inverter          3,563, 334.8 um2  3,323, 321.2 um2
flop              4,727, 389.6 um2  2,773, 233.7 um2
other logic         819, 73.5 um2   1,030, 86.3 um2
buffer              437, 46.6 um2     531, 54.5 um2
input port           17, 1.6 um2        8, 1.3 um2
total             13,974, 1,167.7   11,379, 967.7
================  ================  ================

The flops at x2 took 1,954 buffers off the flop outputs, where the scan input of the next flop in
the chain adds a load that synthesis never sees. What remains has three causes (runs/grade_closure.rst,
section Slew buffers at placement). Synthesis raises any transition limit under about 102 ps to
that figure, so no net is mapped for the 80 ps limit or the repairs' 72 ps. ``FAx1`` is the kit's
only full adder, and one driving the input of another already reaches 84 to 88 ps, so every such
carry gets a buffer; barring the cell cost more area than its buffers. The inverters behind the
flops' QN are mapped at x1 for loads that grow with the wires. The buffers are 9.5% of the final
cell area.

Floorplan and stages
--------------------

=====================  =========  =========  ==========  ===========  ========
stage                  WNS, SS    hold, SS   hold, FF    cell area    cells
=====================  =========  =========  ==========  ===========  ========
placed (ideal clock)   -132.7     -11.3                  9,693.3      62,954
after the tree         -122.6     +22.5      +5.2        10,010.1     65,543
global route           -115.5     +24.0      +1.5        10,010.1     65,543
repair on the routes   +10.8      +22.0      +5.9        10,051.1     66,040
detailed route         +15.1      +19.3      +3.1        10,051.1     66,040
routed repair          +15.9      +21.7      +10.0       10,136.3     66,787
=====================  =========  =========  ==========  ===========  ========

Slack is in ps at 27 ps of setup uncertainty and 10 ps of hold uncertainty, from the flow's own
reports. The setup repair after the tree changes the cells of failing paths alone, and left the
sequencer's paths about 120 ps short; the repair on the global routes, with the wires known, closed
them for 41 um2. The router finished with no violation.

Sign-off
--------

==========================================  ===================  =============================
figure                                      derivative           limit or goal
==========================================  ===================  =============================
setup, SS                                   +21.5 ps             >= 0 at 27 ps, 5% OCV
hold, worst corner (FF)                     +8.2 ps              >= 0 at 10 ps
data transition, worst (SS)                 72.8 ps              80 ps
clock transition, worst                     28.5 ps              50 ps
``core_clk`` insertion delay, SS            240.2 ps; 296.4 ps   350 ps
                                            by ``make clock_check_sq``
skew                                        21.4 ps; 48.3 ps     80 ps
                                            by ``make clock_check_sq``
port registers against the mean             10.0 ps              44.4 ps
static IR drop per rail                     0.336%, estimate     2%
power, workload, TT                         68.58 mW, estimate   70.0 mW
standard cells                              66,988               70,000
standard-cell area                          10,145.1 um2         10,600 um2
cycles a tile-candidate                     768                  768
router violations, DRC                      0                    none
mutants, all and control                    100%, 95%            85%, 70%
==========================================  ===================  =============================

The power and IR figures are estimates, since the SRAM views are typical only and their power is
what the kit's Liberty states. Control mutant 93 survives as it does in A0 and the grade
(signoff/pending).

Own checks, on the same build: ``make floorplan_check_sq`` (outline 189.0 x 189.0 um, aspect
1.000, utilization 58.7% at the floorplan before the scan swap, pins within the plan's spans,
chain ends within 2.1 um of their pins, 84 spare clusters with no site beyond 19.57 um),
``make cell_check_sq`` (SLVT 6.4%, hold buffers 1.65% of cell area), ``make scan_check_sq`` (8
chains, 11,267 flops, 2,053 bits, 0 mismatches), ``make reset_check_sq``, ``make clock_check_sq``,
``make reset_paths_sq`` (6 paths, the worst 866.1 ps from ``core_rst_n`` to ``res_tvalid`` against
888 ps), ``make equiv_final_sq`` (final netlist against the derivative's RTL, 1,545 points),
``make bench_sq`` and ``make handoff_check_sq`` all pass. The equivalence checker found no relation between the registers
when the final netlist was compared with the C0 RTL itself (no answer after 216.6 s), because the
derivative keeps eight copies of the bank select where C0 keeps one. ``make formal_resid_banks``
proves instead that ``rtl_sq/ivr_resid_banks.sv`` equals the released module: from corresponding
states, with the SRAMs' read data as a shared input, every register, the macros' inputs and
``read_data`` stay equal (k-induction, 1 s). It rejects a copy that takes one byte from the wrong
bank (``make formal_resid_banks_selftest``). With ``make equiv_final_sq`` that ties the final
netlist to the C0 RTL. ``make floorplan_check_sq_fails`` lays
the derivative out with A0's pin sides and sees the check fail on 1,369 items, the first
``cmd_data[0] lies on the south edge, expected east``.

The reset-path margin of 22 ps is the smallest of the derivative's. The core reset synchronizer
stands where placement puts it among its loads, at about (142, 94) um, so its tree reaches the
handshake outputs on the east and south edges within the bound (E7).

Worst paths at sign-off
-----------------------

Setup, ``func``, SS, +21.5 ps: ``u_resid.u_cost.residual[2][8]`` to
``u_resid.u_cost.quad_sum_q[0][8]``, the absolute values summed four at a time.

.. code-block:: text

   clock core_clk, through u_resid.u_clock_gate to clkbuf_leaf_20__012442_  0.2611
   u_resid.u_cost.residual[2][8]/QN (SDFHx2_ASAP7_75t_R)                    0.3801
   load_slew102878/Y (BUFx3), INVx1, AND4x1, AO21x1, INVx1, OA33x2           0.6302
   six FAx1 carries, two slew buffers, INVx1                                 0.9724
   MAJx2, FAx1 sum                                                           1.0500 arrival
   capture 1.1079, uncertainty -0.0270, CRPR +0.0323, setup -0.0417          1.0715 required

Hold, ``func`` and ``shift``, FF, +8.2 ps: ``u_resid.u_fifo.stored_user[0][18]`` to the scan input
of ``u_resid.u_fifo.res_tuser[2]``, a chain step with no cell between the flops.

.. code-block:: text

   launch clock through the gated FIFO branch                                0.1491
   stored_user[0][18]/QN (SDFHx2) to res_tuser[2]/SI                          0.1899 arrival
   capture clock through clkbuf_leaf_97_core_clk 0.1753, uncertainty +0.0100,
   CRPR -0.0073, hold +0.0038                                                0.1818 required

Setup in ``shift``, SS, +603.0 ps: ``u_regs.u_apb.transfer[23]`` to ``u_regs.u_core.active[23]``,
a crossing under the 888 ps bound. The worst hold path of ``shift`` is that of ``func``, at every
corner.

The current-view input paths (E10) meet, with the store's port registers beside their pins and its
logic between them and the banks: the worst at SS, ``cur_tvalid`` to
``u_resid.u_store.entry_data[0][33]``, has 24.0 ps, 2.5 ps above the worst path of the sign-off
setup report.
