# fft_engine: distributed 3D FFT engine, ASAP7, 1.125 GHz

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7 at 889 ps: about 45,000
cells and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left to the router.

![placed layout](runs/layout.png)

The picture shows the placed design of run 10 in the table of runs, drawn by scripts/layout_png.py: the six brick macros in
two columns with the crossbar channel between them in the southwest quadrant, the two exchange macros under the
notch, and the notch itself left empty. The RTL is frozen, and with it the outline: a 158 um bounding square, 24,964 um2
of die and an L-shaped core of 18,214 um2 (the specification, section RTL freeze).

## Targets and results

Status: **not signed off.** The current RTL has been taken through the clock tree and global route (run 11); no
detailed routing of it has been run, so no GDS, no complete sign-off verdict and no layout-level figures exist yet.
Every known miss stands in signoff/pending with its figure.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| forward transform, 8 nodes per axis, partners within 150 cycles | at most 2,800 cycles | 2,767 cycles between transforms, CYCLES register 2,762 | `signoff --only bench`, test=workload | 3742452 |
| bit-exact against the model | every beat and flit | 12 bench runs pass | `signoff --only bench` | 3742452 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; 29 of 30, 19 of 20 | `signoff --only coverage,mutants` | 3742452 |
| core_clk | 889 ps at SS with 5% OCV | placed, ideal clocks: +29.1 ps (run 10); global route, flow's view at both corners: setup +3.3 ps, hold +11.9 ps (run 11) | runs 10 and 11 | 10d06bf |
| utilization over the L at first placement | 53% | 53.1% at a 158 um side (run 5), 53.2% (run 10) | runs 5 and 10 | ad87ff8 (run 5), 10d06bf (run 10) |
| SLVT share | at most 25% of cells | 8.7% synthesized (make test), 3.4% placed (run 2) | scripts/vt_share.py | 3742452 |
| flops behind clock gates | at least 90% | 98.2% | scripts/gating_share.py | 3742452 |
| scan chains | 8, each shifting | 8 of 1,081 to 1,082 flops, all pass | scripts/scan_shift_check.py on run 5 | 0f1fda5 |
| idle power | at most 15% of full load | 7.0% (estimate: run 7 after the tree, estimated parasitics) | scripts/power_loads.py | 1db6d7d |
| partial-load power | at most 60% of full load | 55.9% (same estimate) | scripts/power_loads.py | 1db6d7d |
| static IR drop per rail | 3% | not yet measured | |  |
| setup and hold, every mode and corner, extracted | no negative slack | not yet measured | |  |

Figures that rest on the fakeram7_128x64 model, which has a typical view only, are estimates. The block is flat,
so flat timing across a hierarchy does not apply. The exchange link's protocol is model-checked with Murphi
(`make model`, outside CI).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy; `make model` also installs Debian's rumur for the Murphi models. Nothing from the ASAP7 kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off of the lock, design, bench, coverage and mutants; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check (and its failing case); the model check and the own checks |
| `make model` | regenerates the test vectors in tests/cases/ from the model, and runs the Murphi models of the exchange link |
| `make model-check` | the model against a floating-point 3D DFT of the whole grid |
| `make cts`, `make route`, `make final` | the clock tree, routing and the final database with its GDS; run 12 ran them (the route as two passes, see its record) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each saving its database under build/; a stage runs again only when its own inputs' content changes |
| `make power`, `make views` | the load power ratios, and the hand-off LEF and Liberty beside the GDS, netlist, SPEF and SDC (views not yet run) |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run --record` and the project's own checks |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of the engine, one module per file |
| tb/ | the top-level testbench, its router model and AXI4-Lite master; unit benches in tb/unit |
| model/ | the bit-exact model, the issue schedule and the vector generator |
| tests/cases/ | generated vectors (each file says so) |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | the ORFS design configuration and the project's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan.rst), the interface, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
