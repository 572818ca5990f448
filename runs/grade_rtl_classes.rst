The grade's RTL, class by class, at placement
=============================================

Each change of the grade's RTL was judged at placement as the trial was (runs/trial_1g25.rst):
``make detail_place_1g25`` with the released layout settings, timing at SS with estimated wires and
an ideal clock, the endpoints under 40 ps sorted by ``scripts/path_classes.py``. Each run stood in a
worktree of its own with the modules of that step in ``rtl_1g25/``.

=========================================  =========  ==========  =======  =========  ===========
RTL                                        WNS        TNS         failing  instances  cell area
=========================================  =========  ==========  =======  =========  ===========
C0 (trial)                                 -110.1 ps  -15,458 ps  540      64,127     9,641.9 um2
read cycle and interpolator alone          -336.1 ps  -23,996 ps  606      67,015     10,247.2 um2
port paths and command alone               -172.4 ps  -21,696 ps  640      64,976     9,823.6 um2
both (a9d52cc and 905d099)                 -116.5 ps  -10,745 ps  297      68,323     10,456.8 um2
=========================================  =========  ==========  =======  =========  ===========

Each set of changes alone fixed its own classes and moved the placement of the rest. With the read
cycle and the interpolator alone, the read cycle had no failing endpoint and the interpolator 11
(worst -27.9 ps), but the C0 store's ``cur_tready`` register landed far from its pin (-336.1 ps to
the port) and the fill path into the cache address rose to -181.4 ps. With the port paths alone,
the interpolator and the read cycle stayed as in the trial, and the core reset synchronizer reached
the ``res_tvalid`` gate at -172.4 ps. The placer puts a register that drives a pin wherever its
other loads pull it, so these figures move by tens of picoseconds from one netlist to the next; the
grade's floorplan places the port registers beside their pins for that reason.

With both, by class:

.. code-block:: text

   class                  below +40  failing  below -40  TNS ps   worst ps  worst path
   progress compare/grant       151      145         98  -7259.2  -116.5  u_seq.u_lines.pin_row[1] -> u_seq.u_lines.state[21][0]
   other (residual FIFO)         50       17         10   -764.9   -93.6  u_resid.u_fifo.read_pointer[4] -> u_resid.u_fifo.res_tuser[12]
   command and handshake         88       48         17  -1494.1   -72.0  u_seq.u_lines.walk_picture[0] -> u_seq.u_cmd.alloc_tile[3]
   port paths                    16        2          2   -118.7   -59.8  res_tready -> u_resid.u_store.cur_tready
   SAD and cost                  25       12          3   -328.2   -52.8  u_resid.u_banks.select_2[1] -> u_resid.u_cost.residual[1][7]
   clock-gate enables           106       48          0   -523.9   -36.0  u_seq.u_lines.walk_picture[0] -> clockgate
   interpolator                 122        6          0    -33.4   -17.6  enable copy -> g_cut_5 vector
   fetch and cache write        213       19          0   -223.1   -16.0  u_seq.u_fetch.line_step[1] -> chroma_product[24]
   read cycle                    20        0          0      0.0     9.6  u_xbar.luma_select_5[5] -> u_xbar.lwin_data[72]

Further classes
---------------

The classes that the plan did not foresee were taken next, worst first, each judged by a placement
of its own:

=============================================  =========  ==========  =======  =========  ===========
RTL                                            WNS        TNS         failing  instances  cell area
=============================================  =========  ==========  =======  =========  ===========
both sets of the plan's changes                -116.5 ps  -10,745 ps  297      68,323     10,456.8 um2
progress and walk copies per slot group        -194.0 ps  -10,134 ps  381      68,570     10,536.2 um2
gate registers at the outputs, FIFO pointers   -95.8 ps   -10,646 ps  410      68,853     10,541.2 um2
one-hot job selects                            -155.7 ps  -5,817 ps   181      69,131     10,562.2 um2
``res_tuser`` without reset (851739b)          -87.9 ps   -2,939 ps   172      69,253     10,573.0 um2
=============================================  =========  ==========  =======  =========  ===========

- Progress compare and grant: of the -116.5 ps from ``pin_row[1]`` to ``state[21][0]``, 330 ps
  lay in five buffers taking the report to the 32 slots. The progress pin registers are now kept
  once for each group of eight slots, and so is the allocator's walk line, whose path
  ``walk_picture[0]`` to ``state[14][0]`` (-99.4 ps, 63 endpoints) also decoded the hit slot from a
  number. Hit and victim are one-hot. No path from a progress pin register remained under 40 ps.
- Output reset gates: with the placement moved, ``u_core_reset_sync.stage2`` reached
  ``cmd_ready`` at -194 ps and ``res_tvalid`` at -174 ps, at the end of an eight-buffer reset
  tree. Each core handshake output now has a gate register of its own, and no reset-to-output
  path remained under 40 ps.
- Residual FIFO: ``read_pointer[4]`` to ``res_tuser[12]`` (-93.6 ps) ran through nine buffers into
  the 92-bit output select. The read pointer is kept three times (30 flops), which does not delay
  it. The synchronous reset then reached ``res_tuser`` at -42 to -156 ps, and ``res_tuser``, data
  only while ``res_tvalid`` is 1, lost its reset.
- Command and handshake: ``luma_tile[1]`` to ``u_luma_job.g_window.x_room_a[13]`` (-95.8 ps)
  decoded the queue pointer before the address arithmetic. The queue and vector selects are now
  one-hot (20 flops a job), and that path class rose to +3.5 ps.

With every change the worst class is the allocator's any-hit, ``group_layer`` to ``state[10][2]``
at -87.9 ps, ahead of the SAD and cost (``select_2`` to ``u_cost.residual``, -70 to -115 ps from run
to run), ``alloc_tile`` to ``u_alloc_job.y_a`` (-69.6 ps) and the credit check (``margin_row`` or
``chroma_turn`` to ``credit_available``, -34 to -150 ps). The placed WNS was not brought within the
40 ps aimed at; the figures of one netlist move by 50 to 100 ps between placements that differ
only in the netlist, and the repair after the tree closes the rest (next section).

Every step kept the testbench passing (12 runs at 0.8 ns, 768 cycles a tile-candidate) and no
cycle figure at the ports changed; ``make commit_window`` passed after the first two steps and on
the last.
