# ivr: inter-view reference and residual unit

`ivr` predicts the second view of a stereo pair from the reconstructed first view. For every 64x64
tile of the dependent view it fetches the base-view lines that up to four disparity candidates
point at, as the base encoder's progress reports allow, interpolates them with the H.265
quarter-pel luma and eighth-pel chroma filters, subtracts the prediction from the current tile and
streams the residuals out with an 8x8 SAD for each candidate. It is one flat block in ASAP7 at
1.125 GHz with 13 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst).

![routed A0 layout](doc/layout_routed.png)

The routed A0 layout (257.094 x 161.730 um): eight luma banks in two facing rows at the northwest,
the chroma pair beside them, the three current-view banks in the southeast beside the east pins.

## Status

A0 is signed off: the third whole run, `signoff run signoff/ivr.toml` on the layout of the frozen RTL
(becbad0) with the committed bench, gave SIGNOFF PASS (28 checks passed, runs/signoff_a0.rst, figures
in runs/signoff.csv). The two runs before it failed gatesim on a testbench step that a random start
could leave without a read (corrected in 7e08dfa). B0 is not signed off: the ECO changed 199 of
86,651 cells (0.23%) and its whole run passed 28 checks but failed gatesim (the same bench fault, on
the bench of that time) and record, and was not repeated. Open items stand in
[signoff/pending](signoff/pending) and below.

Known weaknesses, listed and not hidden:

- Mutant 93 (control) survives: `lines_idle <= 1'b0` in `rtl/ivr_seq_lines.sv` with bit 0
  inverted is not caught. A test that commits while fills of queued tiles are outstanding should
  catch it and is not written yet.
- The testbench passes when the configuration request ignores the rule that it rises only once
  the acknowledge is seen low; the case needs a commit inside the two cycles after a core reset.
- Some covers of the design review are planned only, as doc/design_review.rst states (stale-line
  hit, job-number wrap, flush and allocation in one cycle, an APB access with core_clk stopped).
- Every figure through an SRAM rests on its typical-only view derated by 10% and is an estimate.
  Static IR drop is fed over the grid's top straps, with no bump map, and is an estimate too.
- The SRAM macros have no GDS in the kit: they are black boxes for DRC and LVS.
- The testbench holds `m_axi_rready` low to at most 71 cycles, stricter than the 78 that the
  interface allows, and its window from a releasing report to the first read (10 cycles) is the
  RTL's own figure with no margin.

## Targets and results

A0 figures are from the whole sign-off runs of A0 (the passing third run gives the same figures) on the layout built at commit 6991859 from the frozen RTL
(build of 01:25, run of 01:29, runs/signoff.csv), unless the row names another source. B0 figures
are from `make eco_b0` on that A0 and the whole B0 run of 02:28 (runs/signoff_b0.rst).

| target | limit | A0 | B0 |
|---|---|---|---|
| setup WNS, SS, 27 ps uncertainty | >= 0 | +23.6 ps | +22.1 ps |
| hold, FF and SS | >= 0 at 5 ps (A0), 10 ps (B0) | +7.7 ps | +3.2 ps |
| max transition, data / clock | 100 / 60 ps (A0), 80 / 50 ps (B0) | met (electrical pass); clock pins 38.1 ps at TT | met (electrical pass); clock pins 36.4 ps at TT |
| core_clk insertion delay, SS | <= 350 ps | 242 ps (`make clock_check`, extracted) | 226 ps (sign-off) |
| core_clk skew | <= 80 ps | 32.3 ps at SS (`make clock_check`); 15.4 ps by sign-off | 17.1 ps (sign-off) |
| port registers against the mean | 5% or 30 ps | 8.4 ps (sign-off clocks) | 9.4 ps |
| SLVT share of cells | <= 28% | 2.9% (`make cell_check`) | |
| static IR drop per rail | <= 2% | 0.38% (2.7 mV), estimate | 0.38%, estimate |
| hold buffers, share of cell area | <= 10% after ECO | 1.59% | 1.63% |
| cells added, resized or moved by the ECO | <= 4% | | 199 of 86,651 (0.23%) |
| cache hit, granted request to aligned row | <= 4 cycles | 3 cycles (assertion in `ivr_xbar`) | same RTL |
| progress report to fetch grant | <= 2 cycles | 2 cycles (assertion in `ivr_seq_lines`) | same RTL |
| cycles a tile-candidate, four candidates | <= 768 | 768 (testbench run `workload`) | same RTL |
| router violations, DRC, LVS | none | 0, drc and lvs pass | 0, drc and lvs pass |
| power (workload, TT) | | 75.6 mW, of which macros 41.3 mW | |

## Building

The flow is driven by make from a clean checkout, with the tools installed on the machine:

| target | does |
|---|---|
| `make synth` | synthesis at the slow corner (`build/ivr/synth`) |
| `make floorplan pdn scan_swap place stitch detail_place` | floorplan, power grid, scan swap, global placement, chain stitching, detailed placement |
| `make cts route route_eco final` | clock tree, routing, the routed repair stage, fill, GDS and extraction |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC (`build/handoff`) |
| `make eco_b0` | the B0 ECO on the routed A0 database (`build/ivr_b0`) |
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command and the project's own checks |
| `make model`, `make refmodel` | the Murphi models of the line-state protocol and the Python reference model (outside CI) |
| `make checks` | scan shift, four-state reset, clock insertion and skew, cell mix and utilization |

Each layout stage writes its database under `build/ivr/STAGE/` and is redone only when the content of
its inputs changes. `build/` is not part of the repository.

The test command, which CI runs, is `.ci/run`: the sign-off command's function checks (lock, design,
bench, coverage, mutants), the flow through global placement with its own checks, equivalence of that
netlist with the RTL, the early sign-off run on the placed design, and the floorplan and check
self-tests.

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
