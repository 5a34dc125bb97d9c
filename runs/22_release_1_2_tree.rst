Release 1.2: the clock tree and hold repair (runs 22 and 23)
=============================================================

Release 1.2 is built again from RTL with the credit-overflow logic in the RTL. These runs judge the flow's
changes at the clock tree and global route, one cause at a time, before a full run. All ran at 8 threads in
clones of this repository with build folders of their own. Figures in the flow's view come from the flow's logs
and from a timing session on the tree database with the flow's SDC and clock wires estimated on M5, as the tree
step estimates them (an early session without that setting read the clock wires at the platform's 51 ohm/um and
showed hold misses that the flow does not have, so its figures are not used here).

Run 22: release 1.2's RTL through release 1.0's flow
-----------------------------------------------------

Commit 5842bff (the RTL and bench of release 1.2, release 1.0's flow) to the clock tree. The port alignment moved
136 registers of u_exch_rx's input stage onto the one net below their clock gate, the slew repair then put them
behind one BUFx8, and the next alignment found them 100 ps late::

    [INFO FLW-0948] gated u_exch_rx.in_data\[0\]$_DFF_P_: offset +28.1 ps, clock pin to clknet_0_u_exch_rx.clk_input below u_exch_rx.u_gate_input.u_icg (driver at 349 ps)
    [INFO FLW-0952] clock slew: 5 buffers inserted, 5 drivers upsized; 189 pins still over 50 ps, worst 147.8 ps at u_exch_rx.in_data[2]$_DFF_P_/CLK
    [INFO FLW-0941] after the last slew repair: 656 port registers, worst offset +102.1 ps from their clock's mean, 222 beyond 25 ps
    [INFO RSZ-0046] Found 1534 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3677 hold buffers.

Counted by scripts/hold_cells.tcl, the 3,677 BUFx2 served 1,411 input ports, 754 scan data inputs and 1,512
other data pins, for 50,376 placed cells. The same tree with those buffers taken out and hold repaired again with
the kit's hold buffers allowed took 2,186 HB4xp67 (hold repair picks that kind by itself), so the kind of buffer
alone roughly halves the count. The hold-cell check fails on this database (3,677 hold cells, 50,376 placed
cells), which is its first failing input.

The ungated registers showed the late sinks of release 1.0 again. The tree builder gives them a sparse tree of
their own (core_clk_regs) behind five of its delay buffers, whose leaves reach across the die: u_core_reset.stage1
at (30, 3) um hung on a leaf buffer at (104, 21) um through a slew-repair buffer, and u_lane1.valid_value on two
slew-repair buffers in series, 64 um apart.

Runs 22a and 22b: the tree hook, on run 22's placement
--------------------------------------------------------

Run 22a changed the tree hook only: hold repair takes HB4xp67, the port alignment moves at most four pins onto
one net, the slew repair upsizes its own buffers before it adds another, and cfg_clk's last root cell is sized by
the measured result (343 ps against core_clk's 340 ps, where run 22 left 366 against 340). After the last slew
repair the worst port register was +33.0 ps from its clock's mean and no clock pin was over 50 ps, and hold
repair took 1,689 HB4xp67 (input ports 325, scan data inputs 618, data pins 746), for 48,381 placed cells.

Each input bit still took one hold cell. Run 22b makes the input port's own buffer the hold buffer where its
output misses hold (314 of them), moves free-running registers that are late or far from their driver, and orders
the chains by clock leaf after the tree. A first try of the free-register move was stopped: it allowed a far
register any net within reach, whatever its time, and one port register ended 277 ps early. With the time held
within 12 ps of the wanted arrival, run 22b took 1,249 hold cells (input ports 289, scan data inputs 353, data
pins 607), for 47,939 placed cells.

Run 23: release 1.2's synthesis and spare cells
------------------------------------------------

Commit bf12dc1 adds synthesis that keeps the RTL's register names and the spare cells (300 in 12 clusters, 24 of
them scan flops on the chains), from synthesis to the tree. Ordering by clock leaf put 6,734 of 8,673 shift hops
inside one leaf, against 4,752 as stitched. Hold repair took 1,151 cells (input ports 290, scan data inputs 326,
data pins 535), for 47,797 placed cells and 300 spare cells. In the flow's view setup was +4.65 ps at SS and hold
+10.67 ps at FF. The range of sink arrivals was 219 ps, from the macros at 315 ps to a spare flop at 534 ps
behind two slew-repair buffers; 113 of the 150 latest sinks were ungated registers.

Run 23a: the ungated tree balanced, to global route
----------------------------------------------------

Commit b8b3829 balances the ungated registers' tree as a whole from its root buffer, as a gated branch is
balanced, gives a far register with no net at the right time a buffer of its own, and swaps a port buffer only
where its output has 150 ps of setup slack. The tree hook printed::

    [INFO FLW-0938] ungated registers +38.0 ps from core_clk's mean; their root buffer clkbuf_regs_0_core_clk is fed from clknet_1_0__leaf_core_clk
    [INFO FLW-0937] 28 free-running registers moved nearer their clock's mean or their driver, 18 behind a buffer of their own.
    [INFO FLW-0941] after the last slew repair: 656 port registers, worst offset +29.2 ps from their clock's mean, 133 beyond 25 ps
    [INFO FLW-0929] Before: 4751 of 8673 hops inside one leaf, 37987 um of hops. After: 6734 of 8673 hops inside one leaf, 38658 um of hops.
    [INFO FLW-0933] cfg_clk mean arrival 360 ps against core_clk 359 ps after 7 root cells
    [INFO FLW-0936] 320 input port buffers made hold buffers.
    [INFO RSZ-0032] Inserted 704 hold buffers.

The range of sink arrivals fell to 160 ps (306 to 466 ps; the 99th percentile at 419 ps). The latest nine
registers, 434 to 466 ps, are sequencer and crossbar registers, two of them the chains' first flops. Global route
had no overflow (M2 48.8%, M3 45.6%, M4 30.5%) and its repair added 66 hold buffers, BUFx2, since the flow's
global route step sets the cells it may use again before its repair.

Run 23a to the end: sign-off and own checks
--------------------------------------------

Run 23a went on through detailed route (no violation after the fifth pass, 49 min at 8 threads), the final
stage and the views, and ``signoff run`` (without ``--record``). The ECO stage found one hold miss at FF and
mended it with one swap::

    fail func BC setup 218.80 ps (0 ends) hold -4.34 ps (1 ends) port 18.4 ps (u_stream_in.entry_valid$_SDFF_PN0_, 656 registers)
    pass func WC setup 35.14 ps (0 ends) hold 12.03 ps (0 ends) port 33.0 ps (u_stream_in.entry_data\[0\]$_DFF_P_, 656 registers)
    swapped u_sequencer.done_count\[28\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R hold at u_regs.axil_rdata[28]$_SDFF_PN0_/D

Sign-off passed 26 checks, among them rtl with its default draw (6 of 6; synthesis keeps the register names),
equiv, structure and size with the spare cells, crossings, gatesim, mutants (100% and 95% of the control
mutants), slack, clocks, routing, DRC, LVS and IR (1.61%). It failed three::

    fail slew/func/FF: 22 pins over; worst _71828_/A 0.3273 ns (at most 0.32), _71824_/A 0.3273 ns (at most 0.32)
    fail hold_slack_ns: 0.003154 (at least 0.0035)
    fail clock_skew_ns: 0.1283 (at most 0.12)

and record, whose figures are release 1.0's until ``--record`` writes this release's (wire length 288,381 um
against 282,336 um). The slews are the 108 loads of one placement buffer (BUFx10), 2% over the limit at FF,
which the flow's estimate had passed; the flow now repairs slews to 10% under the limit (SLEW_MARGIN). The hold
miss at FF was 16.4 ps worse than the flow's view after global route (+12.0 ps), against release 1.0's 8.6 ps, so
the flow's hold margin was raised to that gap plus the +3.5 ps floor, 20 ps (run 24 below), and the ECO stage
now judges hold against the floor and mends it to 5 ps. Sign-off's own figures put cfg_clk's mean 13.8 ps after core_clk's at SS (343.7
against 329.9 ps), where the tree step, on estimated clock wires, had matched them to 1 ps.

Every own check passed on run 23a's final database: scan shift through all 8 chains with 8,681 flops (the 24
spare flops among them), gating 98.0% (the spare flops are ungated), SLVT 4.8%, hold cells 1,147 and placed cells
47,801, the final floorplan check, and power at the three loads (idle 8.1%, partial 56.4% of full load). The
standard cells drew 19.514 mW at full load against release 1.0's 19.463 mW (run 15, as run 16):

===============  ===========  ===========  ========
group            release 1.0  run 23a      change
===============  ===========  ===========  ========
clock network    5.174 mW     5.385 mW     +0.211
registers        6.702 mW     6.762 mW     +0.060
combinational    7.587 mW     7.367 mW     -0.220
standard cells   19.463 mW    19.514 mW    +0.051
===============  ===========  ===========  ========

Combinational power fell with the hold cells (1,147 against 3,452). The clock network rose: it drives 24 more
flops (the spare flops), 18 buffers of its own in front of far free-running registers and 7 cfg_clk root cells,
and the moved registers hang on longer wires. The registers rose by the spare flops and the credit-overflow
registers.

Run 23d: the clock in the ECO stage, on run 23a's final database
-----------------------------------------------------------------

The tree step can't see the routed clock, so the last few picoseconds of the clock targets are mended where the
routed block is timed, in the ECO stage. At SS it now also compares the range of core_clk's sink arrivals and
cfg_clk's mean with release 1.2's targets (with 2 ps of room), and a miss asks for one fix session, which swaps
cfg_clk's root cells one flavour at a time toward core_clk's mean and the clock cell in front of the latest (or
earliest) register while the range narrows and setup keeps its margin. A clock miss never fails the stage. The
range is measured as sign-off measures it, on the registers without the macros: the stage read 128.3 ps on run
23a's database, equal to sign-off's figure. The stage ran on a copy of run 23a's final database with commit ffe3bdf::

    pass func WC setup 35.14 ps (0 ends) hold 12.03 ps (0 ends) port 33.0 ps (u_stream_in.entry_data\[0\]$_DFF_P_, 656 registers) range 128.3 ps (u_xbar.asm_head[6]$_DFF_P_/CLK to u_sequencer.write_pair[0]$_SDFF_PN1_/CLK) cfg_clk +13.8 ps clock open
    [INFO FLW-0979] cfg_clk root: 3 threshold-voltage swaps, +2.6 ps from core_clk's mean
    [INFO FLW-0980] clock range: 2 threshold-voltage swaps, 112.0 ps
    pass func BC setup 218.83 ps (0 ends) hold 5.64 ps (0 ends) port 18.4 ps (u_stream_in.entry_valid$_SDFF_PN0_, 656 registers)
    pass func WC setup 30.29 ps (0 ends) hold 11.34 ps (0 ends) port 33.0 ps (u_stream_in.entry_data\[0\]$_DFF_P_, 656 registers) range 112.0 ps (...) cfg_clk +2.6 ps

Nine swaps in all: three cfg_clk root cells to SLVT, the slew-repair buffer in front of u_sequencer.write_pair[0]
to SLVT and a gated leaf buffer of the crossbar to RVT, and four hold swaps. Sign-off of the result passed every
goal (setup +30.3 ps at SS, hold +5.64 ps at FF, clock_skew_ns 112.0 ps, cfg_clk +2.6 ps) and the same 26 checks,
and failed electrical (run 23a's placement, made before the slew margin), record, and one goal row::

    fail pending/clock_skew_ns: nothing fails under the pending row fft_engine:goals:clock_skew_ns: remove the row

since the pending list of that commit still held the clock-range row, which commit dd3d241 removes.

Runs 23b and 23c: the late sinks, on run 23's placement
--------------------------------------------------------

Both traced the latest registers of run 23a first. u_sequencer.read_pair[0] at (38.6, 44.0) um hangs on a leaf of
its clock gate whose buffer stands at (93.7, 27.3) um, through a slew-repair buffer, and u_xbar.lane0_b[5] at
(81.3, 16.2) um on a leaf at (55.0, 42.1) um. The tree builder had clustered these gated trees by itself, up to
50 um across::

    [INFO CTS-0206] Best clustering solution was found from clustering size of 10 and clustering diameter of 50.
    [INFO CTS-0098] Clock net "u_sequencer.u_walk_gate.gated_clk"
    [INFO CTS-0101]  Average sink wire length 50.32 um

Run 23b added a last step that moves a register more than 45 ps past its clock's mean to the net within 25 um,
below its own gate or free-running, that arrives nearest the mean. It moved four registers, and the range of sink
arrivals stayed at 160 ps (306 to 466 ps), since no net of those gates lies near their latest registers.

Run 23c set the tree builder's leaves to at most 20 sinks within 25 um and let the last step reach 50 um. The port
registers came out closer to their means (worst +20.7 ps, none beyond 25 ps, where run 23a had 133 beyond 25 ps),
and the step moved 19 registers. But the range grew to 199 ps (284 to 483 ps): u_sequencer.read_pair[0] and
write_pair[0] went later on their new, longer nets (the step judged a net by its driver's arrival, without the
wire to the pin), and the exchange macro u_exch0 came out earlier. Setup in the flow's view fell to -4.2 ps.
Hold repair took 1,105 cells. Both changes were taken out again (commit f53b6e9), so the flow is run 23a's.

Hold cells and placed cells
---------------------------

==========================  ==========  ============  ==========  ==========  ==========  ===========
run                         input port  scan SI       data pin    after tree  after GRT   placed cells
==========================  ==========  ============  ==========  ==========  ==========  ===========
release 1.0 (run 15)        n/a         n/a           n/a         3,279       173         50,280
22 (BUFx2)                  1,411       754           1,512       3,677       not run     50,376
22a (HB4xp67)               325         618           746         1,689       not run     48,381
22b (port buffers, leaves)  289         353           607         1,249       not run     47,939
23 (names, spares)          290         326           535         1,151       not run     47,797
23a (ungated tree)          297         355           495         1,081       66          47,801
23c (leaves of 25 um)       308         301           496         1,105       not run     47,438
24 (hold margin 20 ps)      306         5,930         374         6,610       not run     53,277
25 (margin 12 ps again)     307         349           450         1,016       90          47,785
==========================  ==========  ============  ==========  ==========  ==========  ===========

The kinds of runs 23a and 25 are counted after global route (1,147 and 1,106 cells). Placed cells leave the spare cells out and are
counted after global route for run 23a and after the tree for the others. Run 15's count by kind was not made.

Run 25: the flow of commit 430c400 from the tree on, on run 24's placement
----------------------------------------------------------------------------

Run 25 built the tree, routes, final stage and views of commit b39a172 (hold margin 12 ps, slew margin 10%) on
run 24's placement in run 24's clone, at 12 threads with an empty HOME, and ran the final stage's ECO scripts of
commit 430c400 (the stages' other inputs are the same in both commits), then ``signoff run --record`` and the own
checks. The tree and global route::

    [INFO FLW-0938] ungated registers -8.0 ps from core_clk's mean; their root buffer clkbuf_regs_0_core_clk is fed from delaynet_32_core_clk
    [INFO FLW-0937] 19 free-running registers moved nearer their clock's mean or their driver, 20 behind a buffer of their own.
    [INFO FLW-0941] after the last slew repair: 656 port registers, worst offset +19.9 ps from their clock's mean, 0 beyond 25 ps
    [INFO FLW-0929] Before: 4708 of 8673 hops inside one leaf, 38025 um of hops. After: 6731 of 8673 hops inside one leaf, 38697 um of hops.
    [INFO FLW-0936] 322 input port buffers made hold buffers.

Hold repair took 1,016 cells after the tree (input ports 304, scan data inputs 312, data pins 400) and 90 after
global route, 1,106 in all, for 47,785 placed cells and 300 spare cells. Global route had no overflow (M2 48.4%,
M3 45.8%), and the detailed router ended with no violation after its fourth pass (31 min). The ECO stage found
setup +15.27 ps at SS, hold -0.85 ps at FF on one endpoint, a range of sink arrivals of 88.2 ps, and cfg_clk 17.8
ps after core_clk's mean; it swapped four cfg_clk root cells to SLVT (+2.9 ps) and eight flops to RVT for hold,
and passed in round 1 with hold +8.30 ps at FF.

Sign-off passed 27 checks and failed one::

    PASS  goals        7 of 7 items passed
            pass setup_slack_ns: 0.015273 (at least 0.015)
            pass hold_slack_ns: 0.008299 (at least 0.0035)
            pass clock_skew_ns: 0.088233 (at most 0.12)
            pass cfg_clk_offset_ns/max: 0.002872 (at most 0.01)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 40 pins over; worst _71828_/A 0.3276 ns (at most 0.32), _71824_/A 0.3276 ns (at most 0.32)
    SIGNOFF FAIL fft_engine (not signed off): 27 passed; failed: electrical

Among the passes are rtl (default draw), equiv, gatesim, structure and size with the spares, crossings, mutants
(30 of 30 caught, 4 set aside by the check's rule; control 19 of 20), coverage (99.8% lines, 99.3% branches),
routing, DRC, LVS, IR (1.61%) and power (60.62 mW at TT). The slew miss is run 23a's again, on the same net of
108 loads behind one placement buffer: the slew margin judges the placement estimate, which passes this net, and
the routed slew at FF (0.328 ns) is higher than at SS (0.313 ns). signoff/pending lists it with the fix planned
for the next closing run. ``--record`` wrote 26 figures into run 25's clone; the repository's runs/signoff.csv was
left as it was, since run 25 is not a release. Run 26 (runs/26_release_1_2.rst) bounds fanout at 64 loads for
this miss and is release 1.2's closing run.

Every own check passed on run 25: the reset check and the gating (98.2%) and SLVT (8.4%) shares of the synthesized
netlist; on the final netlist gating 98.0% and SLVT 4.7%; scan shift through all 8 chains with 8,681 flops; hold
cells (1,106 after global route, bounds 1,700 and 48,600) with its failing copy; the read-back of the views as a
macro and as a netlist in both modes, and its damaged LEF failing; the final floorplan check and its failing copy;
power at the three loads (idle 8.3%, partial 56.4% of full load). The die, core and 695 pins equal release 1.1's
floorplan (scripts/compare_pins.tcl). Full-load standard-cell power by group against release 1.0 (run 15):

===============  ===========  ===========  ========
group            release 1.0  run 25       change
===============  ===========  ===========  ========
clock network    5.174 mW     5.369 mW     +0.195
registers        6.702 mW     6.764 mW     +0.062
combinational    7.587 mW     7.362 mW     -0.225
standard cells   19.463 mW    19.495 mW    +0.032
===============  ===========  ===========  ========

The groups moved as on run 23a, for the same reasons.

Run 23e: the ECO stage's route half, on run 23d's final database
-----------------------------------------------------------------

The route half of the ECO stage (flow/scripts/eco_route.tcl, with the non-default rules of kept nets held off as
release 1.1's ECO session needed) was run on a copy of run 23d's final database, with core_clk's hold uncertainty
raised from 8 to 16 ps in that copy's constraints only, so that swaps alone could not mend hold, as release 1.0's
trial did (runs/16_eco_route_trial.rst). Round 0 made 322 hold swaps, then 27 hold buffers and 2 slew buffers, and
routed 58 nets again with 217 kept nets held off their rule; the router ended with no violation::

    [INFO FLW-0961] after swaps (func): setup -1040.37 ps, hold 0.55 ps, 0 setup and 25 hold endpoints under margin
    [INFO RSZ-0032] Inserted 27 hold buffers.
    [INFO FLW-0963] 540 changes so far, 58 nets to route again.
    [INFO FLW-0978] 217 kept nets without their non-default rule while routing.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0966] 0 DRC violations after detailed route.

(The setup figure after the swaps is the one release 1.0's trial also printed and is not traced; the resizer
found no setup violation.) The stage then stopped after three rounds: the check's FF session read +2.62 ps at
three endpoints, while the fix session, with both corners loaded, read +4.21 ps and then +5.00 ps after two
swaps, so no round mended them. A first try of this run stopped the same way at +2.64 ps before reaching the route
half, since the fix session handed hold to the resizer only below 0 while the check judges the +3.5 ps floor
(commit bc3b20d). The fix session now mends hold to 8 ps in its own view (commit 430c400). Run again on the same
copy with that setting, round 0 inserted 285 hold buffers and marked 573 nets to route again::

    [INFO RSZ-0032] Inserted 285 hold buffers.
    [INFO FLW-0963] 2515 changes so far, 573 nets to route again.

and its detailed route had not ended when this record was written; it was stopped with the session, so the stage's
result at 8 ps on this copy is not known.

Pins and outline against release 1.1
-------------------------------------

Release 1.1's floorplan was built again from its commit (12afd4a, ``make floorplan`` in a clone of its own), and
scripts/compare_pins.tcl compared it with run 23d's final database: the same die (158 x 158 um) and core, and the
same 695 signal pins, each with the same direction, layer and shapes, so the same order on every edge. The same
comparison fails on a copy with exch_in_valid moved by one track::

    PASS: compare_pins: the same die, core and pins as .../rel11fp/fft_engine/floorplan.odb
    FAIL: compare_pins: 1 pins differ in name, direction, layer or shape: exch_in_valid

The hand-off LEF is written from the final database (scripts/views_lef.tcl) and read back against the netlist;
it was not compared with release 1.1's LEF file itself, which no build on this machine holds.

Run 24: a hold margin of 20 ps
-------------------------------

Run 24 was ``make signoff`` in a fresh clone of commit 79fed39 (the 20 ps margin and the slew margin), with an
empty HOME and the Makefile's 12 threads. It was stopped during detailed routing, once the tree's hold repair had
shown the cost of the margin::

    [INFO FLW-0941] after the last slew repair: 656 port registers, worst offset +19.9 ps from their clock's mean, 0 beyond 25 ps
    [INFO FLW-0936] 322 input port buffers made hold buffers.
    [INFO RSZ-0046] Found 6976 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6150 hold buffers.

scripts/hold_cells.tcl counted 6,610 hold cells after the tree (input ports 306, scan data inputs 5,930, data pins
374) and 53,277 placed cells. A shift hop within one leaf is a direct wire from QN to SI with about 18 ps of hold
slack at FF, so at a 20 ps margin nearly every hop took an HB4xp67. The gap of run 23a is one path, a core_clk to
cfg_clk crossing, and the ECO stage now mends such a path on the routed block, so the margin went back to 12 ps
(commit b39a172). Run 25 goes on from run 24's placement with commit b39a172. Of the stages before the tree,
only the floorplan's setup repair is given the hold margin, so a fresh clone of b39a172 need not repeat run 24's
placement exactly. The slew margin's repair in placement fixed 6 nets (11 buffers inserted, 2 cells resized).

Pictures
--------

runs/floorplan_1_2.png is run 23d's final database drawn by scripts/floorplan_png.py, with the cells by unit and
the twelve spare clusters in black (the clock, reset and scan pins on the die's edge are black too), and
runs/layout_1_2.png its GDS drawn by scripts/gds_png.py. The placement and routing are run 23a's.
