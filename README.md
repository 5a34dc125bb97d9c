# fft_engine: distributed 3D FFT engine, ASAP7, 1.2 GHz grade

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7. Release 2.0, built by
main, is its 1.2 GHz grade: core_clk at 833 ps and cfg_clk at 1,666 ps, about 48,000 placed cells (48,213 in
run 38, spares aside) and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left
to the router. Releases 1.0 to 1.3 ran at 889 ps.

![floorplan of run 38, release 2.0](runs/floorplan_2_0.png)

Run 38's final database (release 2.0), drawn by scripts/floorplan_png.py: the L with the router's notch, the six
brick macros in two columns, the two exchange macros under the notch, the standard cells coloured by unit and the
twelve spare-cell clusters in black. The outline is the one frozen at RTL freeze: a 158 um bounding square,
24,964 um2 of die and an L-shaped core of 18,214 um2 (the specification, section RTL freeze).

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 0af8de1 | the engine as frozen at RTL freeze, routed and closed by the flow, at 889 ps | run 16, SIGNOFF PASS (27 checks), and `signoff run --release` on its build, SIGNOFF PASS (29 checks) |
| 1.1 | 12afd4a | release 1.0 with the credit-overflow ECO (STATUS.credit_overflow, bit 11), made on release 1.0's final database | not signed off, since run 21 leaves the rtl check open as a fault of the sign-off command, with every other check passing |
| 1.2 | c6d9973 | the credit-overflow logic in the RTL, built again from RTL with 300 spare cells, in release 1.0's outline and pins | run 26, SIGNOFF PASS (28 checks) with an empty pending list, and `signoff run --release` SIGNOFF PASS (29 checks) |
| 1.3 | c7806b1 | release 1.2 with STATUS.transform_done (bit 12, W1C), a metal-only ECO from 16 of release 1.2's spare cells | run 32, SIGNOFF PASS for releases 1.2 and 1.3 with empty pending lists, repeated on a new machine by run 33 |
| 2.0 | 9509bd8 | the 1.2 GHz grade (core_clk 833 ps): release 1.3's function built again from RTL with a second copy of the sequencer's brick-pair states, hold repair by the kit's hold buffers at every stage and 324 spare cells, in release 1.2's outline, pins and pin order | run 38, `make signoff`: SIGNOFF PASS (28 checks) with an empty pending list and every own check passing; `signoff run --release` on its build, beside the locked limits, SIGNOFF PASS (29 checks, record 28 of 28) |

A release is found by its commit, and each one's full sign-off record is in the [release history](doc/releases.rst).
`make` on main builds release 2.0, and `make signoff` builds it from RTL and signs it off. Releases 1.0 to 1.3 are
built from clones of their commits.

## Targets and results

Status: **release 2.0, SIGNOFF PASS** (commit 9509bd8, run 38, record
[runs/37_grade_closing.rst](runs/37_grade_closing.rst)), with an empty pending list. Release 1.3's figures at
889 ps (run 32) stand beside it; the release history gives those of the earlier releases.

| target | limit | release 2.0 at 833 ps (run 38) | release 1.3 at 889 ps (run 32) | check |
|---|---|---|---|---|
| forward transform, 8 nodes per axis, partners within 150 cycles | at most 2,800 cycles | 2,767 cycles between transforms, CYCLES register 2,762 | 2,767 cycles, CYCLES 2,762 | signoff goals, test=workload |
| bit-exact against the model | every beat and flit | 12 bench runs pass at 833 ps; gate level on the synthesized and final netlists, 24 of 24 | 12 bench runs pass; gate level 24 of 24 | signoff bench, gatesim |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8% lines, 99.3% branches; mutants 30 of 30 and 19 of 20; the 8 hand-made mutants of the two pair-state copies each caught by the bench or proved to change no port | 99.8%, 99.3%; 30 of 30 and 19 of 20 | signoff coverage, mutants; `make pair-state-mutants` |
| setup at SS, hold at FF, both modes | at least +15 ps and +3.5 ps (goals) | setup +24.64 ps; hold +8.11 ps at FF and +22.9 ps at SS, in func and shift | +29.01 ps; +6.81 ps | signoff slack, goals |
| port registers near their clock's mean | 5% of the period (41.65 ps) | 37.1 ps (u_core_reset.stage2) | 19.2 ps of 44.45 | signoff clocks |
| clock_skew_ns; cfg_clk against core_clk's mean | at most 120 ps; within 10 ps (goals) | 107.5 ps; +5.2 ps | 68.7 ps; +3.0 ps | signoff goals |
| clock-pin slew | 60 ps at TT | 48.2 ps | 43.6 ps | signoff clocks |
| die area (outline fixed at RTL freeze) | at most 24,964 um2 | 24,964 um2, release 1.2's outline; die, core and 695 pins equal to release 1.2's floorplan | 24,964 um2 | signoff goals, `make compare-pins` |
| utilization over the L at first placement | 53% | 53.4% (cells and taps 6,845 um2) | release 1.2's (53.4%) | scripts/check_floorplan.tcl |
| hold cells; placed cells | at most 1,700 (own); about 48,000 | 1,443 (1,442 HB4xp67 and one BUFx4 that global route's setup repair resized); 48,213, spares aside | 1,117; 47,911 | `make hold-cells` |
| SLVT share | at most 25% of cells | 8.5% synthesized, 4.7% final | 8.4%, 4.7% | scripts/vt_share.py |
| flops behind clock gates | at least 90% | 98.2% synthesized, 97.9% final | 98.2%, 98.0% | scripts/gating_share.py |
| scan chains | 8, each shifting, lockup latches where the clock changes | 8 chains holding all 8,692 scan flops, spare flops among them | 8,681 scan flops | scripts/scan_shift_check.py |
| idle power | at most 15% of full load | 7.9% of full-load standard-cell power | 8.2% | scripts/power_loads.py |
| partial-load power | at most 60% of full load | 56.4%; stretched rounds 81.6%, no target | 56.4% | scripts/power_loads.py |
| full-load power | reported | 63.6 mW at TT on test=workload, 43.0 mW of it the macros (estimate); standard cells 20.888 mW (clock network 5.737, registers 7.206, combinational 7.945) against 19.601 (5.473, 6.759, 7.369), up by 6.6%, the clock's 889/833 | 60.7 mW; 19.601 mW | signoff power, scripts/power_loads.py |
| static IR drop per rail | 3% | 1.67% (worst rail) | 1.61% | signoff ir |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, 0 DRC markers in the judged rules, LVS clean | clean | signoff routing, drc, lvs |
| hand-off LEF and pins | release 1.3's size and pins | 158 x 158 um, 695 signal pins, none differing from release 1.2's floorplan (c7806b1), whose pins release 1.3 kept | equal to release 1.2's | `make compare-lef` |

Figures that rest on the fakeram7_128x64 model, which has a typical view only, are estimates. The block is flat,
so flat timing across a hierarchy does not apply. The exchange link's protocol is model-checked with Murphi
(`make model`, outside CI).

## Closed and open

Each item names the section of the [release history](doc/releases.rst) or the run record that holds its detail.

- Release 2.0 is signed off by run 38 ([runs/37_grade_closing.rst](runs/37_grade_closing.rst)). Run 38 was
  started as `make signoff` in a fresh clone of 45b24df, and three fixes came in while it ran, each pulled into
  the same clone: two to the final stage's ECO (2ee0530 and 6794965) and one to test-masks (9509bd8). Every stage
  up to the detailed route stayed up to date through them, since none touched their inputs. Run 39 repeated it
  as one whole `make signoff` from a fresh clone on a new machine (65a19f6, whose inputs to the flow equal
  9509bd8's): SIGNOFF PASS with runs/signoff.csv unchanged, and `signoff run --release` SIGNOFF PASS
  ([runs/39_release_2_0_repeat.rst](runs/39_release_2_0_repeat.rst)).
- The sequencer's second copy of the brick-pair states took its paths off the repair: the tree before repair
  missed by 74.9 ps with 25 failing endpoints, against run 36's 177.0 ps and 74. It is proved equal to the first
  copy and the sequencer equal at its ports to release 1.3's (`make pair-state-proof`, `make
  sequencer-ports-proof`).
- The unit bounds of the plan were tried and dropped: OpenROAD's global placer computes a negative target density
  for each region and diverges, and bounds set after global placement leave cells beyond the detailed placer's
  reach. Lane 1 still stands in two regions (record of runs 37 and 38, section The unit bounds).
- The transmit output gate's enable was checked against the plan's rule and left as it is; it is not among the
  endpoints under +15 ps at global route.
- One hold cell is a BUFx4: a hold buffer that global route's setup repair resized. No hold repair inserted a cell
  other than the kit's hold buffers.
- The block's hold margin at FF (+8.11 ps) is not timed inside a chip.
- Releases 1.0 to 1.3 are built from clones of their commits, and their lock check now compares with release
  2.0's lock and fails on tb (release history).
- CI passes on clean clones with env -i and an empty HOME: 626 s at c5c4136 beside run 37's detailed route, and
  691 s at 86913a0, the release record, beside run 38's release check, and 592 s at 0734657 on the new machine of
  run 39 (release history, Continuous integration).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator (5.046 and Debian's 5.032 both
run the bench), Icarus Verilog, KLayout,
and Python 3 with NumPy; `make model` also installs Debian's rumur for the Murphi models. Nothing from the ASAP7 kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs, eight jobs side by side: sign-off of the lock, design, bench, coverage and mutants at 833 ps; the bench with assertions (and its failing case); every bench run at 889 and 833 ps with the same cycles (and its failing case); the period sources, each failing without a period; the unit benches and their mutants; the proofs of the sequencer's two pair-state copies and of its ports against release 1.3's (each with its failing case); the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check (and its failing case); the model check and the own checks; the Makefile's variables each assigned once (and its failing case) |
| `make model` | regenerates the test vectors in tests/cases/ from the model, and runs the Murphi models of the exchange link |
| `make model-check` | the model against a floating-point 3D DFT of the whole grid |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each saving its database under build/fft_engine_1g2; a stage runs again only when its own inputs' content changes |
| `make cts`, `make global-route`, `make route`, `make final` | the clock tree, global route, detailed route from the global-route database, and the final database with its ECO stage and the GDS |
| `make cts-unrepaired`, `make paths` | the tree again without timing repair, and the failing setup endpoints by unit and cause at placement, tree and global route (scripts/path_causes.py) |
| `make power` | power reports at idle, partial, full load and with stretched rounds in build/power/, and the ratios checked against their limits |
| `make views`, `make read-views` | the hand-off views in build/views/ (GDS, LEF, Liberty at SS and FF, netlist, SPEF, a stand-alone SDC for each mode), and their read-back in a fresh OpenROAD session as a macro and as a netlist |
| `make bench-assertions` | the twelve bench runs with the RTL's own assertions compiled in, and with `test-bench-assertions` its failing case |
| `make bench-periods` | every bench run at 889 and 833 ps with the same port traffic cycle by cycle and the same cycle counts (with `test-bench-periods` its failing case); `test-period-sources` shows the power script, the SDC and the flow settings failing without a period |
| `make unit-benches`, `make test-unit-benches` | the unit benches of tb/unit on rtl/, and each one failing on a hand-made mutant of its unit |
| `make pair-state-proof`, `make pair-state-mutants` | the sequencer's two pair-state copies equal in every reachable state (k-induction), and the hand-made mutants of the copies, each caught by the bench or proved to change no port (outside CI) |
| `make sequencer-ports-proof` | the sequencer equal to release 1.3's at every output port (k-induction, release 1.3's read from its commit) |
| `make make-vars-check` | checks that the Makefile gives each variable one value, since a recipe reads the last one, even one written below it (release 1.1's first `make signoff` from a fresh clone stopped on such a pair, run 20), and that a copy with a second assignment fails |
| `make mutant-proofs` | the formal proofs that the surviving mutants change no port (outside CI) |
| `make hold-cells` | hold cells by kind of endpoint and by master after the tree, after global route and on the final database, and the placed cells, against the bounds of 1,700 and 48,600 (with `test-hold-cells` its failing case) |
| `make compare-pins`, `make compare-lef` | the final database's die, core and pins, and the hand-off LEF's size and pins, against release 1.2's floorplan, built from commit c7806b1 in a clone of its own (each with its failing case) |
| `make metal-eco ECO_EDITS=script`, `make test-masks` | a metal-only fix on a copy of the final database (eco/metal_only.tcl) with the masks comparison (eco/masks.py), and that comparison failing on a copy of the final GDS with one cell moved by a site |
| `make picture` | the floorplan picture above, from the final database |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run --record` and the project's own checks |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of the engine, one module per file |
| tb/ | the top-level testbench, its router model and AXI4-Lite master (equal to the bench locked for release 2.0); unit benches in tb/unit |
| model/ | the bit-exact model, the issue schedule and the vector generator |
| tests/cases/ | generated vectors (each file says so) |
| constraints/ | SDC by mode (func, shift), the flow's own, and periods.tcl, which reads both periods from the design description |
| flow/ | the ORFS design configuration and the project's Tcl hooks |
| designs/ | the design description, fft_engine_1g2.json |
| formal/ | the mutant proofs, the proof of the two pair-state copies and the sequencer's port proof |
| eco/ | the metal-only ECO session and the masks comparison |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan.rst), the interface, the design review, the integration notes and the release history (releases.rst) |
| runs/ | the table of runs and a record of each run that decided something |
