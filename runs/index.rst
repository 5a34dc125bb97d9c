Runs
====

Each row is one run of the flow on the full-size RTL. Timing is at the slow
corner (SS, 0.63 V, 100 C) in functional mode with placement parasitics and
ideal clocks, so hold is not yet meaningful. Overflow is the share of
global-placement tiles that its congestion estimate found overflowed, with
the overflow of a global route in brackets where one was run. Area is that
of the standard cells and taps. DRC is counted only once a run is routed. The rows of runs 12 to 16 give the
sign-off figures: extracted parasitics, propagated clocks, every corner, with DRC the detailed router's count.

===  ======================  =========  ===========  =========  ===========  ===========  =====  ===========  ========================================
run  record                  stage      WNS (ps)     TNS (ps)   hold (ps)    overflow     DRC    area (um2)   what changed
===  ======================  =========  ===========  =========  ===========  ===========  =====  ===========  ========================================
1    02_first_placement      placement  0            0          -27          13%          n/a    6,759        first full-size run, outline 150 um
2    03_outline_158          placement  0            0          -26          10%          n/a    6,775        outline 158 um, test inputs multicycle
3    04_row_under_notch      placement  0            0          -26          9% (GRT 0)   n/a    6,778        no row under the notch
4    04_row_under_notch      placement  -6.0         -11.9      -26          9% (GRT 0)   n/a    6,745        RTL update, same flow
5    05_latest_rtl           placement  -35.5        -416       -26          11% (GRT 0)  n/a    6,780        RTL update, same flow
6    06_pins_after_cts       global rt  n/a          n/a        -48          (GRT 0)      n/a    7,890        tree and global route on run 5
7    07_tree_and_route       global rt  +5.1         0          +11.2        0            n/a    7,985        macro clocks 60 ps early, cfg_clk delayed; detailed route stopped
10   09_chain_order          placement  +29.1        0          n/a          (RUDY)       n/a    6,794        exch_read_next fix, chains by clock net
11   11_chains_routed        global rt  +3.3         0          +11.9        0            n/a    7,448        run 10 through the tree and global route
12   12_first_full_pass      sign-off   -31.6        -250       -7.6 (FF)    0            537    7,336        lockups, macro buffers, port alignment, to GDS
13   13_clean_route          sign-off   +26.8        0          -4.1 (FF)    0            0      7,338        route to pass 12, scan port buffers, make signoff
14   13_clean_route          sign-off   +26.8        0          +0.18 (FF)   0            0      7,338        six threshold-voltage swaps on run 13
15   15_closing_run          sign-off   +22.9        0          +3.5 (FF)    0            0      7,349        W1C fix, balanced gated branches, ECO stage
16   16_release              sign-off   +22.9        0          +3.5 (FF)    0            0      7,349        release 1.0: make signoff from a fresh clone
17   17_eco_route            ECO route  n/a          n/a        n/a          n/a          660    7,349        ECO route session on release 1.0's unchanged database
17b  17_eco_route            ECO route  n/a          n/a        n/a          n/a          0      7,349        run 17 with the non-default rules held off
18   17_eco_route            ECO        +22.96       0          +3.33 (FF)   n/a          0      7,355        release 1.1 ECO: 62 cells, 150 nets routed again
19   17_eco_route            sign-off   +22.97       0          +3.33 (FF)   n/a          0      7,355        release 1.1 sign-off of run 18: rtl check fails
20   20_release_1_1          sign-off   +22.9        0          +3.5 (FF)    0            0      7,349        make signoff, fresh clone: release 1.0 as run 16
20   20_release_1_1          sign-off   +22.97       0          +3.33 (FF)   n/a          0      7,355        and release 1.1 as runs 18 and 19 (rtl open)
21   20_release_1_1          sign-off   +22.97       0          +3.33 (FF)   n/a          0      7,355        run 20 again without a stop, both releases
22   22_release_1_2_tree     tree       n/a          n/a        n/a          n/a          n/a    n/a          release 1.2's RTL through release 1.0's flow
22a  22_release_1_2_tree     tree       n/a          n/a        n/a          n/a          n/a    n/a          HB4 hold cells, four pins a net, slew upsizing
22b  22_release_1_2_tree     tree       n/a          n/a        n/a          n/a          n/a    n/a          port buffers as hold cells, chains by leaf
23   22_release_1_2_tree     tree       +4.65        n/a        +10.67       n/a          n/a    n/a          register names, 300 spare cells
23a  22_release_1_2_tree     sign-off   +35.1        0          +3.15 (FF)   0            0      7,242        ungated tree balanced; slew, hold, range miss
23b  22_release_1_2_tree     tree       n/a          n/a        n/a          n/a          n/a    n/a          late-sink step (taken out)
23c  22_release_1_2_tree     tree       -4.2         n/a        n/a          n/a          n/a    n/a          leaves of 25 um (taken out)
23d  22_release_1_2_tree     sign-off   +30.3        0          +5.64 (FF)   n/a          0      7,242        ECO stage clock swaps on run 23a
23e  22_release_1_2_tree     ECO route  +30.95       0          +2.62 (FF)   n/a          0      n/a          ECO route half with a stiffer hold uncertainty
24   22_release_1_2_tree     tree       n/a          n/a        n/a          n/a          n/a    n/a          fresh clone, hold margin 20 ps (stopped)
25   22_release_1_2_tree     sign-off   +15.27       0          +8.30 (FF)   0            0      7,242        margin 12 ps, slew margin, ECO clock swaps
26   26_release_1_2          sign-off   +28.99       0          +7.58 (FF)   0            0      7,248        release 1.2: make signoff, fresh clone, fanout 64
27   26_release_1_2          ECO route  +28.99       0          -0.42 (FF)   n/a          19     n/a          ECO route half on run 26 with a stiffer hold (failed)
27a  26_release_1_2          ECO route  +28.99       0          -0.42 (FF)   n/a          19     n/a          run 27 with the markers' nets routed again (taken back)
28   28_release_1_3          sign-off   +28.99       0          +7.58 (FF)   0            0      7,248        release 1.2 again, fresh clone, this machine
29   28_release_1_3          ECO        n/a          n/a        n/a          n/a          n/a    7,248        netlist change on run 28's global route, unrouted
30   28_release_1_3          ECO        +29.01       0          -22.35 (FF)  0            0      7,248        ECO routed, 8 spares: hold misses between clocks
31   28_release_1_3          ECO        +29.01       0          +6.81 (FF)   0            0      7,248        ECO with hold delays, 16 spares
32   28_release_1_3          sign-off   +29.01       0          +6.81 (FF)   0            0      7,248        release 1.3: make signoff, fresh clone
33   33_release_1_3_repeat   sign-off   +29.01       0          +6.81 (FF)   0            0      7,248        release 1.3 again, fresh clone, new machine
34   33_release_1_3_repeat   sign-off   n/a          n/a        n/a          n/a          n/a    n/a          release 1.1 rebuilt, its rtl check again (open)
35   33_release_1_3_repeat   ECO route  +28.99       0          -0.42 (FF)   n/a          19     n/a          run 27 again on run 33, stopped database written
35b  33_release_1_3_repeat   ECO route  +10.79       0          +7.23 (FF)   n/a          0      n/a          run 35 with a free site beside each new cell
36   36_grade_trial          placement  -21.8        -310       n/a          n/a          n/a    6,840        1.2 GHz grade trial: release 1.3's RTL at 833 ps
36u  36_grade_trial          tree       -177.0       -1,660     n/a          n/a          n/a    7,221        run 36's tree without timing repair
36   36_grade_trial          tree       +15.4        0          n/a          n/a          n/a    7,365        run 36's tree with repair (flow's view)
36   36_grade_trial          global rt  +15.5        0          n/a          (GRT 0)      n/a    7,376        run 36's global route (flow's view)
37   37_grade_closing        placement  -24.1        -49        n/a          n/a          n/a    6,845        release 2.0 from main: second pair-state copy
37u  37_grade_closing        tree       -74.9        -670       n/a          n/a          n/a    7,211        run 37's tree without timing repair
37   37_grade_closing        tree       +15.8        0          +12.0        n/a          n/a    7,211        run 37's tree with repair (flow's view)
37   37_grade_closing        global rt  +14.9        0          +12.0        (GRT 0)      n/a    7,380        hold repair by HB4xp67 at global route too
37   37_grade_closing        ECO        +17.04       0          +8.15 (FF)   0            0      7,299        routed, three ECO rounds; port 66.2 ps, stopped
38   37_grade_closing        global rt  +15.3        0          +12.0        (GRT 0)      n/a    7,379        gates of port registers moved as a whole
38   37_grade_closing        sign-off   +24.64       0          +8.11 (FF)   0            0      7,298        release 2.0: make signoff, SIGNOFF PASS
39   39_release_2_0_repeat   sign-off   +24.64       0          +8.11 (FF)   0            0      7,298        release 2.0 again: fresh clone, new machine
===  ======================  =========  ===========  =========  ===========  ===========  =====  ===========  ========================================

Hold buffers and the worst hold at FF of the sign-off runs:

===  ==============================  =============================  ==================
run  hold buffers after the tree     hold buffers after global rt   worst hold at FF
===  ==============================  =============================  ==================
13   3,360 (46,608 to 49,968 cells)  129                            -4.1 ps
14   as run 13                       as run 13                      +0.18 ps
15   3,279 (46,814 to 50,099 cells)  173                            +3.5 ps
16   as run 15                       as run 15                      +3.5 ps
20   as run 15                       as run 15                      +3.5 ps
21   as run 15                       as run 15                      +3.5 ps
23a  1,081 (HB4xp67)                 66 (BUFx2)                     +3.15 ps
23d  as run 23a                      as run 23a                     +5.64 ps
24   6,610 (HB4xp67)                 not run                        not run
25   1,016 (HB4xp67)                 90 (BUFx2)                     +8.30 ps
26   1,026 (HB4xp67)                 91 (BUFx2)                     +7.58 ps
===  ==============================  =============================  ==================

The constraints were checked on their own before these runs
(01_early_constraints). Run numbers 8 and 9 are not used: records 08 and 09 hold
the power measurement on run 7 and the chain-order experiment behind run 10.
The records 14_power_reports and 14_views_readback hold the first power reports by load and the first read-back of
the hand-off views, both made on run 14's database before run 15.
The record 16_eco_route_trial holds the first run of the ECO stage's buffer and reroute half, on run 15's final
database with a stiffer hold constraint in a copy of the constraints.
Runs 17 to 19 are release 1.1's, on a copy of run 16's final database: the route session alone (run 17, and 17b
with the non-default rules held off), the ECO with its route and timing stage (run 18, WNS and hold from the ECO
stage's check), and its sign-off (run 19; 19a and 19c reran its rtl check and 19b is ``signoff run --release``).
Run 20 is ``make signoff`` from a fresh clone: release 1.0 from RTL and then release 1.1's ECO, with both sign-offs
and every own check, and ``signoff run --release`` on each. Run 21 is the same command without a stop in a second fresh clone; its row gives
release 1.1's figures, and its release 1.0 figures equal run 20's.
Runs 22 and 23 are release 1.2's, from RTL with the credit-overflow logic: its tree and hold repair judged one
cause at a time (22 to 22b on run 22's placement, 23 to 23c with release 1.2's synthesis and spare cells; the
tree rows give the flow's view), run 23a carried on to sign-off, and run 23d is the ECO stage's clock swaps on a
copy of run 23a's final database.
Run 26 is release 1.2: ``make signoff`` from a fresh clone of the release commit, with the fanout bound of 64 loads
and setup repaired to 15 ps, and ``signoff run --release`` on its build.
Runs 27 and 27a are the ECO stage's route half on a copy of run 26's final database with core_clk's hold
uncertainty raised in the copy; their WNS and hold are the stage's first check, before its fix, and DRC the
router's markers when the stage stopped.
Runs 28 to 32 are release 1.3's. Run 28 built release 1.2 again from a fresh clone on a machine that kept none of
the earlier builds and repeated run 26. Runs 29 to 31 are release 1.3's ECO on copies of run 28's databases
(run 29 unrouted, checked by frozen, equiv and rtl only), with sign-off figures, and run 32 is ``make signoff``
from a fresh clone of the release commit: release 1.2 from RTL and then the ECO, each signed off. The area of the
ECO rows is release 1.2's, since no cell changed.
Run 33 is the same command as run 32 on a new machine that kept none of the earlier builds, and run 34 rebuilt
release 1.1 from its commit there to run its open rtl check again; run 34's row has no figures, since it
changed nothing that the table tracks.
Runs 35 and 35b are the ECO stage's route half on a copy of run 33's release 1.2 build with core_clk's hold
uncertainty raised in the copy, as in run 27; run 35's WNS and hold are the stage's first check, as in run 27's
row, and run 35b's are the stage's own check after the route.
Run 36 is the first trial of the 1.2 GHz grade: release 1.3's patched RTL with the grade's constraints at 833 ps,
through release 1.2's floorplan and flow to global route. Its placement row is read with ideal clocks by
scripts/path_causes.py, row 36u is the same tree stopped before timing repair, read with propagated clocks, and
the tree and global-route rows give the flow's own worst slack after repair, against its 15 ps margin.
Run 37 is release 2.0's first full run from main at 833 ps. Its placement, tree and global-route rows are read as
run 36's are; its ECO row gives the final stage's last check on the routed block (sign-off's view at SS and FF,
the area sign-off's cell area), where the stage stopped on the exchange output registers' clock.
Run 38 is release 2.0's make signoff in a clone of the release (record of runs 37 and 38); its global-route row
is the flow's view, and its sign-off row sign-off's, at SS and FF with extracted parasitics.
Run 39 is release 2.0's make signoff again, in a fresh clone on a new machine after run 38's build was lost with
the old one (record 39_release_2_0_repeat). Its recorded figures and pictures equal run 38's.
