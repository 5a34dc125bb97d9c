# fft_engine: distributed 3D FFT engine, ASAP7, 1.125 GHz

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7 at 889 ps: about 45,000
cells and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left to the router.

![routed layout](runs/layout.png)

The picture shows the GDS of run 14 in the table of runs (M1 to M7, drawn by scripts/gds_png.py): the six brick
macros in two columns with the crossbar channel between them in the southwest quadrant, the two exchange macros
under the notch, and the notch itself kept clear of every layer. The RTL is frozen, and with it the outline: a
158 um bounding square, 24,964 um2 of die and an L-shaped core of 18,214 um2 (the specification, section RTL
freeze).

## Targets and results

Status: **SIGNOFF PASS (run 14).** Run 14 is `make signoff` on the current commit: run 13 built the layout from an empty
build folder (synthesis, floorplan, placement, clock tree, a detailed route that ends with no violation, the
final database and GDS, the LEF and Liberty views) and run 14 added the threshold-voltage ECO of the final stage
(six cells swapped for other flavours of the same footprint, flow/eco_vt.txt), then `signoff run --record` and
the project's own checks (runs/13_clean_route.rst, figures in runs/signoff.csv). The last step of `make signoff`, the floorplan check on the
final database, fails one line and makes the command exit with an error: utilization over the L reads 56.6%
there (tree, repair and hold buffers), against the 53 +- 3% that the specification sets at first placement; the
check has no option yet to leave that line to the placed database (listed in signoff/pending). The verdict is SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt, levels, faults and record have nothing to judge (no frozen view, no antenna rules in the kit, no rebuilt or hardened view, no fault or comparison listed). Run 13, the same layout before the ECO, missed hold by 4.1 ps at FF and port skew by 0.43 ps, with everything else passing.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| forward transform, 8 nodes per axis, partners within 150 cycles | at most 2,800 cycles | 2,767 cycles between transforms, CYCLES register 2,762 | signoff goals, test=workload (run 14) | f266743 |
| bit-exact against the model | every beat and flit | 12 bench runs pass; gate-level on the synthesized and final netlists, 24 of 24 | signoff bench, gatesim (run 14) | f266743 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; lines 99.8%, branches 99.3%; mutants 29 of 30 and 19 of 20 | signoff coverage, mutants (run 14) | f266743 |
| core_clk | 889 ps at SS with 5% OCV, extracted | setup +26.8 ps at SS, hold +0.18 ps at FF (func), +1.0 ps at FF (shift), +10.1 ps at SS | signoff slack (run 14) | f266743 |
| die area (outline fixed at RTL freeze) | at most 24,964 um2 | 24,964 um2, the 158 um square around the L | signoff goals (run 14) | f266743 |
| utilization over the L at first placement | 53% | 53.2% at a 158 um side (run 13's placement, make check-floorplan); signoff reads 42.5% of the square | runs 13, 14 | f266743 |
| SLVT share | at most 25% of cells | 8.7% synthesized, 4.6% final (run 14) | scripts/vt_share.py | f266743 |
| flops behind clock gates | at least 90% | 98.2% in the synthesized and final netlists (run 14) | scripts/gating_share.py | f266743 |
| scan chains | 8, each shifting, lockup latches where the clock changes | 8 chains holding all 8,653 scan flops, 6 lockup latches (run 14; see runs/own_checks.rst) | scripts/scan_shift_check.py (run 14) | f266743 |
| idle power | at most 15% of full load | 7.2% of full-load standard-cell power (final netlist with the flow's SPEF, run 14) | scripts/power_loads.py | f266743 |
| partial-load power | at most 60% of full load | 56.0% (same run); stretched rounds 81.5%, no target | scripts/power_loads.py | f266743 |
| full-load power | reported | 60.7 mW at TT on test=workload, 41.4 mW of it the macros | signoff power (run 14) | f266743 |
| static IR drop per rail | 3% | 1.61% (signoff ir, worst rail) | signoff ir (run 14) | f266743 |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in the judged rules, LVS clean | signoff routing, drc, lvs (run 14) | f266743 |

Figures that rest on the fakeram7_128x64 model, which has a typical view only, are estimates. The block is flat,
so flat timing across a hierarchy does not apply. The exchange link's protocol is model-checked with Murphi
(`make model`, outside CI). The ECO stage of flow/scripts/eco.tcl (repair on the routed database and a reroute of
the changed nets, `make final ECO=1`) is not part of the default flow: its trial on run 13's route found the same
hold misses as sign-off (-4.10 ps at FF, 5 endpoints) and planned 6 hold buffers, but its detailed route, which
visits the whole block, had done 10% of its first pass after 10 minutes and was stopped, so it has no result.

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
| `make cts`, `make route`, `make final` | the clock tree, routing, and the final database with the threshold-voltage ECO and the GDS |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each saving its database under build/; a stage runs again only when its own inputs' content changes |
| `make power`, `make views` | the load power ratios, and the hand-off LEF and Liberty (one OpenROAD run a corner) beside the GDS, netlist, SPEF and SDC in build/fft_engine |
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
