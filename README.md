# fft_engine: distributed 3D FFT engine, ASAP7, 1.125 GHz

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7 at 889 ps: about 45,000
cells and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left to the router.

![routed layout](runs/layout.png)

The picture shows the GDS of run 12 in the table of runs (M1 to M7, drawn by scripts/gds_png.py): the six brick
macros in two columns with the crossbar channel between them in the southwest quadrant, the two exchange macros
under the notch, and the notch itself kept clear of every layer. The RTL is frozen, and with it the outline: a
158 um bounding square, 24,964 um2 of die and an L-shaped core of 18,214 um2 (the specification, section RTL
freeze).

## Targets and results

Status: **not signed off.** Run 12 took the current RTL to GDS and through a complete `signoff run` in both
modes at every corner (runs/12_first_full_pass.rst, figures in runs/signoff.csv). The verdict is SIGNOFF OPEN:
22 checks pass, and routing, DRC, LVS, slack, clocks and electrical fail, each listed in signoff/pending with its
figure. The detailed router was capped at three passes and left 537 violations, which show up in routing, DRC
and LVS, and timing, slew and one port register's clock are still short. The ECO stage
(flow/scripts/eco.tcl) is written, and its first round on run 12 had not finished when these figures were
recorded, so no ECO result is reported.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| forward transform, 8 nodes per axis, partners within 150 cycles | at most 2,800 cycles | 2,767 cycles between transforms, CYCLES register 2,762 | signoff goals, test=workload | a6190d0 |
| bit-exact against the model | every beat and flit | 12 bench runs pass; gate-level on the synthesized and final netlists, 24 of 24 | signoff bench, gatesim (run 12) | a6190d0 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; 29 of 30, 19 of 20 | signoff coverage, mutants (run 12) | a6190d0 |
| core_clk | 889 ps at SS with 5% OCV, extracted | setup -31.6 ps (17 endpoints), hold -7.6 ps at FF (3 endpoints) | signoff slack (run 12) | a6190d0 |
| utilization over the L at first placement | 53% | 53.1% at a 158 um side (run 5), 53.2% (run 10); signoff reads 42.5% of the square on run 12 | runs 5, 10, 12 | 10d06bf (run 10) |
| SLVT share | at most 25% of cells | 8.7% synthesized, 4.7% final (run 12) | scripts/vt_share.py | a6190d0 |
| flops behind clock gates | at least 90% | 98.2% in the final netlist (run 12) | scripts/gating_share.py | a6190d0 |
| scan chains | 8, each shifting, lockup latches where the clock changes | 8 of 1,081 to 1,082 flops, all pass, 6 lockup latches | scripts/scan_shift_check.py on run 12 | a6190d0 |
| idle power | at most 15% of full load | 7.2% of 19.6 mW standard-cell power (final netlist with the flow's SPEF, run 12) | scripts/power_loads.py | a6190d0 |
| partial-load power | at most 60% of full load | 56.0% (same run); stretched rounds 81.5%, no target | scripts/power_loads.py | a6190d0 |
| full-load power | reported | 60.7 mW at TT on test=workload, 41.4 mW of it the macros | signoff power (run 12) | a6190d0 |
| static IR drop per rail | 3% | 1.61% VDD, 1.38% VSS | signoff ir (run 12) | a6190d0 |
| routing, DRC, LVS | clean | 537 router violations, 17 DRC markers, 10 shorts | signoff (run 12) | a6190d0 |

Run 12 was built with the flow of commit a6190d0 and the clock-tree hook and scan stitcher of 6265262; the sign-off
configuration and shift SDC are those of the commit that records it. Figures that rest on the fakeram7_128x64
model, which has a typical view only, are estimates. The block is flat, so flat timing across a hierarchy does not
apply. The exchange link's protocol is model-checked with Murphi (`make model`, outside CI).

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
