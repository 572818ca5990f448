Release 1.4: clean make signoff
===============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e1fb97f, with ``build/`` empty
and the lock beside it, from 03:27 to 06:41 (194 minutes, 8 threads). It built A0, the B0 and C0
ECOs, the grade and the derivative with their hand-offs (17 minutes), ran the sign-off command on
the five levels and then every own check. The final DEFs of A0, B0, C0 and the grade are those of
release 1.3 byte for byte (SHA-256 e83c5b3c, 696c38c1, 226de6f6 and 77a080f3), and the record
check wrote their rows of runs/signoff.csv unchanged; the derivative's rows are new. Its final DEF
(51f2a1cf) equals that of the working build of d435f6e, whose figures runs/sq_closure.rst gives.

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_sq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative, from its run's report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 439 s
   PASS  slack        39 of 39 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 1515 s
           note: survivor 93 (control): .../ivr_c0/rtl/ivr_seq_lines.sv:275: bit 0 of a constant inverted in 'lines_idle <= 1'b0;'
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_tile_cycles=768 synth_cells=49678 die_area_um2=35721 core_area_um2=34909
            cell_area_um2=10145 wire_length_um=4.9419e+05 power_mw=68.579 period_ns=0.88889
            setup_slack_ns=0.021525 hold_slack_ns=0.008188

======================================  ===============  ==============
figure (sign-off)                       limit or goal    derivative
======================================  ===============  ==============
setup slack, SS, 27 ps uncertainty      >= 0             +21.5 ps
hold slack, FF, 10 ps uncertainty       >= 0             +8.2 ps
data transition, SS                     80 ps            72.8 ps
clock transition                        50 ps            28.5 ps
core_clk insertion, SS                  <= 350 ps        240.2 ps
core_clk skew                           <= 80 ps         21.4 ps
port registers against the mean         44.4 ps          10.0 ps
power, run workload, TT                 <= 70.0 mW       68.58 mW
standard cells                          <= 70,000        66,988
standard-cell area                      <= 10,600 um2    10,145.1 um2
die area                                35,711 to 35,731 35,721 um2
static IR drop                          <= 2%            0.336%
======================================  ===============  ==============

The other four levels gave the figures of release 1.3 (runs/signoff_release_1_3.rst).

Own checks, from the run's summary: every one passed but ``cell_check`` of A0, which fails on
utilization at the floorplan (50.2% against 52 +- 1%, listed since 1.1), so ``make signoff``
exited 2. The derivative's:

.. code-block:: text

   scan_check_sq: PASS, 8 chains, 11267 flops, 2053 bits compared, 0 mismatches, 106 flops outside the chains (84 spare flops, 22 synchronizer stages)
   reset_check_sq: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   clock_check_sq: PASS, insertion delay 296.4 ps at SS (limit 350), skew 48.3 ps at SS, the worst of 3 corners (limit 80)
   cell_check_sq: PASS, SLVT 6.4% at final (limit 28%), hold buffers 1.65% of cell area at final (limit 10%), utilization 58.7% at the floorplan (a figure, 58% planned)
   floorplan_check_sq: PASS, 7005 passed, 0 failed (outline, utilization, keepouts, pins, macros, chains, chain_ends, layers, spares)
   floorplan_check_sq_fails: PASS, FAIL pins: cmd_data[100] lies on the south edge, expected east
   reset_paths_sq: PASS, 6 paths within 888 ps at SS with extracted parasitics, worst 866.1 ps (core_rst_n to res_tvalid)
   equiv_final_sq: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other), registers 11291 in the RTL and 11909 in the netlist
   handoff_check_sq: PASS
   bench_sq: PASS

``make formal_resid_banks`` is not part of ``make signoff`` at e1fb97f; it passed in CI at 2a62069.

Release runs
------------

``signoff run signoff/NAME.toml -j 8 --release --out build/signoff_release/NAME`` on that build,
one at a time after the clean run had ended, at its thread count:

.. code-block:: text

   SIGNOFF PASS ivr_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Goals and record pass at every level: 6 goals and 16 recorded figures at the derivative, the
grade, C0 and A0, and 7 goals and 17 figures at B0. Each run took 25 to 29 minutes, the
derivative's and the grade's from 06:42 to 07:35 and those of C0, B0 and A0 from 07:54 to 09:13,
on the kept build with nothing rebuilt in between. Their figures lines repeat those of the clean
run (setup +15.6 ps at C0, +16.6 ps at B0, +17.1 ps at A0).
