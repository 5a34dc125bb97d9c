# fft_engine: distributed 3D FFT engine, ASAP7, 1.125 GHz

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7 at 889 ps: about 48,000
placed cells (47,911 in release 1.2, spares aside) and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left to the router.

![floorplan of run 26, release 1.2](runs/floorplan_1_2.png)

Run 26's final database (release 1.2), drawn by scripts/floorplan_png.py: the L with the router's notch, the six
brick macros in two columns, the two exchange macros under the notch, the standard cells coloured by unit and the
twelve spare-cell clusters in black. The RTL is frozen, and with it the outline: a 158 um bounding square,
24,964 um2 of die and an L-shaped core of 18,214 um2 (the specification, section RTL freeze).

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 0af8de1 | the engine as frozen at RTL freeze, routed and closed by the flow | run 16, SIGNOFF PASS (27 checks), and `signoff run --release` on its build, SIGNOFF PASS (29 checks) |
| 1.1 | 12afd4a | release 1.0 with the credit-overflow ECO (STATUS.credit_overflow, bit 11), made on release 1.0's final database | not signed off, since run 21 leaves the rtl check open as a fault of the sign-off command, with every other check passing |
| 1.2 | c6d9973 | the credit-overflow logic in the RTL, built again from RTL with 300 spare cells, in release 1.0's outline and pins | run 26, SIGNOFF PASS (28 checks) with an empty pending list, and `signoff run --release` SIGNOFF PASS (29 checks) |
| 1.3 | c7806b1 | release 1.2 with STATUS.transform_done (bit 12, W1C), a metal-only ECO from 16 of release 1.2's spare cells | run 32, SIGNOFF PASS for releases 1.2 and 1.3 with empty pending lists, repeated on a new machine by run 33 |

A release is found by its commit, and each one's full sign-off record is in the [release history](doc/releases.rst).
Release 1.1 is built from a clone of commit 12afd4a. `make` on main builds release 1.2, and `make signoff` builds
release 1.2 from RTL and then release 1.3 as an ECO on a copy of its final database.

## Targets and results

Status: **release 1.3, SIGNOFF PASS** (commit c7806b1, run 32, record
[runs/28_release_1_3.rst](runs/28_release_1_3.rst)). Release 1.2 is signed off by run 26
([runs/26_release_1_2.rst](runs/26_release_1_2.rst)) and release 1.0 by run 16
([runs/16_release.rst](runs/16_release.rst)). Release 1.1 is not signed off, because its rtl check fails as a fault
of the sign-off command ([runs/20_release_1_1.rst](runs/20_release_1_1.rst)).

| target | limit | release 1.3 (run 32) | release 1.2 (run 26) | release 1.0 (run 16, equal to run 15; runs 20 and 21 repeat every figure but the mutant counts) | check |
|---|---|---|---|---|---|
| forward transform, 8 nodes per axis, partners within 150 cycles | at most 2,800 cycles | 2,767 cycles between transforms, CYCLES register 2,762 | 2,767 cycles between transforms, CYCLES register 2,762 | 2,767 cycles between transforms, CYCLES register 2,762 | signoff goals, test=workload |
| bit-exact against the model | every beat and flit | 12 bench runs pass, test=regs with the transform_done checks; gate level on the synthesized and final netlists, 24 of 24 | 12 bench runs pass; gate level on the synthesized and final netlists, 24 of 24 | 12 bench runs pass; gate level on the synthesized and final netlists, 24 of 24 | signoff bench, gatesim |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass: 99.8% lines, 99.3% branches; mutants 30 of 30 and 19 of 20 (survivor 110); no mutant of the draw fell on the new lines, and 18 of 19 hand-made mutants of them fail the bench, and the one left is proved to change no port (`make eco-mutant-proofs`) | pass: 99.8% lines, 99.3% branches; mutants 30 of 30 caught (the check set 4 aside by its rule and judged 2 equivalent, mutant 13 among them) and 19 of 20 (survivor 110, as in releases 1.0 and 1.1) | pass; mutants 28 of 30 and 19 of 20, the three survivors proved to change no port (`make mutant-proofs`); 29 of 30 in run 20 and 30 of 30 in run 21, where the check set mutant 15 aside by its own rule and judged mutant 13 a survivor in one run and equivalent in the other | signoff coverage, mutants |
| core_clk | 889 ps at SS with 5% OCV, extracted | setup +29.01 ps at SS; hold +6.81 ps at FF and +25.1 ps at SS, in func and shift | setup +28.99 ps at SS; hold +7.58 ps at FF and +25.0 ps at SS, in func and shift | setup +22.9 ps at SS; hold +3.5 ps at FF and +17.3 ps at SS, in func and shift | signoff slack |
| port registers near their clock's mean | 44.45 ps (5% of the period) | 19.2 ps | 19.2 ps | 26.4 ps | signoff clocks |
| clock-pin slew | 60 ps at TT | 43.6 ps | 43.6 ps | 37.5 ps | signoff clocks |
| die area (outline fixed at RTL freeze) | at most 24,964 um2 | 24,964 um2, release 1.2's outline (frozen) | 24,964 um2, the same square and L | 24,964 um2, the 158 um square around the L | signoff goals |
| utilization over the L at first placement | 53% | release 1.2's cells and places (frozen) | 53.4%; 56.1% on the final database; signoff reads 42.1% of the square | 53.3%; 56.7% on the final database, which has no bound; signoff reads 42.5% of the square | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells | 7.1% in the patched RTL's own synthesis (the netlist that equivalence compares with), 4.7% final | 8.4% synthesized, 4.7% final | 8.4% synthesized, 4.5% final | scripts/vt_share.py |
| flops behind clock gates | at least 90% | 98.2% synthesized, 98.0% final (the two used spare flops are ungated, as before) | 98.2% synthesized, 98.0% final (the 24 spare flops are ungated) | 98.2% in the synthesized and final netlists | scripts/gating_share.py |
| scan chains | 8, each shifting, lockup latches where the clock changes | 8 chains holding all 8,681 scan flops, the two used spare flops in their places | 8 chains holding all 8,681 scan flops (the 24 spare flops among them), 6 lockup latches | 8 chains holding all 8,654 scan flops, 6 lockup latches | scripts/scan_shift_check.py |
| idle power | at most 15% of full load | 8.2% of full-load standard-cell power | 8.2% of full-load standard-cell power | 7.8% of full-load standard-cell power | scripts/power_loads.py |
| partial-load power | at most 60% of full load | 56.4%; stretched rounds 81.7%, no target | 56.4%; stretched rounds 81.7%, no target | 56.2%; stretched rounds 81.7%, no target | scripts/power_loads.py |
| full-load power | reported | 60.7 mW at TT on test=workload; standard cells 19.601 mW, by group beside release 1.2's in runs/28_release_1_3.rst | 60.7 mW at TT on test=workload, 41.4 mW of it the macros (estimate); standard cells 19.60 mW against 19.46 | 60.6 mW at TT on test=workload, 41.4 mW of it the macros (estimate) | signoff power |
| static IR drop per rail | 3% | 1.61% (worst rail) | 1.61% (worst rail) | 1.64% (worst rail) | signoff ir |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in the judged rules, LVS clean | 0 router violations, 0 DRC markers in the judged rules, LVS clean | 0 router violations, 0 DRC markers in the judged rules, LVS clean | signoff routing, drc, lvs |
| clock_skew_ns; cfg_clk against core_clk's mean | at most 120 ps; within 10 ps (goals of releases 1.2 and 1.3) | 68.7 ps; +3.0 ps | 68.7 ps; +2.4 ps | 158 ps; +16 ps | signoff goals |
| cells added, removed, moved, resized | 0 each (release 1.3) | 0, 0, 0, 0; the wiring of 240 nets changed | (a rebuild) | (the first build) | signoff frozen, goals |
| base layers, clock tree, ports, pins, pin order, outline | kept (release 1.3) | kept; masks changed: M1 to M6 and V1 to V5 only, all 112,865 cell instances of the GDS in place | (a rebuild) | (the first build) | signoff frozen, eco/transform_done/masks.py |
| hand-off LEF | the release before's size and pins | equal to release 1.2's LEF of the same run | equal to release 1.1's die and pins | (the first) | scripts/compare_lef.py, scripts/compare_pins.tcl |

Figures that rest on the fakeram7_128x64 model, which has a typical view only, are estimates. The block is flat,
so flat timing across a hierarchy does not apply. The exchange link's protocol is model-checked with Murphi
(`make model`, outside CI).

## Closed and open

Each item names the section of the [release history](doc/releases.rst) or the run record that holds its detail.

- Release 1.3 is signed off by run 32, and run 33 repeats it on a new machine with the same figures (release
  history, Release 1.3; [runs/33_release_1_3_repeat.rst](runs/33_release_1_3_repeat.rst)).
- Release 1.2 is signed off by run 26, with its hold cells cut to 1,117 and its clock range to 68.7 ps (release
  history, Release 1.2).
- Release 1.0 is signed off by run 16. What could not be checked is listed in the integration notes, section What
  was not checked, and its known weaknesses in the release history, Release 1.0.
- Release 1.1 is not signed off. The rtl check reports registers and macro inputs that differ from the RTL, all
  outside the ECO's logic. With `--seed 2` it proves every item on the same files (release history, Release 1.1).
- No mutant of the sign-off draw fell on release 1.3's new lines. Of 19 made by hand, 18 fail the bench and the
  last is proved to change no port (release history, Release 1.3).
- cfg_clk's offset from core_clk's mean rose from +2.4 to +3.0 ps in release 1.3 with no clock change, through
  coupling from one new net into a cfg_clk leaf (release history, Release 1.3).
- The ECO stage on main keeps a free site beside new cells and then routed 337 hold buffers clean (run 35b), but
  no full `make signoff` has run with it yet (release history, Release 1.2).
- The flow's global-route hold repair still uses BUFx2, and the placer split each lane into two regions (release
  history, Release 1.2).
- The block's hold margin at FF (+6.81 ps in release 1.3) is not timed inside a chip.
- CI passes in 464 s on a clean clone at ef7e34e, and in 490 s at 78979a1 with the 1.2 GHz grade's checks added.
  The 20-minute aim holds only while no other large job shares the machine (release history, Continuous
  integration).

## Release 2.0, the 1.2 GHz grade (in work)

Release 2.0 is a faster grade of the engine, with core_clk at 833 ps (1.2 GHz) and cfg_clk at 1,666 ps, release
1.3's function and release 1.2's outline and pins (the specification, section Release 2.0). It is in work and not
signed off. Its sign-off configuration is signoff/fft_engine_1g2.toml, with the grade's locked limits, its design
description designs/fft_engine_1g2.json (for now release 1.3's patched RTL and bench) and its constraints in
constraints/fft_engine_1g2.

This first step measured, before any change (record [runs/36_grade_trial.rst](runs/36_grade_trial.rst)):

- The bench takes core_clk's period from each run's `+period_ns`. All twelve runs pass at 889 and 833 ps on release
  1.2's design and on the grade's, with the same port traffic cycle by cycle and 2,767 cycles between transforms
  (`make bench-periods`), and `signoff run signoff/fft_engine_1g2.toml --only lock,design,bench` passes at 833 ps.
- Run 36 took release 1.3's RTL through release 1.2's floorplan and flow at 833 ps. Before timing repair the tree
  missed by 177 ps, with 74 failing endpoints, 56 of them in the sequencer and none launched by a macro. After
  repair, global route had no overflow and the flow's worst slack was +15.5 ps (period_min 817.5 ps), with SLVT at
  3.5% of cells, 1,361 hold cells and 48,273 placed cells.
- The worst paths start at the sequencer's brick-pair state, which the placer put in the brick channel beside the
  crossbar, far from the sequencer's clock gates at the corner. Lane 1 stands in two regions, but none of its paths
  failed. The record lists the RTL and floorplan changes that would take load off the repair.
- For this grade the router must return partner data within 150 cycles of 833 ps, 125 ns (integration notes,
  section Router).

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
