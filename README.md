# ivr: inter-view reference and residual unit

`ivr` predicts the second view of a stereo pair from the reconstructed first view. For every 64x64
tile of the dependent view it fetches the base-view lines that up to four disparity candidates
point at, as the base encoder's progress reports allow, interpolates them with the H.265
quarter-pel luma and eighth-pel chroma filters, subtracts the prediction from the current tile and
streams the residuals out with an 8x8 SAD for each candidate. It is one flat block in ASAP7 at
1.125 GHz with 13 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed A0 layout](doc/layout_routed.png)

The routed A0 layout (257.094 x 161.730 um, `make flow_picture_routed`): eight luma banks in two facing rows at the northwest,
the chroma pair beside them, the three current-view banks in the southeast beside the east pins.

## Targets and results

Every figure is from one run, `make signoff` in a fresh clone of commit 557151a with `build/`
empty (runs/signoff_release.rst). It built A0 and the B0 ECO to GDS and gave SIGNOFF PASS at both
levels, with every own check passing. The commits after it change documents, records, CI and the
formal job only.

| target | limit | A0 | B0 |
|---|---|---|---|
| setup WNS, SS, 27 ps uncertainty | >= 0 | +23.6 ps | +22.1 ps |
| hold, worst corner | >= 0 at 5 ps (A0), 10 ps (B0) uncertainty | +6.8 ps | +3.2 ps |
| max transition, data / clock | 100 / 60 ps (A0), 80 / 50 ps (B0) | met; clock pins 38.1 ps at TT | met; clock pins 36.4 ps at TT |
| core_clk insertion delay, SS | <= 350 ps | 225.8 ps (sign-off), 280.4 ps (`make clock_check`, wire estimate) | 226.3 ps |
| core_clk skew | <= 80 ps | 15.4 ps (sign-off), 32.3 ps (`make clock_check`) | 17.1 ps |
| port registers against the mean | 5% of the period | 8.4 ps | 9.4 ps |
| SLVT share of cells | <= 28% | 2.9% (`make cell_check`) | |
| utilization at the floorplan | 52 +- 1% | 52.2% | same outline |
| static IR drop per rail | <= 2% | 0.383% (VSS), estimate | 0.383%, estimate |
| hold buffers, share of cell area | <= 10% after ECO | 1.59% | 1.63% |
| cells added, resized, moved or removed by the ECO | <= 4% | | 199 of 86,659 (0.23%) |
| cache hit, granted request to aligned row | <= 4 cycles | 3 cycles (assertion in `ivr_xbar`) | same RTL |
| progress report to fetch grant | <= 2 cycles | 2 cycles (assertion in `ivr_seq_lines`) | same RTL |
| cycles a tile-candidate, four candidates | <= 768 | 768 (testbench run `workload`) | same RTL |
| router violations, DRC, LVS | none | 0; drc and lvs pass | 0; drc and lvs pass |
| scan shift, eight chains | every bit | 2,051 bits, 0 mismatches | |
| power (run `workload`, TT) | | 75.65 mW, macros 41.33 mW | 75.68 mW |
| standard cells / area | | 86,659 / 11,095.5 um2 | 86,809 / 11,107.1 um2 |

## Release 1.0

Release 1.0 is the A0 database and GDS on the base limits and the B0 ECO database and GDS on the
B0 limits, with the ECO's change count, and the views that integration reads (`make handoff`,
`make handoff_b0`, read back by `make handoff_check` and `make handoff_b0_check`). The
Integration notes list what the SoC must provide and may assume.

Signed off: A0 and B0, by SIGNOFF PASS in the clean `make signoff` above. The release runs of the
sign-off command (`signoff run --release`) on that build also gave SIGNOFF PASS at both levels,
29 checks at A0 and 30 at B0, with every figure matching runs/signoff.csv
(runs/signoff_release_bars.rst). The release commit is tagged v1.0.

Open, as [signoff/pending](signoff/pending) lists them:

- Control mutant 93 (`lines_idle <= 1'b0` inverted in `rtl/ivr_seq_lines.sv`) survives the
  mutation check, which still passes with 19 of 20 control mutants caught. Run `commit_busy`
  commits with lines of a queued tile waiting and reads outstanding, and the mutant passes it,
  because a busy line slot always has its tile queued, so `core_idle` never changes. The formal
  proof of that invariant (`make formal_lines_idle`) gives no answer in 1,800 s and fails.
- The testbench passes when the configuration request ignores the acknowledge-low rule. Run
  `reset_commit` commits within two cycles of a core reset's release with an old acknowledge in
  the synchronizer 11 times, but the rule decides only under core resets of 13 cycles or fewer,
  below the specified minimum of 16, so no run within the Interface catches its removal.

A weakness that no check fails: the testbench's window from a releasing progress report to the
first read (10 cycles) is the RTL's own figure, with no margin and no bound stated in the
Interface.

Estimates: every figure through an SRAM rests on its typical-only view derated by 10%. The static
IR drop is fed over the grid's top straps with no bump map. The SRAM macros have no layout in the
kit, so DRC and LVS take them as black boxes. Power leaves out glitches, since the activity
comes from a run without cell delays.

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
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command and the project's own checks |
| `make model`, `make refmodel` | the Murphi models of the line-state protocol and the Python reference model (outside CI) |
| `make checks` | scan shift, four-state reset, clock insertion and skew, cell mix and utilization |
| `make bench_covers`, `make bench_sram` | the design review's covers counted on the RTL, and the SRAM model test |
| `make formal_lines_idle` | the proof behind mutant 93 (undecided, listed as open) |

Each layout stage writes its database under `build/ivr/STAGE/` and is redone only when the content of
its inputs changes. `build/` is not part of the repository.

The test command, which CI runs, is `.ci/run`: the sign-off command's function checks (lock, design,
bench, coverage, mutants), the cover counts and the SRAM model test, the flow through global placement with its own checks, equivalence of that
netlist with the RTL, the early sign-off run on the placed design, and the floorplan and check
self-tests. In a fresh clone with an empty HOME at commit 557151a plus the two CI steps, it passed
its 8 steps in 13 minutes 21 seconds on 4 threads, beside a whole sign-off run.

## Tools

The sign-off command `signoff` is required; only its SIGNOFF PASS is a sign-off. Synthesis,
place-and-route, simulation and equivalence tools, their versions and the commands that the project
gives them are in [tools/README.rst](tools/README.rst). OpenROAD, KLayout, Verilator, Python 3 and
rumur (for `make model`) are used as installed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation models of the SRAM macros (a write overwrites the word) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode, A0 and B0 |
| `flow/` | the layout scripts, one per stage, and their settings in `flow/settings/` |
| `eco/` | the B0 ECO notes |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check must fail |
| `tools/` | everything that names a particular tool |
