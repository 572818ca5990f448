Equivalence with the RTL
========================

The synthesized netlist of ``ivr`` and each netlist of the layout flow are proved equal to the RTL
of the design's file list, with the thirteen SRAM macros compared at their pins. The commands, the
job settings and the reference are described in the Tools manual, section Equivalence.

Run
---

``make equiv_synth``, ``make equiv_place``, ``make equiv_route`` and ``make equiv STAGE=cts`` with
eight threads and a wall budget of 240 s, on frozen copies of the synthesized netlist 08c0be7a32d2
(RTL of commit aa6a387) and of the layout netlists that the flow of commit e244c14 made from it.
The same targets passed later on the netlist ab33cfe19f96 of commit b9ee87c and on its placed,
routed, routed ECO and final netlists, with the same points in 10 to 12 s.

Results
-------

=======  ============  ======  =======  ==========  ==========  ===============  ======
stage    netlist       points  outputs  macro pins  clock-gate  registers, RTL   time
                                                    inputs      and netlist
=======  ============  ======  =======  ==========  ==========  ===============  ======
synth    08c0be7a32d2  1553    252      1295        6           11286, 11267     8.3 s
place    99ef2f8a22a9  1545    244      1295        6           11286, 11267     9.1 s
cts      9283708120c0  1545    244      1295        6           11286, 11268     10.2 s
route    53049b441f09  1545    244      1295        6           11286, 11268     11.1 s
=======  ============  ======  =======  ==========  ==========  ===============  ======

Every point was proved and none was left open. The synthesized netlist is compared with all its
ports. The layout netlists are compared with ``scan_en`` held low and without the eight
``scan_out`` bits, which the RTL ties low and which are taken off both designs, and their 6,627 tap
cells are dropped. The register added by stitching is the lockup latch of the APB chain. The scan
chains themselves are covered by the scan shift check, not here.

Limits of the proof
-------------------

Registers are matched by behaviour rather than one to one, and the RTL may power up in any state
that serves. A register-by-register comparison of the synthesized netlist found no partner for
20,309 registers, because the reference names its registers after its own cells. With two clocks
the guard against pulses on clocks and resets is off, so glitches and the clock crossings are left
to the crossing and timing checks.

Nineteen RTL registers (108 bits) drive nothing. Synthesis removes them, no compared point rests on
them, and the proof says nothing about them:

=============================  ================================================================
instance                       registers
=============================  ================================================================
``u_seq.u_cmd.u_alloc_job``    ``bank_enable``, ``bank_high``, ``left``, ``left_b``, ``right``,
                               ``right_b``, ``rotate``, ``rotate_b``, ``row_top``,
                               ``row_top_b``, ``x_first_b``, ``x_last_b``, ``x_room_a``
``u_seq.u_cmd.u_chroma_job``   ``bank_enable``, ``bank_high``, ``rotate``, ``rotate_b``
``u_seq.u_read.u_chroma``      ``row_in_line``
=============================  ================================================================

The inner stages of the synthesis run guide the search. Without them the placed netlist ended
with no answer after 547 s, so every layout netlist must be checked with the stages of the
synthesis run that made it.

Bad input
---------

``tests/cases/equiv_inverted_gate.py`` copies a netlist with its first XOR gate (``_064306_``,
``XOR2x2``) turned into an XNOR. ``make equiv_selftest`` passes only when the check fails on that
copy with a difference.

=======  ======  ===================================================================  =======
stage    budget  result                                                               time
=======  ======  ===================================================================  =======
synth    240 s   not equivalent at ``u_cache.g_luma[5].u_bank.u_ram.addr_in[3]`` in   84.8 s
                 frame 1064
place    600 s   not equivalent at ``u_cache.g_luma[4].u_bank.u_ram.addr_in[3]`` in   320.8 s
                 frame 1928
=======  ======  ===================================================================  =======

An earlier run on the placed copy took 291 s. With a budget of 20 s the synthesized copy ended
without an answer, which the selftest rejects, since it found no difference.
