Release 1.3 on a new machine (runs 33 to 35b)
=============================================

The machine that ran runs 28 to 32 was replaced, and its build folders went with it. Run 33 repeats the closing
run of release 1.3 on the new machine from committed files alone. Run 34 builds release 1.1 again, to rerun the
rtl check that release 1.1's pending list holds against the sign-off command. The record also traces the 0.6 ps
move of cfg_clk's offset that run 32 left open, and gives the proof of the one hand-made mutant of release 1.3
that the bench does not catch. Runs 35 and 35b take up release 1.2's ECO stage, whose route half had stopped on
19 markers in run 27.

Run 33: make signoff from a fresh clone
---------------------------------------

Run 33 is ``make signoff`` in a fresh clone of ae93f55 (release 1.3's commit c7806b1 with records and documents
after it) with an empty build folder and HOME, at 12 threads for the flow and 8 for the ECO. CI and, for its first
45 minutes, run 34 ran beside it. It exited 0 after 2 h 34 min.

Release 1.2 came out as in runs 28 and 32. The detailed route went 12,098, 1,056, 505, 5, 5, 0 violations, and
the ECO stage printed ``after swaps (func): setup 28.99 ps, hold 7.28 ps``. Sign-off::

    SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO used the same 16 spares and rewired the same 43 pins as run 32; its change list equals the one in the
record of runs 28 to 32 line for line. It routed the same 24 nets again in three passes (28, 1, 0 violations),
and the masks comparison gave the same shape counts on M1 to M6 and V1 to V5, with no cell instance added,
removed or moved. Sign-off::

    SIGNOFF PASS fft_engine_transform_done: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` left runs/signoff.csv unchanged for both configurations, so every recorded figure equals run 32's:
setup +28.99 and +29.01 ps at SS, hold +7.58 and +6.81 ps at FF, clock_skew_ns 68.7 ps, cfg_clk +2.4 and
+3.0 ps, power 19.601 mW. The own checks printed run 32's lines on both databases::

    PASS: scan_shift_check: all 8 chains shift (8681 flops)
    PASS: power_idle: 8.2% of full-load standard-cell power (1.613 mW in idle.rpt), limit 15%
    PASS: power_partial: 56.4% of full-load standard-cell power (11.060 mW in partial.rpt), limit 60%
    PASS: gating_share: 98.0% of flip-flops behind clock gates, target at least 90%
    PASS: vt_share: SLVT 4.7% of standard cells, limit 25%
    PASS: compare_lef

``signoff run --release`` on run 33's build, beside the locked limits (``-j 4``, the two side by side)::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS fft_engine_transform_done: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (.ci/run on a clean clone of ae93f55 with ``env -i`` and an empty HOME, beside runs 33 and 34) exited 0 after
590 s.

cfg_clk's offset in release 1.3
-------------------------------

Release 1.3 moved cfg_clk's mean arrival at SS against core_clk's from +2.40 to +2.96 ps, although no clock cell
and no clock net changed. ``make eco-clock-sinks`` (scripts/clock_sinks_diff.py) compares the sink arrivals that
sign-off's timing wrote for the two releases in run 33::

    cfg_clk: 127 sinks, mean 336.179 -> 336.797 ps, 127 moved, sum of moves 78.454 ps
        +1.353 ps  u_regs.read_response$_SDFFE_PN0P_/CLK  328.184 -> 329.537
        +1.288 ps  u_regs.axil_rdata[15]$_SDFF_PN0_/CLK  337.520 -> 338.808
    core_clk: 8564 sinks, mean 333.780 -> 333.838 ps, 8522 moved, sum of moves 492.831 ps
    cfg_clk against core_clk's mean: +2.399 -> +2.959 ps

Every cfg_clk sink moved later, by 0.13 to 1.35 ps. The largest moves (0.7 to 1.35 ps) are the registers behind
the three clock gates on clknet_leaf_1_cfg_clk (u_gate_ctrl, u_gate_clear and u_gate_read_data), which also feeds
cfg_clk's delay buffers. That net's wiring is the same in both final DEF files, but its capacitance at SS rose from
4.18 to 5.15 fF. The SS parasitics of release 1.3 couple it to the ECO's new net transform_done_read_data by
1.20 fF, the AND2 output that runs from the spare cluster to axil_rdata[12]'s gate and passes beside the leaf net.
The timer counts coupling as load, so the leaf's slew and the gates' delay grew. Leaf nets carry no non-default
rule, so a new signal wire may run beside them at the minimum spacing. core_clk's mean moved by only 0.06 ps. The offset stays well within the 10 ps goal, and the script fails on a timing file without sink lines
and on an unparsed one.

The surviving hand-made mutant
------------------------------

Of 19 hand-made mutants of release 1.3's new lines, the one that drops cfg_rst_n from the clear decode in fft_regs
passes the bench. ``make eco-mutant-proofs`` now proves that it changes no output of fft_regs and no value of the
flag (formal/mutants/transform_done_clear, k-induction with two lemmas: a write never commits while a response is
up, and the two copies' held requests differ only while no response is up)::

    ok    transform_done_clear mutant proof pass   as expected     4 s  successful proof by k-induction
    ok    transform_done_clear mutant cover pass   as expected     3 s  armed_differs, step 1
    ok    transform_done_clear wrong proof fail   as expected     3 s  armed_without_response, step 17
    ok    transform_done_clear wrong ports fail   as expected     4 s  rdata_equal, step 21
    PASS: mutant proofs, 13 of 13 checks as expected in 122 s

The cover shows that the two decodes do differ inside the block, when a cfg reset falls just after a STATUS
write has been taken. The opposite change (status_write dropped from the decode) fails at the STATUS read data.
The proof models cfg_clk as core_clk divided by two with rising edges aligned and a free phase, leaves every
input free after power-up, and assumes both resets at power-up, as the integration notes require. It holds
scan_en and test_mode low. The flag's two registers are cut from the patched fft_engine.sv, and the check fails if
they can't be found.

Run 34: release 1.1's rtl check again
-------------------------------------

Release 1.1's pending list holds its rtl check as a fault of the sign-off command. Run 34 is ``make signoff`` in a
fresh clone of 12afd4a on the new machine, at 12 threads and at a lower priority beside run 33. It was stopped once
in its detailed route, since the two routes beside each other held 36 of the machine's 47 GB, and went on from its
global-route database after run 33's route ended. Release 1.0's sign-off then failed on the lock alone, as it
must, since the locked RTL and bench are now release 1.2's; its other 27 checks passed, rtl among them::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 6 of 27 locked files are missing or changed: rtl/fft_engine.sv, rtl/fft_exch_tx.sv, rtl/fft_regs.sv, tb/fft_engine_tb.sv, tb/router_model.sv and 1 more
    PASS  rtl          6 of 6 items passed, 612 s

``make eco-signoff -o final`` then made release 1.1's ECO, whose stage met and mended the same -1.41 ps hold miss
as runs 18 to 21, and signed it off. The rtl check gave the counts of the four earlier runs::

    fail registers: 2280 of 8306 registers' next states differ from the RTL: u_lane0.slice_carry[0][10], ... [open: tool: ...]
    fail macros: 246 of 592 macro inputs differ from the RTL: u_brick2_ram1.u_macro/ce_in, ... [open: tool: ...]
    SIGNOFF FAIL fft_engine_credit_overflow (not signed off): 27 passed; failed: lock; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The item stays open on release 1.1's pending list as a fault of the check. Release 1.1's own checks did not run in
run 34, since the make stops at the failing sign-off, and its figures were not compared with run 21's.

What was not checked: run 33's final databases were compared with run 32's through the figures that ``--record``
writes, the change list and the masks counts, not byte for byte, since run 32's build folder is gone.

Runs 35 and 35b: release 1.2's ECO route with several hundred hold buffers
--------------------------------------------------------------------------

Release 1.2's ECO stage stopped in run 27 on 19 M2 markers after inserting 337 hold buffers, and the cause was not
found because the stopped route wrote no database. Commit 57d25e7 makes the route write it beside its marker
report when it stops. Run 35 repeats run 27 on a copy of run 33's release 1.2 build (flow/scripts/eco_stage.sh at
12 threads, core_clk's hold uncertainty raised from 8 to 16 ps in the copy's constraints only). It repeated run 27
line for line: hold -0.42 ps at FF on 106 endpoints, 1,877 threshold-voltage swaps, 337 hold buffers, 672 nets to
route, the DRT-1231 retry on _05415_, and 19 markers::

    [INFO DRT-0199]   Number of violations = 19.
    [ERROR FLW-0968] The ECO route left 19 DRC violations (.../eco/round0_func_drc.rpt, database .../eco/round0_func_stopped.odb)

scripts/eco_markers.py read the markers on the stopped database::

    Short on M2 at (79.879, 57.996) - (79.979, 58.014): net:net6422 net:net7150
        cell hold7151 BUFx2_ASAP7_75t_R at (79.812, 57.780), 0.270 um wide
        net net6422 (SIGNAL): 2 pins, _58020_/A hold6423/Y
        net net7150 (SIGNAL): 2 pins, u_xbar.lane1_a\[28\]$_DFF_P_/SI hold7151/Y
    ...
    19 markers, 17 inside a new hold buffer's outline

Each marker is a short or end-of-line keep-out of a few tens of nanometres on one of the cell row's M2 tracks, and
17 lie inside a new BUFx2 that the legalizer had put hard against kept cells (the padding of the flow's detailed
placement is 0 sites). The other two are beside a new buffer's net, at a kept NAND2 and a kept clock buffer. Run
27a had already shown that routing the marked nets again puts the markers back in the same places, so the
router found no pin access for those buffers that clears their neighbours' kept wiring.

Run 35b is run 35 with commit d35ef6e, which legalizes new and resized cells with one free site on each side (the
kept cells stay locked, so none of them moves). The same 337 buffers and 672 nets then routed to no violation,
with no DRT-1231 stop, and the stage passed in its second round::

    [INFO FLW-0982] 337 new or resized cells legalized with a free site each side.
    [INFO DRT-0199]   Number of violations = 168.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    pass func BC setup 229.87 ps (0 ends) hold 7.23 ps (0 ends) ...
    pass func WC setup 10.79 ps (0 ends) hold 26.17 ps (0 ends) ...
    eco: round 1 passes in both modes at SS and FF

====================================================  ======================  ======================
stage figure on the copy with 16 ps of hold           run 35 (padding 0)      run 35b (one site)
====================================================  ======================  ======================
hold at FF before the stage (func)                    -0.42 ps, 106 ends      -0.42 ps, 106 ends
threshold-voltage swaps, hold buffers                 1,877, 337              1,877, 337
nets routed again                                     672                     672
router violations after the last pass                 19 (stopped)            0
hold at FF after the stage (func)                     not reached             +7.23 ps
setup at SS after the stage (func)                    not reached             +10.79 ps
====================================================  ======================  ======================

Setup at SS ends at +10.79 ps, under release 1.2's 15 ps goal, because the stiffer hold uncertainty costs the
1,877 swaps; the copy is a test of the route and no release. Run 35b was judged by the stage's own timing sessions
only, not by sign-off, and its picture was not drawn. In run 33's own build the stage needs no buffers, so it never
reaches the route half ("routing touched: 0"). After each of the two changes the final stage was run again in run
33's build: its final DEF and netlist equal run 33's byte for byte, and the masks comparison finds no shape and no
cell instance that differs in the GDS.

