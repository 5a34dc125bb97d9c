# fft_engine: distributed 3D FFT engine, ASAP7, 1.125 GHz

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7 at 889 ps: about 45,000
cells and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left to the router.

![placed layout](runs/layout.png)

The picture shows the placed design of run 5 in the table of runs, drawn by scripts/layout_png.py: the six brick macros in
two columns with the crossbar channel between them in the southwest quadrant, the two exchange macros under the
notch, and the notch itself left empty. The RTL is frozen, and with it the outline: a 158 um bounding square, 24,964 um2
of die and an L-shaped core of 18,214 um2 (the specification, section RTL freeze).

## Targets and results

Status: **not signed off.** Every open item stands in signoff/pending with its figure.

| target | limit | measured | run |
|---|---|---|---|
| forward transform, 8 nodes per axis, partners within 150 cycles | at most 2,800 cycles | 2,767 cycles between transforms, CYCLES register 2,762 | `signoff --only bench`, test=workload |
| bit-exact against the model | every beat and flit | 11 bench runs pass | `signoff --only bench` |
| core_clk | 889 ps at SS with 5% OCV | global route, flow's view: setup +5 ps, hold +11 ps at its margins | run 7 |
| utilization over the L at first placement | 53% | 53.1% at a 158 um side | run 5 |
| SLVT share | at most 25% of cells | 3.4% placed | scripts/vt_share.py |
| flops behind clock gates | at least 90% | 98.5% | scripts/gating_share.py |
| scan chains | 8, balanced, every one shifts | 8 of 1,081 to 1,082 flops, all pass | scripts/scan_shift_check.py on run 5 |
| coverage (lines, branches) | 90% | passes | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | passes | `signoff --only mutants` |
| static IR drop per rail | 3% | not yet measured | |
| idle power / partial load | 15% / 60% of full load | not yet measured | |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
and Python 3 with NumPy. Nothing from the ASAP7 kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off of the lock, design, bench, coverage and mutants; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check (and its failing case); the model check and the own checks |
| `make model` | regenerates the test vectors in tests/cases/ from the model |
| `make model-check` | the model against a floating-point 3D DFT of the whole grid |
| `make cts`, `make route`, `make final` | the clock tree, routing and the final database with its GDS |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each saving its database under build/ |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run` and the project's own checks |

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
