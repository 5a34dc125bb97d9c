Release 1.2: make signoff from a fresh clone (run 26)
=====================================================

Run 26 is ``make signoff`` in a fresh clone of commit c6d9973, with an empty build folder, an empty HOME and the
Makefile's 12 threads. It exited 0 after 1 h 42 min, with SIGNOFF PASS and every own check passing. Commit c6d9973
is release 1.2.

What changed since run 25
-------------------------

Run 25 failed one sign-off check, electrical: 40 pins over the slew limit at FF (worst 0.3276 ns against
0.32 ns), all on one placement buffer's net of 108 loads (BUFx10, net4944). A timing session on run 25's final
database (FF Liberty, sign-off's FF parasitics, and the flow's placement estimate on the same placement) put the
routed slew against the estimate for every net of 24 loads or more. The five highest routed slews (0.230 to
0.328 ns) were all on nets of 95 to 108 loads, and on the nine nets of 95 loads or more the routed slew was 1.6 to
3.3 times the estimate; no net of 64 loads or fewer came above 0.208 ns routed:

==========  =====  ===========  ===========  =====
net         loads  estimate     routed (FF)  ratio
==========  =====  ===========  ===========  =====
net4944     108    0.158 ns     0.328 ns     2.08
net5335     95     0.148 ns     0.326 ns     2.21
net4621     104    0.086 ns     0.285 ns     3.33
net5381     95     0.096 ns     0.267 ns     2.77
net4788     95     0.122 ns     0.230 ns     1.89
==========  =====  ===========  ===========  =====

The flow's slew repair judges the estimate, so it could not see these nets. Commit 078d3ea bounds fanout at 64
loads in the flow's constraints (constraints/flow.sdc; sign-off reads no fanout limit), so that the placer's and
resizer's repair splits such nets. The path that set run 25's setup at SS (+15.27 ps) ran from
u_xbar.lane0_valid through the same buffer tree (place4944, a BUFx10 of 107 loads beside place4945, then a BUFx2
of 25 loads at 119 ps). The commit
also repairs setup to 15 ps instead of 5, since run 25 closed at +6 ps in the flow's view after global route and
read +15.3 ps at sign-off. The pending list was emptied in the same commit. Commit c6d9973 adds the comparison of the
hand-off LEF with release 1.1's die and pins (``make compare-lef``, below).

Stages
------

The stages' logs give these times (12 threads):

=========================  =========
stage                      minutes
=========================  =========
synthesis                  1.4
floorplan                  1.5
placement                  7.5
clock tree                 19.3
global route               4.4
detailed route             34.2
fill, final report         3.7
ECO stage and GDS          5.0
views, sign-off, checks    25
=========================  =========

Placement: the resized placement had no net above 64 loads (run 25's had 72); placement's repair found one
fanout violation and 4 slew violations and inserted 11 buffers. Worst setup with ideal clocks was -0.46 ps
(run 25: +1.87 ps). The tree hook printed::

    [INFO FLW-0933] cfg_clk mean arrival 351 ps against core_clk 350 ps after 6 root cells
    [INFO FLW-0938] ungated registers +13.6 ps from core_clk's mean; their root buffer clkbuf_regs_0_core_clk is fed from clknet_leaf_11_core_clk
    [INFO FLW-0937] 28 free-running registers moved nearer their clock's mean or their driver, 22 behind a buffer of their own.
    [INFO FLW-0941] after the last slew repair: 656 port registers, worst offset -17.6 ps from their clock's mean, 0 beyond 25 ps
    [INFO FLW-0929] Before: 4755 of 8673 hops inside one leaf, 37785 um of hops. After: 6741 of 8673 hops inside one leaf, 37929 um of hops.
    [INFO FLW-0936] 321 input port buffers made hold buffers.
    [INFO RSZ-0046] Found 1038 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 831 hold buffers.

Setup repair after the tree ended at +16.8 ps in the flow's view. Global route had no overflow (M2 48.9%, M3
45.6%, M4 30.7%); its repair ended at +16.7 ps setup and inserted 91 hold buffers (BUFx2) to reach +12.0 ps at
FF. The detailed router counted 12,098, 1,056, 505, 5, 5 and 0 violations after its six passes.

The ECO stage's first check, on the routed block with its extracted parasitics and the sign-off SDC::

    pass func BC setup 229.82 ps (0 ends) hold 6.18 ps (0 ends) port 12.9 ps (u_exch_tx.exch_out_data\[67\]$_DFF_P_, 656 registers)
    pass func WC setup 28.99 ps (0 ends) hold 25.02 ps (0 ends) port 19.2 ps (u_lane0.full_product\[3\]\[6\]$_DFF_P_, 656 registers) range 68.7 ps (spare_stream_out_0_sdfhx1_1/CLK to u_sequencer.write_pair[1]$_SDFF_PN0_/CLK) cfg_clk +17.3 ps clock open

cfg_clk's mean was 17.3 ps after core_clk's, so the stage asked for one fix session. It swapped four cfg_clk root
cells (BUFx4) to SLVT, bringing cfg_clk to +2.4 ps, and, since the fix session mends hold to 8 ps in its own view,
18 flops to RVT. Its second check passed with hold +7.58 ps at FF and cfg_clk +2.4 ps (build/fft_engine/
eco_changes.txt lists the 22 swaps).

The hold margin: the flow's view after global route put hold at FF at +12.0 ps, and the routed block read
+6.18 ps before the ECO's swaps, a gap of 5.8 ps (release 1.0: 8.6 ps; run 23a: 16.4 ps on one path). After the
swaps the ECO stage's check and sign-off both read +7.58 ps. Setup at SS read +16.7 ps in the flow's view after
global route and +28.99 ps at sign-off.

Sign-off
--------

``signoff run --record`` in the clone::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  slack        42 of 42 items passed, 92 s
    PASS  rtl          6 of 6 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among the 28 are rtl with its default draw (6 of 6), equiv (6 of 6), gatesim (24 of 24), bench (16 of 16),
coverage (99.8% lines, 99.3% branches), mutants (100% of the drawn mutants, 95% of the control mutants; the check
set mutants 7, 8, 15 and 29 aside by its rule; mutant 13 (rtl/fft_lane.sv:272), judged a survivor in run 20
and equivalent in run 21, is judged equivalent here (the mutants folder's mutants.csv), and control mutant 110 survived as in releases 1.0 and 1.1), routing,
DRC, LVS, IR (1.61%) and power (60.73 mW at TT). The goals and figures of report.json:

===============================  ===========  ==============
figure                           goal         run 26
===============================  ===========  ==============
setup_slack_ns (SS, both modes)  >= 0.015     0.02899
hold_slack_ns (FF, both modes)   >= 0.0035    0.007581
clock_skew_ns                    <= 0.120     0.068664
cfg_clk_offset_ns                -0.01..0.01  0.002399
===============================  ===========  ==============

The highest slews are now 0.275 ns at SS (_59453_/A2), 0.237 ns at TT and 0.239 ns at FF (place5354/A), against
0.32 ns. ``--record`` wrote 26 figures into the clone's runs/signoff.csv, which is committed with this record.

Own checks
----------

Every own check of ``make signoff`` passed, each with its failing case:

- reset check on the RTL: all 14 control outputs known after reset;
- gating share 98.2% synthesized, 98.0% final; SLVT 8.4% synthesized, 4.7% final;
- scan shift through all 8 chains with 8,681 flops (the 24 spare flops among them);
- power at three loads: idle 8.2% and partial 56.4% of full load (19.601 mW of standard cells), stretched rounds
  81.7% with no target;
- hold cells (scripts/hold_cells.tcl) 1,026 after the tree (input ports 183, scan data inputs 299, data pins 544,
  all HB4xp67) and 1,117 after global route and on the final database (input ports 211, scan data inputs 332,
  data pins 574; 91 BUFx2 from global route), 47,911 placed cells with the 300 spare cells aside, within 1,700
  and 48,600;
- the final database's die, core and 695 pins equal release 1.1's floorplan (built from 12afd4a in the clone);
- the hand-off LEF's size (158 x 158 um) and 695 pins equal release 1.1's die and pins, and the copy with
  exch_in_valid moved by a track fails::

      compare_pins: LEF macro 158.000 x 158.000 um, 695 signal pins, 0 differ
      FAIL: compare_pins: 1 LEF pins differ in name, direction, layer or shape: exch_in_valid

  (the LEF was compared with release 1.1's die and pins; release 1.1's own LEF file comes only from its full ECO
  run, which was not repeated);
- read-back of the views as a macro and as a netlist in both modes;
- the floorplan check on the placed database (53.4% over the L) and on the final database (56.1%, no bound).

Against release 1.0
-------------------

==============================================  ======================  ======================
figure                                          release 1.0 (run 16)    release 1.2 (run 26)
==============================================  ======================  ======================
hold cells after the tree                       3,279                   1,026
hold cells after global route                   173                     91
hold cells in all                               3,452                   1,117
hold cells: input ports, scan, data pins        1,175, 652, 1,407 (a)   211, 332, 574
placed cells, spares aside                      50,280                  47,911
spare cells                                     none                    300
setup at SS                                     +22.9 ps                +28.99 ps
hold at FF                                      +3.5 ps                 +7.58 ps
clock_skew_ns                                   158 ps                  68.7 ps
cfg_clk against core_clk's mean at SS           +16 ps                  +2.4 ps
rtl check, default draw                         pass (1.0); open (1.1)  pass
==============================================  ======================  ======================

(a) run 14's 3,333 hold buffers as run 15's record sorted them; run 16 repeats run 15.

Full-load standard-cell power at TT on test=workload, by group (release 1.0 from run 15, as run 16):

===============  ===========  ===========  ========
group            release 1.0  run 26       change
===============  ===========  ===========  ========
clock network    5.174 mW     5.472 mW     +0.298
registers        6.702 mW     6.759 mW     +0.057
combinational    7.587 mW     7.369 mW     -0.218
standard cells   19.463 mW    19.601 mW    +0.138
===============  ===========  ===========  ========

Combinational power fell with the hold cells, as on runs 23a and 25. The clock network drives the 24 spare flops,
22 buffers of its own in front of far free-running registers and the cfg_clk root cells, as on run 23a, and run
26's final database has 1,558 cells on clock nets against run 25's 1,523 (65 more BUFx8, 33 fewer BUFx12, 14 more
BUFx4), which is where the 0.10 mW more than run 25 sits. Release 1.0's database is not on this machine, so its
clock cells were not counted. The registers rose by the spare flops and the credit-overflow registers.

Pictures
--------

runs/floorplan_1_2.png is run 26's final database drawn by scripts/floorplan_png.py (cells by unit, the twelve
spare clusters in black), and runs/layout_1_2.png its GDS drawn by scripts/gds_png.py.

Release check
-------------

``signoff run --release`` on run 26's build, in the same clone beside the locked limits, with its own --out
and 6 cores (13 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
            pass setup_slack_ns: 0.02899 (at least 0.015)
            pass hold_slack_ns: 0.007581 (at least 0.0035)
            pass clock_skew_ns: 0.068664 (at most 0.12)
            pass cfg_clk_offset_ns/min: 0.0023989 (at least -0.01)
            pass cfg_clk_offset_ns/max: 0.0023989 (at most 0.01)
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 28 figures with the runs/signoff.csv that run 26's ``--record`` wrote, which is the file
committed with this record.

Runs 27 and 27a: the ECO stage's route half on a copy of run 26's final database
---------------------------------------------------------------------------------

Release 1.2's ECO stage carries release 1.1's fix for the router's stall (the non-default rules of kept nets held
off while it routes), and run 23e showed its route half routing 58 nets to no violation on a copy of run 23d's
database. Run 27 ran the whole stage (flow/scripts/eco_stage.sh, 12 threads) on a copy of run 26's final database,
with core_clk's hold uncertainty raised from 8 to 16 ps in that copy's constraints only (functional mode; the shift
mode's SDC sets its own), so that swaps alone could not mend hold. Round 0 found hold at -0.42 ps at FF on 106
endpoints, made 1,877 hold swaps, then 337 hold buffers, and routed 672 nets again (22 minutes)::

    [INFO FLW-0970] hold: 1877 threshold-voltage swaps
    [INFO RSZ-0032] Inserted 337 hold buffers.
    [INFO FLW-0963] 2551 changes so far, 672 nets to route again.
    [INFO FLW-0978] 216 kept nets without their non-default rule while routing.
    [INFO DRT-0199]   Number of violations = 163.
    [INFO DRT-0199]   Number of violations = 22.
    [ERROR DRT-1231] Pin u_exch_tx.g_entry\[5\].data\[74\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0965] DRT-1231 on _05415_, routing those nets again.
    [INFO DRT-0199]   Number of violations = 182.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 19.
    [ERROR FLW-0968] The ECO route left 19 DRC violations.

The stage stopped there, as it must, and left the database as it was. The 19 markers are all on M2: 16 shorts and
3 end-of-line keep-outs, spread over the die, 32 nets in all, each marker with the net of a new hold buffer on one
side; three of the other sides are clock-tree leaf nets. (The setup figure that the fix session printed after the
swaps, -1058 ps, is the one release 1.0's trial and run 23e also printed and is not traced; the resizer found no
setup violation.) None of the markers is the rail spacing that the held-off rules cure, so that fix held.

Commit e5b14b5 then sent the nets of markers left after the route, kept nets too, through the router again, at
most twice. Run 27a repeated run 27 with it (43 minutes): the same 672 nets, the same 19 markers, then twice
"19 DRC violations left after detailed route, routing their 32 nets again", and both times the passes ended on
the same 19 markers in the same places. The rip-up mended nothing, and commit e895b79 took it back. What pins the
markers was not found: the fix session's database is not written when the stage stops, so the markers' cells were
not inspected. A fix of 27 hold buffers and 58 nets routed clean on run 23d's database (run 23e); one of several
hundred hold buffers on run 26's did not, and would need the route stage run again.
