# fft_engine: distributed 3D FFT engine, ASAP7, 1.125 GHz

The engine computes one node's share of the 3D FFT for the long-range electrostatics of a 512-node
molecular-dynamics machine. Each node holds an 8x8x8 brick of the 64^3 grid (its cyclic share on every axis),
runs three local radix-2 stages per axis on two butterfly lanes, and trades half its brick with a partner node
over the torus router in each exchange round. The block is one flat hard macro in ASAP7 at 889 ps: about 48,000
placed cells (47,911 in release 1.2, spares aside) and eight fakeram7_128x64 macros inside an L-shaped outline whose northeast quarter is left to the router.

![floorplan of run 26, release 1.2](runs/floorplan_1_2.png)

The picture is run 26's final database (release 1.2) drawn by scripts/floorplan_png.py: the L with the router's
notch, the six brick macros in two columns, the two exchange macros under the notch, the standard cells coloured
by unit and the twelve spare-cell clusters in black. The placer put lane 0 through the channel between the brick
columns with the crossbar north of it, where the plan has the crossbar in the channel and lane 0 north of it (gates
without a unit's name take the unit of the logic they drive). The routed GDS of the same run is in
runs/layout_1_2.png; release 1.0's pictures (run 15) are runs/floorplan.png and runs/layout.png. The RTL is frozen, and with it the outline: a
158 um bounding square, 24,964 um2 of die and an L-shaped core of 18,214 um2 (the specification, section RTL
freeze).

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 0af8de1 | the engine as frozen at RTL freeze, routed and closed by the flow | run 16: `make signoff` from a fresh clone of that commit, SIGNOFF PASS (27 checks); `signoff run --release` on its build, SIGNOFF PASS (29 checks) |
| 1.1 (open: one check, a fault of the sign-off command) | 12afd4a | release 1.0 with the credit-overflow ECO: STATUS.credit_overflow (bit 11) and a transmit credit count that no longer wraps, made on release 1.0's final database | run 21: `make signoff` from a fresh clone of that commit, exit 0: release 1.0 SIGNOFF PASS (28 checks), release 1.1 SIGNOFF OPEN (28 checks pass, the rtl check open with "2280 of 8306 registers' next states differ from the RTL" and "246 of 592 macro inputs differ from the RTL", where `--seed 2` proves all six items on the same files), every own check passing on both; `signoff run --release` on its build: release 1.0 SIGNOFF PASS (29 checks), release 1.1 SIGNOFF FAIL on the open rtl item alone (29 checks pass); run 20 repeated by run 21; run 34 rebuilt it on a new machine and the rtl check gave the same counts |
| 1.2 | c6d9973 | the credit-overflow logic in the RTL, built again from RTL: hold repair with the kit's hold buffers, the clock tree's outliers mended, 300 spare cells, synthesis that keeps the RTL's register names; release 1.0's outline, pins and pin order | run 26: `make signoff` from a fresh clone of that commit, exit 0, SIGNOFF PASS (28 checks, lock among them) with an empty pending list and every own check passing; `signoff run --release` on its build, beside the locked limits: SIGNOFF PASS (29 checks, record 28 of 28); run 28 repeats it on this machine |
| 1.3 | c7806b1 | release 1.2 with STATUS.transform_done (bit 12, W1C), made as a metal-only ECO on release 1.2's final database from 16 of its spare cells: no cell added, removed, moved or resized, only M1 to M6 and V1 to V5 changed | run 32: `make signoff` from a fresh clone of that commit, exit 0: release 1.2 SIGNOFF PASS (28 checks) and release 1.3 SIGNOFF PASS (29 checks, frozen and goals among them), both with an empty pending list and every own check passing on both databases; `signoff run --release` on its build, beside the locked limits: release 1.2 SIGNOFF PASS (29 checks, record 28 of 28), release 1.3 SIGNOFF PASS (30 checks, record 28 of 28); run 33 repeats it on a new machine, with the same figures and `--release` results |

A release is found by its commit. Release 1.0 was marked with a tag in its working copy, and tags do not travel
with the repository, so the table above is the record. Release 1.2 is built from RTL that carries the
credit-overflow logic itself. Release 1.1's ECO folder (eco/credit_overflow), its sign-off configuration and its
make targets left main with release 1.2, so release 1.1 is built from a clone of commit 12afd4a.

Release 1.3 is a change on release 1.2's layout, so rtl/, tb/ and release 1.2's sign-off configuration stay
release 1.2's, and `make` on main builds release 1.2. Its RTL and bench changes are patches in eco/transform_done,
applied to copies under build/transform_done/src, and `make signoff` builds release 1.2 from RTL, signs it off,
then makes the ECO on a copy of its final database (`make eco`) and signs that off with
signoff/fft_engine_transform_done.toml. The one change to release 1.2's flow between c6d9973 and release 1.3 is
the ECO stage's worst-slack figure (commit f778498, runs/28_release_1_3.rst), and run 32's release 1.2 database
shows that the change leaves the database as it was. After release 1.3, main's ECO stage also writes a stopped
route's database (57d25e7) and legalizes new cells with a free site on each side (d35ef6e). Neither reaches a
run whose stage needs no buffers, and run 33's final stage, run again with each, gave the same final database
(runs/33_release_1_3_repeat.rst).

## Targets and results

Status: **release 1.3, SIGNOFF PASS** (commit c7806b1). Run 32 is `make signoff` from a fresh clone of that commit with an empty build folder and
an empty HOME: release 1.2 from RTL and its sign-off (SIGNOFF PASS, 28 checks, every figure as run 28 and run 26,
its final DEF, netlist and GDS shapes equal to run 28's), then the ECO on a copy of that final database and its
sign-off. The ECO (eco/transform_done/eco.tcl) used 16 of the register cluster's spares, rewired 43 pins and routed
24 nets again to no violation (28, 1, 0 in three passes); it changed M1 to M6 and V1 to V5 and nothing below
(build/transform_done/masks.txt, in the record). Release 1.3's sign-off passed 29 checks with an empty pending
list: frozen (base layers, clock tree, ports, pins, pin order and outline with 0 changes; cells added, removed,
moved and resized 0), equivalence with the resynthesized patched RTL, rtl with its default draw, gatesim with the
new bench on the final netlist, and every goal: setup +29.01 ps at SS, hold +6.81 ps at FF, clock_skew_ns
68.7 ps, cfg_clk +3.0 ps. Its hand-off LEF equals release 1.2's LEF of the same run in size and pins. The record is
runs/28_release_1_3.rst, with the change list, the masks, and a before-and-after table against release 1.2.
Run 33 is the same command in a fresh clone of ae93f55 on a machine that kept none of these builds: it exited 0
after 2 h 34 min with the same change list, router counts, masks and figures (`--record` left runs/signoff.csv
unchanged), and `signoff run --release` on its build passed for release 1.2 (29 checks) and release 1.3 (30
checks), record 28 of 28 each (runs/33_release_1_3_repeat.rst).

![release 1.3's ECO: used spares and new wiring](runs/eco_1_3_close.png)

The close-up is run 32's final database near the register block's corner, drawn by eco/transform_done/picture.py:
the 16 spare cells that the ECO used in red (the cluster's other nine lie under them), the sequencer cluster's spares in orange and
the wiring that the ECO added in blue (the shapes that the masks comparison counts as added). runs/eco_1_3.png is
the whole die.

Release 1.2, SIGNOFF PASS (commit c6d9973). Run 26 is `make signoff` from a fresh clone of that commit
with an empty build folder and an empty HOME, at 12 threads: synthesis, floorplan, placement, clock tree, a
detailed route that ends with no violation after six passes, the final database with its ECO stage (four cfg_clk
root cells and 18 flops swapped in threshold voltage), the GDS and the hand-off views, `signoff run --record` and
every own check. It exited 0 after 1 h 42 min. Sign-off passed 28 checks with an empty pending list, lock (3 of 3)
and rtl with its default draw among them; frozen, antenna, rebuilt, levels, faults and record have nothing to
judge in such a run. Every release 1.2 goal passed: setup +28.99 ps at SS (goal at least +15), hold +7.58 ps at FF
(at least +3.5), clock_skew_ns 68.7 ps (at most 120), cfg_clk +2.4 ps from core_clk's mean (within 10). The own
checks counted 1,117 hold cells (1,026 after the tree, 91 after global route; release 1.0: 3,452) and 47,911
placed cells with the 300 spares aside (release 1.0: 50,280), and found the final database's die, core and pins
and the hand-off LEF's size and pins equal to release 1.1's. `signoff run --release` on run 26's build, beside the
locked limits, ended in SIGNOFF PASS with 29 checks (lock 3 of 3, record 28 of 28 against the runs/signoff.csv that run 26 wrote, committed with the record). The record is runs/26_release_1_2.rst, with its before-and-after table against
release 1.0.

Release 1.0, SIGNOFF PASS (commit 0af8de1). Run 16 is `make signoff` from a fresh clone
of that commit in an empty folder, at 12 threads: synthesis, floorplan, placement, clock tree, a detailed route
that ends with no violation, the final database with its ECO stage (which timed the block as sign-off does and
found nothing to fix), the GDS and the hand-off views, `signoff run --record` and every own check. It exited 0
after 3 h 52 min. Sign-off passed 27 checks there; lock had nothing to compare in that folder, and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge in such a run. Run 16 repeats run 15 exactly:
its clock-tree database is the same file to the byte, the detailed router counted the same violations on every
pass, the 25 figures that `--record` wrote equal runs/signoff.csv as committed, and every own check printed run
15's figures. `signoff run --release` on run 16's build, from a clone of the same commit beside the locked
limits, ends in SIGNOFF PASS with 29 checks (lock passes, record 27 of 27 compared); frozen, antenna, rebuilt,
levels and faults are not applicable. The record is runs/16_release.rst. A later `make signoff` of commit 78a658d on this
machine left a sign-off report with SIGNOFF PASS and 28 checks, lock passing, and the same figures. Run 20 built
release 1.0 once more from RTL, in a fresh clone on a machine that kept none of the earlier builds, and repeated every figure (SIGNOFF PASS,
28 checks); `signoff run --release` on that build passed with 29 checks.

**Release 1.1, commit 12afd4a, SIGNOFF OPEN on one check that is a fault of the sign-off command.** The
credit-overflow ECO (the specification, Release 1.1) was made on a copy of release 1.0's final database by
eco/credit_overflow/eco.tcl: 62 cells added on free sites, none removed or moved, 47 pins rewired, 71 fill cells
taken out under the new cells and 131 put back, 150 nets routed again incrementally, which ended with no router
violation (run 18; sign-off counts 367 nets whose wiring changed, since the router also moved neighbours' wires).
The ECO timing stage then swapped one flop to RVT for a hold miss of -1.41 ps on the new STATUS read path. Worst
setup at SS is +22.97 ps against +22.9 ps before, and hold at FF +3.33 ps against +3.5 ps. Run 20 is `make
signoff` from a fresh clone: release 1.0 from RTL (SIGNOFF PASS, 28 checks, lock passing; every figure as run 16)
and then the ECO, which repeated run 18 exactly (the same cells, the same router counts pass by pass, the same
swap), its sign-off and every own check on its database. The clone was first made of 6f6aba3, whose Makefile gave
one variable two values so that release 1.0's final stage started the ECO's steps and stopped; 699a522 mends that,
and the run went on in the same clone from release 1.0's final stage (the stages before it were up to date, with
the same inputs). Run 21 is the same command without a stop in a second fresh clone, of 12afd4a (699a522 with
the Makefile check added to CI): it exited 0 after 2 h 14 min and repeated run 20 line for line. Sign-off of release
1.1 passes 28 checks, frozen among them (ports, pins, pin order, outline and
placement kept; cells added 62, removed 0, moved 0 as the plan counted), and equivalence with the resynthesized
patched RTL, but not the rtl check. With its default draw that check pairs and proves every register of the ECO's
logic, but reports "2280 of 8306 registers' next states differ from the RTL" and "246 of 592 macro inputs differ
from the RTL", all outside the ECO's logic. It did so in four runs, the last on a machine that kept none of the
earlier builds, and again in run 34 (runs/33_release_1_3_repeat.rst), a rebuild of 12afd4a on a new machine with the
same sign-off command, tried once more as a fault of the check should be. With `--seed 2` the check proves all six items on the same files, as it does for release 1.0.
Release 1.1's signoff/pending lists the item as a fault of the check ('tool:'), with equivalence and the bench on
the final netlist standing in. The records are runs/17_eco_route.rst (runs 17 to 19) and runs/20_release_1_1.rst (runs 20 and 21).

Release 1.2's flow was judged step by step before its closing run: runs 22 to 25 (runs/22_release_1_2_tree.rst)
took the flow's changes at the clock tree and global route one cause at a time, and run 25, the present flow but
for the fanout bound, passed 27 sign-off checks and failed electrical on one 108-load net's slew at FF (0.3276 ns
against 0.32). Run 26 bounds fanout at 64 loads in the flow's constraints and repairs setup to 15 ps.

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

Release 1.3: signed off by run 32 (SIGNOFF PASS, empty pending list, every own check passing on its database). Review findings R19 to R21 are covered by runs 30 and 31 and by the bench's
transform_done checks (doc/design_review.rst). Its targets are release 1.2's goals, goals of 0 on added, removed,
moved and resized cells, the frozen table and own checks: the masks comparison (eco/transform_done/masks.py, with a
failing copy that moves one cell by a site) and the LEF comparison with release 1.2's LEF of the same run
(scripts/compare_lef.py, with a failing copy that moves one pin by a track). Open or not done for release 1.3:

- The sign-off draw of mutants put none on the new lines. Of 19 mutants of them made by hand (stuck at 0 or 1, or
  inverted, on scratch copies), 18 fail the bench. The one that passes drops the cfg_rst_n term from the helper's
  decode. `make eco-mutant-proofs` proves by k-induction on the patched RTL that it changes no output of fft_regs
  and no value of the flag (formal/mutants/transform_done_clear, 13 of 13 checks as expected). Its opposite
  change, status_write dropped from the decode, fails at the STATUS read data. The proof assumes both resets at
  power-up, as the integration notes require, and function mode (scan_en and test_mode low). The term stays,
  because the decode net that the ECO taps holds it and equivalence pairs the helper's next state with it.
- The ECO's hold delays are spare cells used as delays (an XOR2 and an OR2 with their tied inputs, an AO22 fed on
  all four inputs, a NAND2 on both inputs, inverters), since the register cluster has one BUFx2. Hold at FF is
  +6.81 ps on the flag's read path, against release 1.2's +7.58 ps.
- The STATUS read path and the clear cross between the clocks as the other flags do, with no synchronizer, since
  cfg_clk is core_clk divided by two and both are timed as one family.
- cfg_clk's offset from core_clk's mean rose from +2.4 to +3.0 ps at SS although no clock cell or clock net
  changed. Run 33 traced it (`make eco-clock-sinks`): the new net transform_done_read_data couples 1.2 fF into
  clknet_leaf_1_cfg_clk, the leaf of the register block's control, clear and read-data clock gates, whose
  capacitance rose from 4.18 to 5.15 fF, so every cfg_clk sink arrives 0.13 to 1.35 ps later. Leaf nets carry no
  non-default rule, so a new signal wire may run beside them at the minimum spacing, as release 1.2's wires may.

Release 1.0: every target in the table is met and signed off. What could not be checked is listed in the
integration notes (doc/integration.rst, What was not checked): the SRAM's typical-only model and empty GDS, a kit
without antenna rules, LVS without device extraction, the DRC windows and rules that sign-off does not judge, one
set of RC rules for every corner, static IR drop only, and the block not yet timed inside a chip, where its hold
margin at FF (+3.5 ps) is small.

Release 1.1: the ECO's bench (the overflow sequence and the STATUS bit 11 sweep in test=regs), coverage (99.8%
lines, 99.3% branches), mutants (29 of 30 and 19 of 20; the two survivors are release 1.0's, and `make
mutant-proofs` proves on the patched RTL that they change no port), equivalence with the resynthesized patched
RTL, the frozen table, timing in both modes at SS and FF, routing, DRC and LVS pass in runs 19 and 20, and every
own check passes on its database in runs 20 and 21 (scan shift through 8 chains with 8,657 flops, gating 98.2%, SLVT 7.0%
synthesized and 4.5% final, the reset check on the patched RTL, the final floorplan check, idle 7.8% and partial
56.2% of full load, the read-back of its views, each with its failing case). It is not signed off: the rtl check
fails as a fault of the check (release 1.1's signoff/pending), so `signoff run --release` fails on that open item alone (runs 20
and 21).

Release 1.2: signed off by run 26 (SIGNOFF PASS, empty pending list, every own check passing). Runs 23a, 23d,
25 and 26 cover review findings R16 to R18 (doc/design_review.rst). The release's targets are sign-off goals
(setup at least +15 ps, hold at least +3.5 ps, clock_skew_ns at most 120 ps, cfg_clk within 10 ps of core_clk's
mean) or own checks (scripts/hold_cells.tcl: at most 1,700 hold cells and 48,600 placed cells, spares aside;
scripts/compare_pins.tcl: the final database's die, core and pins and the hand-off LEF's size and pins against
release 1.1's floorplan built again from its commit). Open or not done for release 1.2:

- The hand-off LEF was compared with release 1.1's die and pins, not with release 1.1's LEF file, which only a
  full run of release 1.1's ECO would write again. Release 1.3's LEF is compared with release 1.2's LEF file.
- The ECO stage's route half (buffers and incremental routing on the routed block) routed 58 nets with 27 hold
  buffers to no violation on a copy of run 23d's database with a stiffer hold uncertainty (run 23e). On a copy of
  run 26's final database with core_clk's hold uncertainty raised to 16 ps (run 27) it inserted 337 hold buffers,
  routed 672 nets again and stopped, as it must, on 19 M2 markers that stayed where they were when their 32 nets
  were routed again twice (run 27a, a change taken back); their cause was not found. Run 26 itself needed only
  the stage's threshold-voltage swaps. The runs are in runs/26_release_1_2.rst. Since commit 57d25e7 the stage's
  route writes its database when it stops, and run 35 (run 27 again on run 33's build) showed 17 of the 19
  markers inside new hold buffers that the legalizer had put hard against kept cells. Since commit d35ef6e new and
  resized cells keep a free site on each side, and run 35b routed the same 337 buffers and 672 nets to no
  violation and passed the stage (runs/33_release_1_3_repeat.rst). The change is on main, after release 1.3's
  commit; run 33's final stage, run again with it, gave the same final database, since that stage needs no buffers.
  No full `make signoff` has run with it, and run 35b was judged by the stage's timing only.
- The ECO stage's fix session printed a setup figure near -1 ns after many swaps (runs 16, 23e and 27). It was a
  stale value of OpenSTA's running worst slack after replace_cell (runs/28_release_1_3.rst), and the stage now takes
  the figure from the worst path end (commit f778498).
- The flow's global-route hold repair uses BUFx2 (91 on run 26), since the flow's global-route step sets the cells
  it may use again before its repair.
- Full-load standard-cell power is 19.60 mW against release 1.0's 19.46 mW: the clock network rose by 0.30 mW and
  combinational power fell by 0.22 mW (run 26's record, by group).
- The placer split lane 0 and lane 1 each into two regions (runs/floorplan_1_2.png).
- The hold margin at FF is +7.58 ps at sign-off; the block's hold inside a chip is not timed here.

CI (`.ci/run` on a clean clone with an empty HOME) exited 0 after 463 s at b35b7ec and 468 s at 7c4c568, beside
runs 24 and 25, after 485 s at 77ce7a3, after 520 s at bd28bbb (release 1.2's flow), after 536 s at 28ae4a9, after
520 s at d95cae4 (with release 1.3's design and bench on the patched copies) and after 430 s at f5ce3f4 (the release record).
On the new machine of run 33 it exited 0 after 590 s at ae93f55 (beside runs 33 and 34, with `env -i`) and after
460 s at 26424b7 and 464 s at ef7e34e (alone).

Known weaknesses of release 1.0, left as they are there (release 1.2 mends the first three, and its own ECO stage carries the fourth's fix):

- Repair after the tree still adds about 3,300 hold buffers (46,814 to 50,099 cells). Balancing the gated branches
  halved their spread but not this count, which the flow's hold margin of 12 ps sets on short register-to-register
  paths, input ports and scan paths.
- Sign-off's clock_skew_ns, the range of all sink arrivals, is 158 ps (run 14: 116), set by two late registers
  (u_core_reset.stage1 and u_twiddle.valid_fold, 461 and 456 ps). Both hang behind two slew-repair buffers
  in series on one leaf of ungated registers, which the tree gathered from across the die (from 43, 11 to
  102, 74 um). Their paths have over 370 ps of setup slack and hold passes; the specification gives the range no
  limit.
- The cfg_clk root buffers stopped 16 ps past core_clk's mean at SS (the last BUFx4 added more than was missing).
- Release 1.0's ECO stage still carries the buffer and reroute half that stalled at 660 violations
  (runs/16_eco_route_trial.rst). Run 17 found the cause: the detailed router judges the kept wiring of the clock
  tree's nets under their non-default rule (run 17b, with the rules held off, routes the unchanged database with no
  violation). Release 1.1's ECO session holds those rules off while it routes and
  routed clean; release 1.0's flow/scripts/eco_route.tcl is frozen with the release and does not, so a miss there
  that threshold-voltage swaps cannot mend still needs a new run of the route stage.
- The new STATUS read path from the core-domain flag into the cfg-domain read data had the one hold miss of the
  ECO (-1.41 ps at FF before a swap), and release 1.1's FF hold margin is +3.33 ps.
- CI: `.ci/run` on a clean clone with an empty HOME exited 0 after 1,030 s (17 min) at commit 1c4b266 on a quiet
  machine, after 736 s at 6f6aba3 on the machine of run 20 (beside that run's clock tree and routing) and after 445 s at
  b42296b there on an idle machine, and after 1,146 s at 0f9b2e2 with other checks running beside it, against 1,542 s before. The flow's metrics reports are skipped in CI only (placed database byte-identical), and the
  checks run eight at a time with the side checks at lower priority. The 20-minute aim holds only while no other
  large job shares the machine (1,381 s to 1,450 s beside an 8-thread router job).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator (5.046 and Debian's 5.032 both
run the bench), Icarus Verilog, KLayout,
and Python 3 with NumPy; `make model` also installs Debian's rumur for the Murphi models. Nothing from the ASAP7 kit is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs, eight jobs side by side: sign-off of the lock, design, bench, coverage and mutants, and of release 1.3's design and bench on the patched copies; the bench with assertions (and its failing case); the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check (and its failing case); the model check and the own checks; the Makefile's variables each assigned once (and its failing case) |
| `make model` | regenerates the test vectors in tests/cases/ from the model, and runs the Murphi models of the exchange link |
| `make model-check` | the model against a floating-point 3D DFT of the whole grid |
| `make cts`, `make route`, `make final` | the clock tree, routing, and the final database with its ECO stage and the GDS |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each saving its database under build/; a stage runs again only when its own inputs' content changes |
| `make power` | power reports at idle, partial, full load and with stretched rounds in build/power/, and the ratios checked against their limits |
| `make views`, `make read-views` | the hand-off views in build/views/ (GDS, LEF, Liberty at SS and FF, netlist, SPEF, a stand-alone SDC for each mode), and their read-back in a fresh OpenROAD session as a macro and as a netlist |
| `make bench-assertions` | the twelve bench runs with the RTL's own assertions compiled in (the sign-off bench check builds without them), and with `test-bench-assertions` its failing case |
| `make make-vars-check` | checks that the Makefile gives each variable one value, since a recipe reads the last one, even one written below it (release 1.1's first `make signoff` from a fresh clone stopped on such a pair, run 20), and that a copy with a second assignment fails |
| `make mutant-proofs` | the formal proofs that the surviving mutants change no port (outside CI) |
| `make eco-mutant-proofs` | the same proofs on release 1.3's patched RTL, with the proof on the clear decode of transform_done (outside CI) |
| `make eco-clock-sinks` | clock sink arrivals at SS of release 1.2's and release 1.3's sign-off timing compared by clock and sink, with cfg_clk's offset (after `make signoff`) |
| `make hold-cells` | hold cells by kind of endpoint after the tree, after global route and on the final database, and the placed cells, against release 1.2's bounds (with `test-hold-cells` its failing case) |
| `make compare-pins` | the final database's die, core and pins against release 1.1's floorplan, built from its commit (with `test-compare-pins` its failing case) |
| `make compare-lef` | the hand-off LEF's size and pins (build/views, after `make views`) against release 1.1's die and pins from the same floorplan (with `test-compare-lef` its failing case) |
| `make picture` | the floorplan picture above, from the final database |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run --record` and the project's own checks, for release 1.2 and then for release 1.3 |
| `make eco` | release 1.3's ECO on a copy of the final database (build/transform_done/start.odb): eco/transform_done/eco.tcl rewires the spares and routes the edited nets, the flow's final report and the GDS follow, and eco/transform_done/masks.py lists the changed layers (build/transform_done/masks.txt) |
| `make eco-sources`, `make eco-synth` | the patched copies of the RTL and bench under build/transform_done/src, and their synthesis, which equivalence compares with |
| `make eco-signoff` | release 1.3's views, `signoff run signoff/fft_engine_transform_done.toml --record` and the own checks on its database, with `eco-compare-lef` (the LEF against release 1.2's), `test-eco-masks` and the picture |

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
| eco/transform_done/ | release 1.3's RTL and bench patches, design description, ECO session, masks comparison and picture |
