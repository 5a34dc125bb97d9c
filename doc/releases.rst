===============
Release history
===============

The fft_engine is one flat hard macro in ASAP7, handed to the chip as one block. It has had four releases at
889 ps and release 2.0, the 1.2 GHz grade at 833 ps. Every release keeps release 1.0's outline, pins
and pin order, so each one drops into the chip's floorplan unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 9 33 50

   * - release
     - commit
     - what it holds
     - signed off by
   * - 1.0
     - 0af8de1
     - the engine as frozen at RTL freeze, routed and closed by the flow
     - run 16: ``make signoff`` from a fresh clone of that commit, SIGNOFF PASS (27 checks);
       ``signoff run --release`` on its build, SIGNOFF PASS (29 checks)
   * - 1.1 (open: one check, a fault of the sign-off command)
     - 12afd4a
     - release 1.0 with the credit-overflow ECO: STATUS.credit_overflow (bit 11) and a transmit credit count that
       no longer wraps, made on release 1.0's final database
     - run 21: ``make signoff`` from a fresh clone of that commit, exit 0: release 1.0 SIGNOFF PASS (28 checks),
       release 1.1 SIGNOFF OPEN (28 checks pass, the rtl check open with "2280 of 8306 registers' next states
       differ from the RTL" and "246 of 592 macro inputs differ from the RTL", where ``--seed 2`` proves all six
       items on the same files), every own check passing on both; ``signoff run --release`` on its build: release
       1.0 SIGNOFF PASS (29 checks), release 1.1 SIGNOFF FAIL on the open rtl item alone (29 checks pass); run 20
       repeated by run 21; run 34 rebuilt it on a new machine and the rtl check gave the same counts
   * - 1.2
     - c6d9973
     - the credit-overflow logic in the RTL, built again from RTL: hold repair with the kit's hold buffers, the
       clock tree's outliers mended, 300 spare cells, synthesis that keeps the RTL's register names; release 1.0's
       outline, pins and pin order
     - run 26: ``make signoff`` from a fresh clone of that commit, exit 0, SIGNOFF PASS (28 checks, lock among
       them) with an empty pending list and every own check passing; ``signoff run --release`` on its build, beside
       the locked limits: SIGNOFF PASS (29 checks, record 28 of 28); run 28 repeats it on this machine
   * - 1.3
     - c7806b1
     - release 1.2 with STATUS.transform_done (bit 12, W1C), made as a metal-only ECO on release 1.2's final
       database from 16 of its spare cells: no cell added, removed, moved or resized, only M1 to M6 and V1 to V5
       changed
     - run 32: ``make signoff`` from a fresh clone of that commit, exit 0: release 1.2 SIGNOFF PASS (28 checks) and
       release 1.3 SIGNOFF PASS (29 checks, frozen and goals among them), both with an empty pending list and every
       own check passing on both databases; ``signoff run --release`` on its build, beside the locked limits:
       release 1.2 SIGNOFF PASS (29 checks, record 28 of 28), release 1.3 SIGNOFF PASS (30 checks, record 28 of
       28); run 33 repeats it on a new machine, with the same figures and ``--release`` results
   * - 2.0
     - 9509bd8
     - the 1.2 GHz grade, with core_clk at 833 ps and cfg_clk at 1,666 ps, release 1.3's function with
       STATUS.transform_done in the RTL, built again from RTL with a second copy of the sequencer's brick-pair
       states, hold repair with the kit's hold buffers at every stage and 324 spare cells, in release 1.0's
       outline, pins and pin order
     - run 38: ``make signoff`` in a clone of the release, SIGNOFF PASS (28 checks, lock among them) with an
       empty pending list and every own check passing; ``signoff run --release`` on its build, beside the locked
       limits: SIGNOFF PASS (29 checks, lock passing, record 28 of 28)

A release is found by its commit. Release 1.0 was marked with a tag in its working copy, and tags do not travel
with the repository, so the table above is the record. Release 1.2 is built from RTL that carries the
credit-overflow logic itself. Release 1.1's ECO folder (eco/credit_overflow), its sign-off configuration and its
make targets left main with release 1.2, so release 1.1 is built from a clone of commit 12afd4a. The README's table
of targets gives every signed-off release's measured figures beside the limits.

``make`` on main now builds release 2.0. Release 1.2's sign-off configuration and release 1.3's ECO folder and
configuration have left main, so releases 1.0 to 1.3 are each built from a clone of their commit (0af8de1,
12afd4a, c6d9973 and c7806b1), with the make targets that the commit's README names. In such a clone the lock
check compares the release's files with release 2.0's lock, so it fails on tb, which release 2.0 changed, as
release 1.0's failed on rtl in run 34.

Release 1.0
===========

Release 1.0 is the engine as frozen at RTL freeze, routed and closed by the flow. Its pictures come from run 15.
runs/floorplan.png is the floorplan and runs/layout.png the routed GDS.

Sign-off
--------

Release 1.0 is signed off with SIGNOFF PASS at commit 0af8de1. Run 16 is ``make signoff`` from a fresh clone of
that commit in an empty folder, at 12 threads: synthesis, floorplan, placement, clock tree, a detailed route that
ends with no violation, the final database with its ECO stage (which timed the block as sign-off does and found
nothing to fix), the GDS and the hand-off views, ``signoff run --record`` and every own check. It exited 0 after
3 h 52 min. Sign-off passed 27 checks there. Lock had nothing to compare in that folder, and frozen, antenna,
rebuilt, levels, faults and record have nothing to judge in such a run.

Run 16 repeats run 15 exactly. Its clock-tree database is the same file to the byte, the detailed router counted
the same violations on every pass, the 25 figures that ``--record`` wrote equal runs/signoff.csv as committed, and
every own check printed run 15's figures. ``signoff run --release`` on run 16's build, from a clone of the same
commit beside the locked limits, ends in SIGNOFF PASS with 29 checks (lock passes, record 27 of 27 compared).
Frozen, antenna, rebuilt, levels and faults are not applicable. The record is runs/16_release.rst.

A later ``make signoff`` of commit 78a658d on this machine left a sign-off report with SIGNOFF PASS and 28 checks,
lock passing, and the same figures. Run 20 built release 1.0 once more from RTL, in a fresh clone on a machine that
kept none of the earlier builds, and repeated every figure (SIGNOFF PASS, 28 checks). ``signoff run --release`` on
that build passed with 29 checks. Runs 20 and 21 repeat every figure of run 16 but the mutant counts.

Closed and open
---------------

Every target in the README's table is met and signed off. What could not be checked is listed in the integration
notes (section What was not checked): the SRAM's typical-only model and empty GDS, a kit without antenna rules, LVS
without device extraction, the DRC windows and rules that sign-off does not judge, one set of RC rules for every
corner, static IR drop only, and the block not yet timed inside a chip, where its hold margin at FF (+3.5 ps) is
small.

Known weaknesses
----------------

These weaknesses of release 1.0 are left as they are there. Release 1.2 mends the first three, and its own ECO
stage carries the fourth's fix.

- Repair after the tree still adds about 3,300 hold buffers (46,814 to 50,099 cells). Balancing the gated branches
  halved their spread but not this count, which the flow's hold margin of 12 ps sets on short register-to-register
  paths, input ports and scan paths.
- Sign-off's clock_skew_ns, the range of all sink arrivals, is 158 ps (run 14: 116), set by two late registers
  (u_core_reset.stage1 and u_twiddle.valid_fold, 461 and 456 ps). Both hang behind two slew-repair buffers in
  series on one leaf of ungated registers, which the tree gathered from across the die (from 43, 11 to 102, 74 um).
  Their paths have over 370 ps of setup slack and hold passes. The specification gives the range no limit.
- The cfg_clk root buffers stopped 16 ps past core_clk's mean at SS (the last BUFx4 added more than was missing).
- Release 1.0's ECO stage still carries the buffer and reroute half that stalled at 660 violations
  (runs/16_eco_route_trial.rst). Run 17 found the cause. The detailed router judges the kept wiring of the clock
  tree's nets under their non-default rule (run 17b, with the rules held off, routes the unchanged database with no
  violation). Release 1.1's ECO session holds those rules off while it routes and routed clean. Release 1.0's
  flow/scripts/eco_route.tcl is frozen with the release and does not, so a miss there that threshold-voltage swaps
  cannot mend still needs a new run of the route stage.

Release 1.1
===========

Release 1.1 is release 1.0 with the credit-overflow ECO: STATUS.credit_overflow (bit 11) and a transmit credit
count that no longer wraps, made on release 1.0's final database. It stands at commit 12afd4a with SIGNOFF OPEN on
one check that is a fault of the sign-off command, so it is not signed off.

The ECO
-------

The credit-overflow ECO (the fft_engine specification, section Release 1.1) was made on a copy of release 1.0's
final database by eco/credit_overflow/eco.tcl. It added 62 cells on free sites, removed or moved none, rewired 47
pins, took 71 fill cells out under the new cells and put 131 back, and routed 150 nets again incrementally, which
ended with no router violation (run 18). Sign-off counts 367 nets whose wiring changed, since the router also moved
neighbours' wires. The ECO timing stage then swapped one flop to RVT for a hold miss of -1.41 ps on the new STATUS
read path. Worst setup at SS is +22.97 ps against +22.9 ps before, and hold at FF +3.33 ps against +3.5 ps.

Sign-off
--------

Run 20 is ``make signoff`` from a fresh clone. It built release 1.0 from RTL (SIGNOFF PASS, 28 checks, lock
passing, every figure as run 16) and then the ECO, which repeated run 18 exactly (the same cells, the same router
counts pass by pass, the same swap), its sign-off and every own check on its database. The clone was first made of
6f6aba3, whose Makefile gave one variable two values, so that release 1.0's final stage started the ECO's steps and
stopped. 699a522 mends that, and the run went on in the same clone from release 1.0's final stage (the stages
before it were up to date, with the same inputs). Run 21 is the same command without a stop in a second fresh
clone, of 12afd4a (699a522 with the Makefile check added to CI). It exited 0 after 2 h 14 min and repeated run 20
line for line.

Sign-off of release 1.1 passes 28 checks, frozen among them (ports, pins, pin order, outline and placement kept,
with cells added 62, removed 0 and moved 0 as the plan counted), and equivalence with the resynthesized patched
RTL, but not the rtl check. With its default draw that check pairs and proves every register of the ECO's logic,
but reports "2280 of 8306 registers' next states differ from the RTL" and "246 of 592 macro inputs differ from the
RTL", all outside the ECO's logic. It did so in four runs, the last on a machine that kept none of the earlier
builds, and again in run 34 (runs/33_release_1_3_repeat.rst), a rebuild of 12afd4a on a new machine with the same
sign-off command, tried once more as a fault of the check should be. With ``--seed 2`` the check proves all six
items on the same files, as it does for release 1.0. Release 1.1's signoff/pending lists the item as a fault of the
check ('tool:'), with equivalence and the bench on the final netlist standing in. The records are
runs/17_eco_route.rst (runs 17 to 19) and runs/20_release_1_1.rst (runs 20 and 21).

Closed and open
---------------

The ECO's bench (the overflow sequence and the STATUS bit 11 sweep in test=regs), coverage (99.8% lines, 99.3%
branches), mutants (29 of 30 and 19 of 20, where the two survivors are release 1.0's, and ``make mutant-proofs``
proves on the patched RTL that they change no port), equivalence with the resynthesized patched RTL, the frozen
table, timing in both modes at SS and FF, routing, DRC and LVS pass in runs 19 and 20. Every own check passes on
its database in runs 20 and 21, each with its failing case:

- scan shift through 8 chains with 8,657 flops
- gating 98.2%
- SLVT 7.0% synthesized and 4.5% final
- the reset check on the patched RTL
- the final floorplan check
- idle 7.8% and partial 56.2% of full load
- the read-back of its views

It is not signed off. The rtl check fails as a fault of the check (release 1.1's signoff/pending), so
``signoff run --release`` fails on that open item alone (runs 20 and 21).

The new STATUS read path from the core-domain flag into the cfg-domain read data had the one hold miss of the ECO
(-1.41 ps at FF before a swap), and release 1.1's FF hold margin is +3.33 ps.

Release 1.2
===========

Release 1.2 has the credit-overflow logic in the RTL and is built again from RTL. It brings hold repair with the
kit's hold buffers, the clock tree's outliers mended, 300 spare cells, and synthesis that keeps the RTL's register
names, in release 1.0's outline, pins and pin order.

Flow changes before the closing run
-----------------------------------

Release 1.2's flow was judged step by step before its closing run. Runs 22 to 25 (runs/22_release_1_2_tree.rst)
took the flow's changes at the clock tree and global route one cause at a time, and run 25, the present flow but
for the fanout bound, passed 27 sign-off checks and failed electrical on one 108-load net's slew at FF (0.3276 ns
against 0.32). Run 26 bounds fanout at 64 loads in the flow's constraints and repairs setup to 15 ps.

Sign-off
--------

Release 1.2 is signed off with SIGNOFF PASS at commit c6d9973. Run 26 is ``make signoff`` from a fresh clone of
that commit with an empty build folder and an empty HOME, at 12 threads: synthesis, floorplan, placement, clock
tree, a detailed route that ends with no violation after six passes, the final database with its ECO stage (four
cfg_clk root cells and 18 flops swapped in threshold voltage), the GDS and the hand-off views,
``signoff run --record`` and every own check. It exited 0 after 1 h 42 min. Sign-off passed 28 checks with an empty
pending list, lock (3 of 3) and rtl with its default draw among them. Frozen, antenna, rebuilt, levels, faults and
record have nothing to judge in such a run.

Every release 1.2 goal passed: setup +28.99 ps at SS (goal at least +15), hold +7.58 ps at FF (at least +3.5),
clock_skew_ns 68.7 ps (at most 120), cfg_clk +2.4 ps from core_clk's mean (within 10). The own checks counted 1,117
hold cells (1,026 after the tree, 91 after global route, against 3,452 in release 1.0) and 47,911 placed cells with
the 300 spares aside (release 1.0: 50,280), and found the final database's die, core and pins and the hand-off
LEF's size and pins equal to release 1.1's.

``signoff run --release`` on run 26's build, beside the locked limits, ended in SIGNOFF PASS with 29 checks (lock 3
of 3, record 28 of 28 against the runs/signoff.csv that run 26 wrote, committed with the record). Run 28 repeats it
on this machine. The record is runs/26_release_1_2.rst, with its before-and-after table against release 1.0.

The README's floorplan picture, runs/floorplan_1_2.png, is run 26's final database. The placer put lane 0 through
the channel between the brick columns with the crossbar north of it, where the specification's floorplan has the
crossbar in the channel and lane 0 north of it (gates without a unit's name take the unit of the logic they drive).
The routed GDS of the same run is in runs/layout_1_2.png.

Closed and open
---------------

Release 1.2 is signed off by run 26 (SIGNOFF PASS, empty pending list, every own check passing). Runs 23a, 23d, 25
and 26 cover review findings R16 to R18 (Design review). The release's targets are sign-off goals (setup at least
+15 ps, hold at least +3.5 ps, clock_skew_ns at most 120 ps, cfg_clk within 10 ps of core_clk's mean) or own
checks. scripts/hold_cells.tcl holds the block to at most 1,700 hold cells and 48,600 placed cells, spares aside.
scripts/compare_pins.tcl compares the final database's die, core and pins and the hand-off LEF's size and pins
against release 1.1's floorplan built again from its commit.

These items are open or not done for release 1.2:

- The hand-off LEF was compared with release 1.1's die and pins, not with release 1.1's LEF file, which only a full
  run of release 1.1's ECO would write again. Release 1.3's LEF is compared with release 1.2's LEF file.
- The ECO stage's route half (buffers and incremental routing on the routed block) routed 58 nets with 27 hold
  buffers to no violation on a copy of run 23d's database with a stiffer hold uncertainty (run 23e). On a copy of
  run 26's final database with core_clk's hold uncertainty raised to 16 ps (run 27) it inserted 337 hold buffers,
  routed 672 nets again and stopped, as it must, on 19 M2 markers that stayed where they were when their 32 nets
  were routed again twice (run 27a, a change taken back). Their cause was not found then. Run 26 itself needed only
  the stage's threshold-voltage swaps. The runs are in runs/26_release_1_2.rst.

  Since commit 57d25e7 the stage's route writes its database when it stops, and run 35 (run 27 again on run 33's
  build) showed 17 of the 19 markers inside new hold buffers that the legalizer had put hard against kept cells.
  Since commit d35ef6e new and resized cells keep a free site on each side, and run 35b routed the same 337 buffers
  and 672 nets to no violation and passed the stage (runs/33_release_1_3_repeat.rst). The change is on main, after
  release 1.3's commit. Run 33's final stage, run again with it, gave the same final database, since that stage
  needs no buffers. No full ``make signoff`` has run with it, and run 35b was judged by the stage's timing only.
- The ECO stage's fix session printed a setup figure near -1 ns after many swaps (runs 16, 23e and 27). It was a
  stale value of OpenSTA's running worst slack after replace_cell (runs/28_release_1_3.rst), and the stage now
  takes the figure from the worst path end (commit f778498).
- The flow's global-route hold repair uses BUFx2 (91 on run 26), since the flow's global-route step sets the cells
  it may use again before its repair.
- Full-load standard-cell power is 19.60 mW against release 1.0's 19.46 mW. The clock network rose by 0.30 mW and
  combinational power fell by 0.22 mW (run 26's record, by group).
- The placer split lane 0 and lane 1 each into two regions (runs/floorplan_1_2.png).
- The hold margin at FF is +7.58 ps at sign-off. The block's hold inside a chip is not timed here.

Release 1.3
===========

Release 1.3 is release 1.2 with STATUS.transform_done (bit 12, W1C), made as a metal-only ECO on release 1.2's
final database from 16 of its spare cells. No cell was added, removed, moved or resized, and only M1 to M6 and V1
to V5 changed.

How it is built
---------------

Release 1.3 is a change on release 1.2's layout, so rtl/, tb/ and release 1.2's sign-off configuration stay release
1.2's, and ``make`` on main builds release 1.2. Its RTL and bench changes are patches in eco/transform_done,
applied to copies under build/transform_done/src. ``make signoff`` builds release 1.2 from RTL, signs it off, then
makes the ECO on a copy of its final database (``make eco``) and signs that off with
signoff/fft_engine_transform_done.toml.

The one change to release 1.2's flow between c6d9973 and release 1.3 is the ECO stage's worst-slack figure (commit
f778498, runs/28_release_1_3.rst), and run 32's release 1.2 database shows that the change leaves the database as
it was. After release 1.3, main's ECO stage also writes a stopped route's database (57d25e7) and legalizes new
cells with a free site on each side (d35ef6e). Neither reaches a run whose stage needs no buffers, and run 33's
final stage, run again with each, gave the same final database (runs/33_release_1_3_repeat.rst).

Sign-off
--------

Release 1.3 is signed off with SIGNOFF PASS at commit c7806b1. Run 32 is ``make signoff`` from a fresh clone of
that commit with an empty build folder and an empty HOME. It builds release 1.2 from RTL and signs it off (SIGNOFF
PASS, 28 checks, every figure as run 28 and run 26, its final DEF, netlist and GDS shapes equal to run 28's), then
makes the ECO on a copy of that final database and signs it off.

The ECO (eco/transform_done/eco.tcl) used 16 of the register cluster's spares, rewired 43 pins and routed 24 nets
again to no violation (28, 1, 0 in three passes). It changed M1 to M6 and V1 to V5 and nothing below
(build/transform_done/masks.txt, in the record).

Release 1.3's sign-off passed 29 checks with an empty pending list. Among them are frozen (base layers, clock tree,
ports, pins, pin order and outline with 0 changes, and cells added, removed, moved and resized 0), equivalence with
the resynthesized patched RTL, rtl with its default draw, gatesim with the new bench on the final netlist, and
every goal: setup +29.01 ps at SS, hold +6.81 ps at FF, clock_skew_ns 68.7 ps, cfg_clk +3.0 ps. Its hand-off LEF
equals release 1.2's LEF of the same run in size and pins. ``signoff run --release`` on run 32's build, beside the
locked limits, passed for release 1.2 (29 checks, record 28 of 28) and release 1.3 (30 checks, record 28 of 28).
The record is runs/28_release_1_3.rst, with the change list, the masks, and a before-and-after table against
release 1.2.

Run 33 is the same command in a fresh clone of ae93f55 on a machine that kept none of these builds. It exited 0
after 2 h 34 min with the same change list, router counts, masks and figures (``--record`` left runs/signoff.csv
unchanged), and ``signoff run --release`` on its build passed for release 1.2 (29 checks) and release 1.3 (30
checks), record 28 of 28 each (runs/33_release_1_3_repeat.rst).

.. figure:: ../runs/eco_1_3_close.png
   :alt: release 1.3's ECO: used spares and new wiring

   Run 32's final database near the register block's corner, drawn by eco/transform_done/picture.py. The 16 spare
   cells that the ECO used are in red (the cluster's other nine lie under them), the sequencer cluster's spares in
   orange and the wiring that the ECO added in blue (the shapes that the masks comparison counts as added).
   runs/eco_1_3.png is the whole die.

Closed and open
---------------

Release 1.3 is signed off by run 32 (SIGNOFF PASS, empty pending list, every own check passing on its database).
Review findings R19 to R21 are covered by runs 30 and 31 and by the bench's transform_done checks (Design review).
Its targets are release 1.2's goals, goals of 0 on added, removed, moved and resized cells, the frozen table and
own checks. The own checks are the masks comparison (eco/transform_done/masks.py, with a failing copy that moves
one cell by a site) and the LEF comparison with release 1.2's LEF of the same run (scripts/compare_lef.py, with a
failing copy that moves one pin by a track).

These items are open or not done for release 1.3:

- The sign-off draw of mutants put none on the new lines. Of 19 mutants of them made by hand (stuck at 0 or 1, or
  inverted, on scratch copies), 18 fail the bench. The one that passes drops the cfg_rst_n term from the helper's
  decode. ``make eco-mutant-proofs`` proves by k-induction on the patched RTL that it changes no output of fft_regs
  and no value of the flag (formal/mutants/transform_done_clear, 13 of 13 checks as expected). Its opposite change,
  status_write dropped from the decode, fails at the STATUS read data. The proof assumes both resets at power-up,
  as the integration notes require, and function mode (scan_en and test_mode low). The term stays, because the
  decode net that the ECO taps holds it and equivalence pairs the helper's next state with it.
- The ECO's hold delays are spare cells used as delays (an XOR2 and an OR2 with their tied inputs, an AO22 fed on
  all four inputs, a NAND2 on both inputs, inverters), since the register cluster has one BUFx2. Hold at FF is
  +6.81 ps on the flag's read path, against release 1.2's +7.58 ps.
- The STATUS read path and the clear cross between the clocks as the other flags do, with no synchronizer, since
  cfg_clk is core_clk divided by two and both are timed as one family.
- cfg_clk's offset from core_clk's mean rose from +2.4 to +3.0 ps at SS although no clock cell or clock net
  changed. Run 33 traced it (``make eco-clock-sinks``). The new net transform_done_read_data couples 1.2 fF into
  clknet_leaf_1_cfg_clk, the leaf of the register block's control, clear and read-data clock gates, whose
  capacitance rose from 4.18 to 5.15 fF, so every cfg_clk sink arrives 0.13 to 1.35 ps later. Leaf nets carry no
  non-default rule, so a new signal wire may run beside them at the minimum spacing, as release 1.2's wires may.

Release 2.0
===========

Release 2.0 is the 1.2 GHz grade: core_clk at 833 ps, cfg_clk at 1,666 ps, release 1.3's function with
STATUS.transform_done in the RTL, and release 1.2's outline, pins and pin order (the fft_engine specification,
section Release 2.0). Its picture is runs/floorplan_2_0.png, and its routed GDS runs/layout_2_0.png, both from run
38. The record is runs/37_grade_closing.rst.

How it was closed
-----------------

Run 36 put release 1.3's RTL through release 1.2's flow at 833 ps. Run 37, the first run from main, added the
sequencer's second copy of the brick-pair states, and the tree before repair went from -177.0 ps and 74 failing
endpoints to -74.9 ps and 25. The unit bounds of the plan were tried and dropped (the global placer cannot place
regions here, and the detailed placer cannot pull the strays in). Run 37's final stage stopped on the exchange
output registers, 66.2 ps from core_clk's mean after three ECO rounds, because the port alignment could not move a
gated register off its gate's late nets. A gate whose registers are all port registers now moves as a whole.

Sign-off
--------

Run 38 is ``make signoff`` at 8 threads in a clone beside the locked files, started from a fresh clone of
45b24df. Three fixes came in while it ran, each pulled into the same clone before ``make signoff`` went on: the
final stage's check holds setup to +15 ps and mends it to +17 ps (2ee0530), the fix session finds a path end that
is an output port (6794965), and test-masks expects the masks comparison to fail on a GDS against itself
(9509bd8). Each time every stage up to the detailed route was up to date, since none of the three touched their
inputs. The last ``make signoff`` ended with::

    SIGNOFF PASS fft_engine_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passing. ``signoff run --release`` on the same build, beside the locked limits, ended in
``SIGNOFF PASS fft_engine_1g2: 29 passed`` (lock passing, record 28 of 28 against runs/signoff.csv as the run
wrote it). Setup is +24.64 ps at SS and hold +8.11 ps at FF in both modes, the worst port
register 37.1 ps from its clock's mean (window 41.65 ps), clock_skew_ns 107.5 ps, cfg_clk +5.2 ps, 1,443 hold
cells and 48,213 placed cells with 324 spares aside, SLVT 4.7%, idle 7.9% and partial load 56.4% of 20.888 mW of
full-load standard-cell power, and 1.67% of static drop. The README's table of targets gives the rest.

Closed and open
---------------

- The plan's one RTL change is in, proved and kept through synthesis. The transmit output gate's enable was
  checked and left.
- The unit bounds are dropped, and lane 1 still stands in two regions. Two paths between its regions were under
  +15 ps at run 37's global route, and none fails at sign-off.
- One of the 1,443 hold cells is a BUFx4, a hold buffer that global route's setup repair resized.
- Run 38's databases were built by the commits named above, not by one whole run from a fresh clone of 9509bd8.
  Run 39 is that run, on a new machine: ``make signoff`` in a fresh clone of 65a19f6, whose inputs to the flow
  equal 9509bd8's, gave SIGNOFF PASS (28 checks) with runs/signoff.csv unchanged, the same ECO round and own
  checks' figures, and the same two pictures byte for byte, and ``signoff run --release`` on its build passed
  (29 checks, record 28 of 28). Its record is runs/39_release_2_0_repeat.rst.

Continuous integration
======================

Each figure below is ``.ci/run`` on a clean clone with an empty HOME, and every one of these runs exited 0.

=======  =======================  ==================================================================
commit   time                     machine and load
=======  =======================  ==================================================================
0f9b2e2  1,146 s                  other checks running beside it, against 1,542 s before
1c4b266  1,030 s (17 min)         a quiet machine
6f6aba3  736 s                    the machine of run 20, beside that run's clock tree and routing
b42296b  445 s                    the machine of run 20, idle
b35b7ec  463 s                    beside runs 24 and 25
7c4c568  468 s                    beside runs 24 and 25
77ce7a3  485 s
bd28bbb  520 s                    release 1.2's flow
28ae4a9  536 s
d95cae4  520 s                    with release 1.3's design and bench on the patched copies
f5ce3f4  430 s                    the release record
ae93f55  590 s                    the new machine of run 33, beside runs 33 and 34, with ``env -i``
26424b7  460 s                    the new machine of run 33, alone
ef7e34e  464 s                    the new machine of run 33, alone
c5c4136  626 s                    release 2.0 from main, beside run 37's detailed route
86913a0  691 s                    release 2.0's record, beside run 38's release check
0734657  592 s                    the new machine of run 39, alone, after run 39's records
=======  =======================  ==================================================================

The flow's metrics reports are skipped in CI only (placed database byte-identical), and the checks run eight at a
time with the side checks at lower priority. The 20-minute aim holds only while no other large job shares the
machine (1,381 s to 1,450 s beside an 8-thread router job).
