# ivr: inter-view reference and residual unit

`ivr` predicts the second view of a stereo pair from the reconstructed first view. For every 64x64
tile of the dependent view it fetches the base-view lines that up to four disparity candidates
point at, as the base encoder's progress reports allow, interpolates them with the H.265
quarter-pel luma and eighth-pel chroma filters, subtracts the prediction from the current tile and
streams the residuals out with an 8x8 SAD for each candidate. It is one flat block in ASAP7 at
1.125 GHz with 13 SRAM macros, with a grade of it at 1.25 GHz (level `ivr_1g25`) from release 1.3
and a derivative in a second SoC's square slot (level `ivr_sq`) from release 1.4. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed A0 layout](doc/layout_routed.png)

The routed A0 of the mended RTL with spare cells, their 95 clusters ringed in yellow (257.094 x
161.730 um, `make flow_picture_routed` on the build of commit 6a8249e): eight luma banks in two facing rows at the northwest,
the chroma pair beside them, the three current-view banks in the southeast beside the east pins.

![routed layout of the 1.25 GHz grade](doc/layout_routed_1g25.png)

The routed grade in the same outline, pins and macro places, with the same 95 spare clusters
(`make flow_picture_routed_1g25` on the build of commit 6a8249e).

![routed layout of the square derivative](doc/layout_routed_sq.png)

The routed derivative in the second SoC's 189.0 x 189.0 um slot, with its 84 spare clusters
(`make flow_picture_routed_sq` on the build of commit 6a8249e): the luma block in the northwest,
the chroma pair beside it, the sequencer in the northeast corner, the current-view banks in the
southeast with the store's logic between them and the east pins.

## Targets and results

Release 1.4 had three faults of the RTL that were seen at the ports of every level. They are
mended after it (section The mended RTL below), and every level was laid out again from
synthesis, B0 and C0 by their ECOs on the new A0 and B0. The table gives the sign-off figures of
that layout. The columns of the grade and the derivative are from sign-off runs, one at a
time, on the build of a fresh clone of commit 6a8249e with `build/` empty. A0's column is from the
clean `make signoff` of commit 66e8ec8, whose A0 DEF, netlist and SPEF that build rebuilt byte for
byte (runs/signoff_mended_rtl.rst). The columns of B0 and C0 are from their sign-off runs, one at a
time, on the build of commit 799093e, whose A0 DEF is that of 6a8249e byte for byte and whose A0,
B0 and C0 a fresh clone of 3a90e71 rebuilt byte for byte; its B0 ECO reads the routed clock pins
with the vias' resistance (section Clock-path transitions at B0 and C0 below,
runs/clock_slew_b0.rst). The figures of the releases are in their run records.

| target | limit | A0 | B0 | C0 | grade | derivative |
|---|---|---|---|---|---|---|
| setup WNS, SS, 27 ps uncertainty | >= 0 | +31.8 ps | +21.6 ps | +21.6 ps | +17.4 ps | +23.8 ps |
| hold, worst corner | >= 0 at 5 ps (A0), 10 ps (the others) | +13.1 ps | +6.0 ps | +6.0 ps | +8.0 ps | +9.1 ps |
| max transition, data / clock | 100 / 60 ps (A0), 80 / 50 ps (the others) | met, data 88.5 ps; clock 36.6 ps | met, data 74.3 ps; clock 36.6 ps, and 49.71 ps at any clock pin by `make clock_slew_b0` | met, data 77.6 ps; clock 36.6 ps, and 49.71 ps at any clock pin by `make clock_slew_c0` | met, data 73.1 ps; clock 27.0 ps | met, data 79.1 ps; clock 27.0 ps |
| core_clk insertion delay, SS | <= 350 ps | 237.5 ps; 300.8 ps by `make clock_check` | 237.6 ps | 237.9 ps | 246.2 ps; 303.0 ps by `make clock_check_1g25` | 229.3 ps; 282.6 ps by `make clock_check_sq` |
| core_clk skew | <= 80 ps | 21.2 ps; 42.6 ps by `make clock_check` | 22.2 ps | 22.2 ps | 26.1 ps; 41.9 ps by `make clock_check_1g25` | 23.0 ps; 47.2 ps by `make clock_check_sq` |
| port registers against the mean | 5% of the period | 8.8 ps | 11.3 ps | 11.3 ps | 13.5 ps (40 ps) | 12.3 ps |
| SLVT share of cells | <= 28% | 6.1% |  |  | 7.2% | 6.2% |
| utilization at the floorplan | 52 +- 1% (`make cell_check`) | 50.2%, unmet | same outline | same outline | 51.9% | 58.8%, a figure (the slot is fixed) |
| static IR drop per rail | <= 2% | 0.491%, estimate | 0.513%, estimate | 0.513%, estimate | 0.515%, estimate | 0.363%, estimate |
| hold buffers, share of cell area | <= 10% | 2.92% | 3.00% | as B0 | 1.27% | 1.47% |
| cells changed by the ECO | <= 4% of A0 (B0); none (C0) |  | 586 of 64,326 (0.91%); 587 by sign-off, which counts the driver that its clock round resized and moved twice | none; 147 spares connected, 227 nets routed again | no ECO | no ECO |
| cycles a tile-candidate, two to four candidates | <= 768 | 768 | same RTL | 768 | 768 | 768 |
| router violations, DRC, LVS | none | 0; pass | 0; pass | 0; pass | 0; pass | 0; pass |
| scan shift, eight chains | every bit | 2,049 bits, 0 mismatches |  | 2,049 bits, 0 mismatches | 2,054 bits, 0 mismatches | 2,051 bits, 0 mismatches |
| standard cells | <= 75,000 (A0 to C0, grade), <= 70,000 (derivative) | 64,326 | 64,874 | 64,874 | 72,976 | 67,513 |
| standard-cell area | <= 10,600 um2; 11,100 (grade) | 9,999.0 um2 | 10,040.1 um2 | 10,040.1 um2 | 11,006.0 um2 | 10,210.1 um2 |
| power, run `workload`, TT | <= 74.0 mW; 83.0 (grade); 70.0 (derivative) | 67.63 mW | 67.79 mW | 67.80 mW | 78.25 mW | 69.49 mW |
| of it in the SRAM macros |  | 41.47 mW | 41.47 mW | 41.47 mW | 45.68 mW | 41.41 mW |
| reset assertion to the handshake outputs | 888 ps; 800 ps (grade) | 490.3 ps | 490.6 ps | 495.6 ps | 648.8 ps | 660.1 ps |

The grade's and the derivative's limits differ from A0's where the limit column says so, and the
grade's cache hit is 4 cycles against 3. The cell counts are those of the placement check of the
sign-off command (no fill, tap or macro), with the spare cells: 1,374 in A0, B0, C0 and the grade,
and 84 clusters in the derivative. The cache hit and the progress report to grant (2 cycles) are
held by assertions in the RTL. The row of cycles a tile-candidate is the locked testbench's run
`workload` (four candidates) and `make spread_two` (two and three candidates).

## The mended RTL

Three faults of the RTL were seen at the ports of every level after release 1.4. Each is mended at
its cause, and each has a directed test beside the locked testbench that failed at every level on
the RTL as it stood and passes after the mend. Each test has a target for every level (A0 and B0,
C0, the grade and the derivative, and `_all` for the four), and all run in CI and in
`make signoff`.

| fault | mend | test |
|---|---|---|
| Lines read at wrong addresses, with no error, when a stride exceeds 37,448 bytes: a partial product of the row offset lost its top bit | the partial products are 19 bits wide (5685d61) | `make stride_reads`, and `make stride_reads_fails` on a copy with the fault (runs/tb_stride_and_stale.rst) |
| A tile of picture P+4 was computed from picture P's lines when its layer's report stayed invalid through P+1 to P+3 | the released lines of a layer whose report is invalid are dropped (5685d61) | `make stale_report`, and `make stale_report_fails` and `make stale_report_fails_1g25` on A0's and the grade's sequencers (runs/tb_stride_and_stale.rst) |
| Tiles of two and three candidates within the spread took 777 to 865 cycles a tile-candidate, because line fills waited behind strips that held the same cache banks for a whole turn | the cache bank of each pixel group turns with the row (8ba277b), reviewed as F1 to F4 of the design review | `make spread_two`: 768.00 at two and three candidates, reads answered after 40 and 1 cycle (runs/fill_bank_skew.rst) |

No ECO or metal change was made for the mends; every level was laid out again. The new layouts
needed these changes, each with its cause in its commit and run record:

- A0's placement fills the macro pin channels to 15% (was 20%), because the repair after
  legalization filled the channel between luma banks 0 and 1 to 26% against the 25% of
  `make floorplan_check` (66e8ec8).
- The grade's gate registers at the five core handshake outputs are cleared straight from
  `core_rst_n` (1f1f671). Laid out again, the grade's reset assertion took 1,165.6 ps through the
  synchronizer and its tree to `res_tvalid` against the 800 ps bound; it now takes 648.8 ps
  (`make reset_paths_1g25`). The crossing is listed in `signoff/ivr_1g25.toml` with its reason
  under the scheme that the crossings check takes without verifying it; the testbench's reset runs
  and `make reset_check_1g25` cover it.
- The grade's routed repair stage repairs slews once more on the extracted wires after detailed
  routing, where its detailed routing had left one net at 87.5 ps against 80 ps.
- C0's ECO leaves out the two XNOR2 spares of cluster 92, at the west edge, whose outputs the
  router cannot reach (6a8249e).
- C0's choice of spares reads a patch net's capacitance per um from B0's routing density in the
  net's box, and gives the spare buffers first to the nets that spare gates drive over the
  transition target (98e33a1). With the platform's flat figure, two x1 nets through the densest
  band of B0's wiring reached 94.0 ps at sign-off against 80 ps (runs/c0_spare_choice.rst).
- The sign-off configurations of B0 and C0 name the clock buffers and spare flops that their ECOs
  changed on the new base (08bea93, 86f6f59).
- The proof behind mutant 93 passes again on the mended sequencers of A0 and C0
  (runs/formal_lines_idle.rst).

Signed off on the mended RTL: A0, B0, C0, the grade and the derivative, each by SIGNOFF PASS (A0 28
checks, B0 29, C0 29, the grade 28, the derivative 28), every goal met, on the builds named in
section Targets and results (runs/signoff_mended_rtl.rst, runs/clock_slew_b0.rst). Every own check of
`make signoff` passed on those builds but `make cell_check` of A0 (utilization, listed below); the
hand-off read-backs, which compare against a level's sign-off timing, were run after their levels'
sign-off runs, A0's on the build of 66e8ec8. On the build of 799093e the own checks of B0 and C0
ran again (`make eco_b0_count`, `eco_b0_equiv`, `handoff_b0_check`, `reset_paths_b0`,
`reset_paths_c0`, `scan_check_c0`, `reset_check_c0`, `handoff_c0_check`, `clock_slew_b0`,
`clock_slew_c0`) and passed; the C0 testbench did not run again, since the RTL did not change. The
own checks added to `make signoff` before that (`stale_report_fails_1g25`, `rready_hold_all`,
`rready_hold_fails`) judge the RTL; they passed on the tree of 9c9d228 and in CI. No
`signoff run --release` was made on the mended RTL, and release 1.4 stays the released one.

Open, as [signoff/pending](signoff/pending) lists them, all from earlier releases: mutant 93 in
the grade, the acknowledge-low rule and A0's utilization at the floorplan (50.2% against 52 +- 1%).
No locked limit misstates the requirements, and there is no 'tool:' row.

Weaknesses that no check fails:

- The grade's crossing from `core_rst_n` into its five handshake gate registers is listed with
  its reason, and the crossings check takes such an entry without verifying it.
- The derivative's power is 69.49 mW against its 70.0 mW goal, and its worst data transition 79.1
  ps against 80 ps.
- B0's and C0's worst clock pins, `clockgate$_196/CLK` to `clockgate$_199/CLK`, are at 49.38 to
  49.71 ps against 50 ps at SS. Their driver, `clkbuf_leaf_11_core_clk`, is at the largest size
  that B0's clock rounds take (`BUFx24`), and B0 keeps the tree's topology, so those rounds cannot
  widen that margin.
- Sign-off's electrical check on this machine judges clock pins against the data limit, so the
  constraints' 50 ps clock-path limit is judged by the project's own `make clock_slew_b0` and
  `make clock_slew_c0` alone (section Clock-path transitions at B0 and C0). That check has not
  been run on A0, the grade or the derivative.
- C0's capacitance model for the choice of spares is fitted on one layout, the one it corrects
  (70 nets, correlation 0.69). On the signed-off layout it reads the patch nets with a spread of
  0.025 fF/um, against 0.029 for the flat figure. C0's worst data transition is 77.6 ps against
  80 ps.
- The 78-cycle bound on `m_axi_rready` is argued in the Interface. `make rready_hold_all` measures
  67 cycles at most (68 in the grade) over a sweep of windows wholly above or below the picture
  and a mix of ordinary tiles, with reads answered after one cycle. That is a sweep, not a proof,
  and no run came within 10 cycles of the bound.

## Clock-path transitions at B0 and C0

The B0 constraints limit transitions to 80 ps on data and 50 ps on clock paths, and C0 keeps them.
Sign-off's electrical check on this machine judges clock pins against the data limit, so the
clock-path limit is judged by the project's own check:

- `make clock_slew_b0` and `make clock_slew_c0` time every clock pin in both modes at SS, TT and
  FF on sign-off's parasitics of the level, against the constraints' clock-path limit, and run in
  `make signoff` after the sign-off runs. `make clock_slew_fails` shows the check failing on a
  register behind a long leaf wire (`tests/cases/clock_slew_long_leaf`); it runs in CI.
- The router's extraction gives vias no resistance, and a clock net with a far load and many vias
  reads about 2 ps faster by it than by OpenROAD's extraction with the kit's via values, which is
  sign-off's. So after detailed routing B0's ECO reads the routed layout with the vias counted
  (`flow/extract_vias.tcl`), takes the driver of any clock pin within 2% of its limit one size up
  and routes its nets again, in up to three rounds, and leaves no database if a clock pin is over
  its limit. Its repairs and views keep the router's extraction. On the build of 799093e that
  round takes `clkbuf_leaf_0__012452_` from `BUFx16f` to `BUFx24`, six rows (1.62 um)
  north and 0.43 um east of its place, and routes its two nets again.

On the build of 799093e, `make clock_slew_b0` and `make clock_slew_c0` pass with no clock pin over
50 ps in any mode or corner: the worst is `clockgate$_197/CLK` at 49.71 ps at SS, and
`clkbuf_leaf_9__012452_/A` is at 48.56 ps. The items `ivr_b0:electrical:slew/func/SS`,
`ivr_b0:electrical:slew/shift/SS` and the same two of `ivr_c0` are met, with SIGNOFF PASS at both
levels (runs/clock_slew_b0.rst).

## Releases

| version | commit | built from | run records | verdicts |
|---|---|---|---|---|
| 1.0 | c208916, tag v1.0 | clean `make signoff` of 557151a | runs/signoff_release.rst, runs/signoff_release_bars.rst | SIGNOFF PASS ivr (28) and ivr_b0 (29); `--release` PASS 29 and 30 |
| 1.1 | c94903c, tag v1.1 | clean `make signoff` of cbe2209 | runs/signoff_release_1_1.rst | SIGNOFF PASS ivr (28) and ivr_b0 (29); `--release` PASS 29 and 30 |
| 1.2 | 89a1790, tag v1.2; 2cc9277 before it, with C0 open | clean `make signoff` of 2ba2f92 | runs/signoff_release_1_2.rst, runs/eco_c0.rst, runs/spare_cells.rst | SIGNOFF PASS ivr (28), ivr_b0 (29) and ivr_c0 (29); `--release` PASS 29, 30 and 30 |
| 1.3 | 2a34e3f, tag v1.3 | clean `make signoff` of 9fb720e | runs/signoff_release_1_3.rst, runs/grade_closure.rst, runs/tb_mutant_108.rst | SIGNOFF PASS ivr (28), ivr_b0 (29), ivr_c0 (29) and ivr_1g25 (28); `--release` PASS 29, 30, 30 and 29 |
| 1.4 | 771e847, tag v1.4 | clean `make signoff` of e1fb97f | runs/signoff_release_1_4.rst, runs/floorplan_settings.rst, runs/sq_floorplan_trials.rst, runs/sq_closure.rst | SIGNOFF PASS ivr (28), ivr_b0 (29), ivr_c0 (29), ivr_1g25 (28) and ivr_sq (28); `--release` PASS 29, 30, 30, 29 and 29 |

A release is rebuilt from its commit: `git clone` the repository, `git checkout` the release commit,
make `build/` empty, and run `make signoff`. Every stage is rebuilt from the committed sources with
the thread counts that the make files pin, and the record check of `signoff run --release`
compares the figures with runs/signoff.csv. A release commit differs from the commit of its clean
run only in documents, records and the pending list (in 1.3 also in the make target that draws the
grade's picture, and in 1.4 in the proof of the derivative's bank module and CI, none of which
builds a level).

Each release is the A0 database and GDS on the base limits and the B0 ECO database and GDS on the
B0 limits, with the ECO's change count, and the views that integration reads (`make handoff`,
`make handoff_b0`, read back by `make handoff_check` and `make handoff_b0_check`). From 1.2 it
also holds the C0 database and GDS with the masks that changed, the spares used and the nets
routed again (`make handoff_c0`, read back by `make handoff_c0_check`). The
Integration notes list what the SoC must provide and may assume.

Signed off in 1.1: A0 and B0, by SIGNOFF PASS in the clean `make signoff` of cbe2209, with the
three targets of 1.1 as goals of both sign-off configurations. The release runs on that build gave
SIGNOFF PASS at both levels, 29 checks at A0 and 30 at B0, every goal met and every recorded figure
matched. Of the project's own checks in that run, `make cell_check` failed on utilization and the
hand-off read-back on four setup arcs at SS, as listed below; every other own check passed.

## Release 1.2: spare cells and the C0 stepping

Release 1.2 places 1,374 spare cells (137.6 um2, 1.48% of the placed cell area) in 95 clusters
over A0, every site within 20 um of one (runs/spare_cells.rst), lays out A0 and B0 again with
them, and adds C0, a metal-only ECO on the B0 base that adds STATUS bit 6, COMMAND_ERROR, and
reads ID 0x49565202 (runs/eco_c0.rst, `make eco_c0`, `signoff/ivr_c0.toml`). C0 uses 123 spares
and routes 201 nets again, with every other net of B0 held line for line; its base layers and M1
equal B0's, and V1 to M7 changed. Its spares are chosen by the patch's timing and the transitions
of the nets that spare gates drive, which closed the transition miss of the earlier 1.2 builds
(8 pins at SS, worst 113.0 ps, in the clean run of 6d12475).

Signed off in 1.2: A0, B0 and C0, by SIGNOFF PASS at all three in the clean `make signoff` of
2ba2f92 (runs/signoff_release_1_2.rst), with every goal: A0 setup +17.1 ps, hold +14.0 ps,
10,018.6 um2, 67.36 mW; B0 setup +16.6 ps, hold +9.0 ps, 543 of 64,082 cells changed (0.85%), no
spare used; C0 setup +15.6 ps, hold +9.0 ps, every data transition within 80 ps (worst 77.0 ps at
SS), 10,052.4 um2, 67.47 mW. The release runs on that build gave SIGNOFF PASS at all three, 29 checks at A0 and 30 at B0 and
C0, every goal met and every recorded figure matched. Of the project's own checks in the run, `make cell_check`
failed on utilization as listed below; every other own check passed, `make handoff_c0_check` with
every untouched net held.

Open, as [signoff/pending](signoff/pending) lists them:

- Utilization at the floorplan is 50.2% against the 52 +- 1% of `make cell_check`, which fails on
  it. The outline was sized for 52% from the netlist at RTL freeze and is locked; the inferred
  clock gates took 807 um2 of multiplexers out of the netlist, so the same outline starts emptier.
- Control mutant 93 (`lines_idle <= 1'b0` inverted in `ivr_seq_lines.sv`) survives the
  mutation check, which still passes with 19 of 20 control mutants caught (18 of 20 in the
  grade). A busy line slot always has its tile queued, so the mutant never changes `core_idle`.
  `make formal_lines_idle` and `make formal_lines_idle_c0` prove that invariant in eight layers
  on the sequencers of A0 and B0 and of C0 and the derivative, each in about an hour, with a
  failing self-test (`make formal_lines_idle_selftest`, runs/formal_lines_idle.rst). Neither is
  in `make signoff` or CI, for its length. The proof does not elaborate on the grade's rebuilt
  sequencer, so there the mutant still rests on the argument and run `commit_busy`.
- The testbench passes when the configuration request ignores the acknowledge-low rule. Run
  `reset_commit` commits within two cycles of a core reset's release with an old acknowledge in
  the synchronizer 11 times, but the rule decides only under core resets of 13 cycles or fewer,
  below the specified minimum of 16, so no run within the Interface catches its removal.

Weaknesses that no check fails:

- The testbench's window from a releasing progress report to the first read (10 cycles) is the
  RTL's own figure, with no margin and no bound stated in the Interface.
- The 888 ps bound from each reset to its handshake outputs is timed pin to pin by `make
  reset_paths` (worst 472.8 ps at A0, B0 and C0); read with the outputs' external delays, as the
  1.0 path query did, `apb_pready` could never meet it (runs/reset_paths.rst).

Estimates: every figure through an SRAM rests on its typical-only view derated by 10%. The static
IR drop is fed over the grid's top straps with no bump map. The SRAM macros have no layout in the
kit, so DRC and LVS take them as black boxes. Power leaves out glitches, since the activity
comes from a run without cell delays. DRC runs the flow's deck on 89 of the die's 442 windows a draw; release 1.1 was
checked on three draws, and the rest of the die was not (runs/signoff_release_1_1.rst).

## Release 1.3: the 1.25 GHz grade

The grade (`signoff/ivr_1g25.toml`, locked limits `signoff/ivr_1g25.limits.toml`) is C0's function
with `core_clk` at 800 ps in A0's outline and pins, on the B0 limits with no ECO. Its RTL is the
released RTL with C0's patch and whole modules in `rtl_1g25/` in their place; its layout runs the
released scripts with the overrides of `flow/settings_1g25/` and the constraints
`constraints/ivr_1g25_*.sdc` (`make final_1g25`, `make handoff_1g25`, the `*_1g25` checks).

- Trial (runs/trial_1g25.rst): the C0 RTL at 800 ps placed at -110.1 ps (540 failing endpoints),
  and, routed with the released settings, passed sign-off slack, electrical and clocks.
- RTL, class by class (runs/grade_rtl_classes.rst): band register at each bank and a 4-cycle
  cache hit, the interpolator cut again (6 cycles), pin registers for the command, the current-view
  stream and the progress reports, `core_idle` and BUSY counting the command pin register (D1,
  `make commit_window` and its failing copy), copies of wide fan-outs, a gate register at each core
  handshake output. Placed WNS went from -110.1 to -87.9 ps and TNS from -15,458 to -2,939 ps; the
  -40 ps aimed at was not reached.
- Layout: port registers and chain ends beside their pins, hold repair on the branch that needs it
  (2,298 hold cells against 4,078 on the trial), repairs aimed at 72 ps and the tree at 45 ps.
- Area (runs/grade_closure.rst): the first build missed the area goal with 11,613 um2, because setup
  repair after the tree sized every cell together, most of them on paths that met. Of four
  attempts, sizing the drivers ahead of the slew repair (twice) and letting the repair spend slack
  on area did not hold; setup repair on the cells of failing paths alone gave 10,989.5 um2 and is
  the grade's setting.
- Control mutant 108 of the grade (`walk_active` stuck at 1 in the allocator) survives the
  sign-off mutation check, which passes with 18 of 20 control mutants caught. The directed test
  `make walk_hit` shows what it breaks, a stale line found again by a tile four pictures on, and
  fails on a copy with the mutant (`make walk_hit_fails`, runs/tb_mutant_108.rst). The sign-off
  check does not run it, so it still lists the survivor.

Signed off in 1.3: A0, B0, C0 and the grade, by SIGNOFF PASS at all four in the clean `make
signoff` of 9fb720e (runs/signoff_release_1_3.rst). The grade met every goal: setup +9.5 ps, hold
+5.6 ps at 10 ps, data transitions within 80 ps (worst 71.8 ps), clock transitions 29.5 ps,
72,956 cells in 10,989.5 um2, 77.50 mW. Every own check of the grade passed (scan, reset, clock
303.6 / 40.9 ps, cells, floorplan, reset paths worst 750.2 of 800 ps, equivalence, hand-off
read-back, bench, commit_window and walk_hit with their failing copies). A0, B0 and C0 rebuilt to
the DEFs and figures of 1.2; `make cell_check` of A0 fails on utilization as listed. The release
runs on that build gave SIGNOFF PASS at all four levels (29 checks at A0 and the grade, 30 at B0
and C0), every goal met and every recorded figure matched.

Open in 1.3: the items of 1.2 above, with mutant 93 surviving in the grade too
(`rtl_1g25/ivr_seq_lines.sv`). Weaknesses that no check fails, found with mutant 108:

- In the grade, the allocator's tag registers load from the job decode in every cycle, so while the
  unit is idle its 32 comparators match against the queue entry written four commands earlier
  (unknown after reset until four commands are written), and for about three cycles after a job
  the picture and layer of the next tile meet the line range of the last. Only the `walk_active`
  term of the slot update keeps both harmless, and the idle comparisons cost switching power.
- The locked testbench's case for the picture four later repeats the tile ahead, so it never asks
  again for the line that an idle hit would pin; `make walk_hit` covers that case.

## Release 1.4: the square derivative

The derivative (`signoff/ivr_sq.toml`, locked limits `signoff/ivr_sq.limits.toml`) is C0's function
with A0's clocks and port budgets in the second SoC's slot of 189.0 x 189.0 um, with the pins on
other sides (AXI and progress north, commands and current view east, residual south, APB and scan
west), on the B0 limits with no ECO. Its RTL is the released RTL with C0's patch and
`rtl_sq/ivr_resid_banks.sv`; its layout runs the released scripts with the grade's repair settings
and `flow/settings_sq/`, under `constraints/ivr_sq_*.sdc` (`make final_sq`, `make handoff_sq`,
the `*_sq` checks). Its pin map is in the Interface and the Integration notes.

- Floorplan settings per level (runs/floorplan_settings.rst): pin sides and spans, macro places,
  channels and the floorplan check's side map, outline, aspect and utilization bound are settings
  with A0's values as defaults, and A0, B0, C0 and the grade rebuilt to their 1.3 DEFs byte for
  byte. The floorplan check fails on the derivative laid out with A0's pin sides
  (`make floorplan_check_sq_fails`).
- Synthesis (runs/sq_synthesis.rst): the synthesis tool raises any transition limit under about
  102 ps to that figure, so the 80 ps limit cannot steer its mapping. The derivative keeps its flops
  at x2 and up for the scan load that synthesis never sees. Placement then repaired 11,379 slews
  (967.7 um2) against the grade's 13,974 at the same stage; the rest follow full adders, which
  have one size only, and x1 inverters (runs/sq_closure.rst).
- Floorplan trials (runs/sq_floorplan_trials.rst): six trials judged at global route with their
  congestion maps. The plan's start overflowed 21 edges at the east edge where the command and
  current-view pins meet; the flops at x2 and a copy of the bank select for each lane of the cost
  unit (the select's buffer tree took 535 ps) routed with no overflow and placed at -132.7 ps.
  Moving the current-view banks, a lower placement density and a gap between the east interfaces
  did worse.
- Closure (runs/sq_closure.rst): the repair on the global routes closed the sequencer's paths;
  sign-off of the working build gave setup +21.5 ps, hold +8.2 ps at 10 ps, 66,988 cells in
  10,145.1 um2 and 68.58 mW.
- Equivalence: the final netlist equals the derivative's RTL (`make equiv_final_sq`), and
  `make formal_resid_banks` proves its copy of the bank module equal to the released one; the
  equivalence checker gave no answer against the C0 RTL directly, since the select copies have no
  register to pair with.
- The grade's sign-off worst paths are in runs/signoff_paths_1g25.rst, and the cause of its slew
  buffers in runs/grade_closure.rst.

Signed off and released in 1.4 (release commit 771e847, tag v1.4): A0, B0, C0, the grade and the derivative, by SIGNOFF PASS at
all five in the clean `make signoff` of e1fb97f (runs/signoff_release_1_4.rst). The derivative met
every goal: setup +21.5 ps, hold +8.2 ps at 10 ps, data transitions within 80 ps (worst 72.8 ps),
clock transitions 28.5 ps, insertion 240.2 ps, skew 21.4 ps, 66,988 cells in 10,145.1 um2,
68.58 mW, IR 0.336%. Every own check of the derivative passed (scan, reset, clock 296.4 / 48.3 ps,
cells, floorplan and its failing input, reset paths worst 866.1 of 888 ps, equivalence, hand-off
read-back, bench). A0, B0, C0 and the grade rebuilt to the DEFs and figures of 1.3; `make
cell_check` of A0 fails on utilization as listed. The release runs on that build, one at a time
at the clean run's 8 threads after it had ended, gave SIGNOFF PASS at all five levels (29 checks at
A0, the grade and the derivative, 30 at B0 and C0), every goal met and every recorded figure
matched.

Open in 1.4: the items of 1.3. Mutant 93 also survives the derivative's mutation check; after
the release it was proved unable to change `core_idle` there, as in A0, B0 and C0, and stays
open in the grade alone. Weaknesses that no check fails:

- Synthesis raises any transition limit under about 102 ps, so the derivative's netlist is not
  mapped for the 80 ps limit, and 11,379 slew buffers (9.5% of the cell area) are left to
  placement, most behind full adders.
- The derivative's core reset reaches `res_tvalid` at 866.1 ps against 888 ps; that is its
  smallest margin, and the synchronizer's place is left to placement.
- The derivative's netlist is tied to the C0 RTL by two steps, the equivalence with its own RTL
  and the proof of the bank module. The proof and its failing self-test run in CI, and in the own
  checks of `make signoff` after the release; the clean `make signoff` of e1fb97f did not run them.

## Building

The flow is driven by make from a clean checkout, with the tools installed on the machine:

| target | does |
|---|---|
| `make synth` | synthesis at the slow corner (`build/ivr/synth`) |
| `make floorplan pdn scan_swap place stitch detail_place` | floorplan, power grid, scan swap, global placement, chain stitching, detailed placement |
| `make cts route route_eco final` | clock tree, routing, the routed repair stage, fill, GDS and extraction |
| `make handoff` | A0 database, DEF, GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode (`build/handoff`) |
| `make handoff_b0` | the same for B0, with the change count, equivalence and port-arc comparison (`build/handoff_b0`) |
| `make handoff_check`, `make handoff_b0_check` | read every hand-off view back |
| `make eco_b0` | the B0 ECO on the routed A0 database (`build/ivr_b0`) |
| `make clock_slew_b0`, `make clock_slew_c0`, `make clock_slew_fails` | every clock pin against the constraints' clock-path limit on sign-off's parasitics of B0 and C0 (after their sign-off runs), and the check on its failing case |
| `make eco_c0`, `make handoff_c0`, `make handoff_c0_check` | the C0 ECO on the routed B0 database, its views, changed masks and spares used (`build/ivr_c0`, `build/handoff_c0`) |
| `make bench_c0`, `make scan_check_c0`, `make reset_check_c0`, `make reset_paths` | the C0 testbench on the patched RTL, and the scan, reset and reset-path checks |
| `make synth_1g25`, `make place_1g25` ... `make final_1g25`, `make handoff_1g25` | the grade's synthesis, every layout stage and its views (`build/ivr_1g25`, `build/handoff_1g25`) |
| `make bench_1g25`, `make commit_window`, `make commit_window_fails` | the C0 testbench on the grade at 0.8 ns, and the directed test of a command offered across a COMMIT with its failing copy |
| `make walk_hit`, `make walk_hit_fails`, `make walk_hit_c0` | the directed test of a stale line under the idle allocator's tag registers, its failing copy with mutant 108, and the test on C0 |
| `make flow_picture_routed_1g25` | the grade's routed picture, `doc/layout_routed_1g25.png` |
| `make scan_check_1g25 reset_check_1g25 clock_check_1g25 cell_check_1g25 floorplan_check_1g25 reset_paths_1g25 handoff_check_1g25` | the grade's own checks |
| `make synth_sq`, `make place_sq` ... `make final_sq`, `make handoff_sq` | the derivative's synthesis, every layout stage and its views (`build/ivr_sq`, `build/handoff_sq`) |
| `make bench_sq`, `make congestion_map_sq`, `make path_classes_sq`, `make flow_picture_routed_sq` | the C0 testbench on the derivative, the routing-demand map of its placement (`doc/congestion_sq.png`), its placed paths by class, its routed picture |
| `make scan_check_sq reset_check_sq clock_check_sq cell_check_sq floorplan_check_sq floorplan_check_sq_fails reset_paths_sq equiv_final_sq handoff_check_sq` | the derivative's own checks, and the floorplan check on the derivative with A0's pin sides |
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command and the project's own checks |
| `make model`, `make refmodel` | the Murphi models of the line-state protocol and the Python reference model (outside CI) |
| `make checks` | scan shift, four-state reset, clock insertion and skew, cell mix and utilization |
| `make bench_covers`, `make bench_sram` | the design review's covers counted on the RTL, and the SRAM model test |
| `make stride_reads_all`, `make stale_report_all`, `make spread_two_all`, `make stride_reads_fails`, `make stale_report_fails`, `make stale_report_fails_1g25` | the directed tests of large strides, of stale lines under an invalid report and of two and three candidates within the spread at every level (each also alone: `NAME`, `NAME_c0`, `NAME_1g25`, `NAME_sq`), and the failing copies of the first two (the second also in the grade's own sequencer) |
| `make rready_hold_all`, `make rready_hold_fails` | the longest hold of `m_axi_rready` under an offered beat at every level (each also alone: `rready_hold`, `_c0`, `_1g25`, `_sq`), against the Interface's 78 cycles, and its failing copy whose strip engines keep their banks while they wait (runs/tb_rready_hold.rst) |
| `make formal_lines_idle`, `make formal_lines_idle_c0`, `make formal_lines_idle_selftest` | the proof behind mutant 93 on A0's and C0's sequencers (about an hour each), and its failing self-test |

Each layout stage writes its database under `build/ivr/STAGE/` and is redone only when the content of
its inputs changes. `build/` is not part of the repository.

The test command, which CI runs, is `.ci/run`. Its 27 steps run in two lanes side by side, each
in order with half of the threads: A0 and B0 in one lane, and C0, the grade, the derivative, the
directed tests and the checks' self-tests in the other. No target is built by both lanes. Grouped by
level, the steps are:

- A0: the sign-off command's function checks (lock, design, bench, coverage, mutants), the cover
  counts and the SRAM model test, the flow through global placement with its own checks,
  equivalence of that netlist with the RTL, the early sign-off run on the placed design, and the
  floorplan check on the detailed placement.
- B0: the early sign-off run with B0's constraints and limits on A0's detailed placement, which is
  the B0 layout before its ECO.
- C0: the design description, the lock, design and bench checks, and the synthesis of the patched
  copy with the early sign-off run on that netlist. C0 is laid out only by its ECO on the routed
  B0, which CI does not run, so this run judges no taps, and the scan inputs drive nothing yet.
- The grade: the design description, the lock, design and bench checks, the flow through global
  placement with the flow checks, the floorplan check on its detailed placement, equivalence of
  its placed netlist, its early sign-off run, and the directed tests `commit_window` and
  `walk_hit` with their failing copies.
- The derivative: the design description, the lock, design and bench checks, the placement with
  the floorplan check and the check's failing input, the early sign-off run on its detailed
  placement, and the proof of its bank module with its failing copy.
- Every level: the directed tests `stride_reads`, `stale_report`, `spread_two` and
  `rready_hold`, with the failing copies of all but `spread_two`.
- The self-tests of the project's checks.

In a fresh clone of commit 9c9d228 with an empty HOME and nothing running beside it, `.ci/run`
passed its 27 steps in 18 minutes 44 seconds with its default 8 threads, 4 to each lane. The A0
lane took 1,124 s and the other 1,015 s. The A0 lane's longest steps are the sign-off command's
function checks on A0 (454 s) and the cover counts (253 s). In a fresh clone of commit 20ef5a6, which adds
`make clock_slew_fails` to the self-test step, with an empty HOME and nothing running beside it,
it passed the same 27 steps in 19 minutes 32 seconds (1,172 s).

## Tools

The sign-off command `signoff` is required; only its SIGNOFF PASS is a sign-off. Synthesis,
place-and-route, simulation and equivalence tools, their versions and the commands that the project
gives them are in [tools/README.rst](tools/README.rst). OpenROAD, KLayout, Verilator, Python 3,
rumur (for `make model`) and Yosys with SymbiYosys (for the proofs) are used as installed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `rtl_1g25/` | the modules that the 1.25 GHz grade changes, whole |
| `rtl_sq/` | the module that the square derivative changes, whole |
| `sim/` | simulation models of the SRAM macros (a write overwrites the word) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode, A0, B0, the grade and the derivative |
| `flow/` | the layout scripts, one per stage, their settings in `flow/settings/`, the grade's overrides in `flow/settings_1g25/` and the derivative's in `flow/settings_sq/` |
| `eco/` | the ECO notes and the C0 RTL and testbench patches |
| `checks/` | the project's own checks, and the directed tests beside the locked testbench with their shared harness (`directed_*.svh`) |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check must fail |
| `tools/` | everything that names a particular tool |
