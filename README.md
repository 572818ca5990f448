# ivr: inter-view reference and residual unit

`ivr` predicts the second view of a stereo pair from the reconstructed first view. For every 64x64
tile of the dependent view it fetches the base-view lines that up to four disparity candidates
point at, as the base encoder's progress reports allow, interpolates them with the H.265
quarter-pel luma and eighth-pel chroma filters, subtracts the prediction from the current tile and
streams the residuals out with an 8x8 SAD for each candidate. It is one flat block in ASAP7 at
1.125 GHz with 13 SRAM macros. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst).

![placed layout](doc/layout_placed.png)

## Status

Not signed off. The RTL, testbench, constraints and the flow to GDS exist, and the routed A0
database meets setup, hold, slew and clock targets in a partial sign-off run (below). Open items
are listed with their figures in [signoff/pending](signoff/pending). The RTL is not frozen yet.

## Targets and results

Figures from the partial sign-off run `--only slack,electrical,clocks` on the routed A0 database of
commit e244c14 (run `route-timing`, recorded in runs/).

| target | limit | A0 measured |
|---|---|---|
| setup WNS at SS, 27 ps uncertainty | >= 0 | +7.7 ps |
| hold at FF, 5 ps uncertainty | >= 0 | +12.1 ps |
| max transition, data / clock | 100 / 60 ps | 77.7 ps worst data / 38.0 ps clock (TT) |
| core_clk insertion delay at SS | <= 350 ps | 223 ps |
| core_clk skew | <= 80 ps | 13.8 ps |
| cycles a tile-candidate (four candidates) | <= 768 | 768.00 (testbench workload run) |
| SLVT share | <= 28% | not yet measured on the routed design |
| static IR drop | <= 2% per rail | not yet measured by sign-off |
| B0 hold (10 ps), transition 80 / 50 ps | | ECO in progress |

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
