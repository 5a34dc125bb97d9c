Run 17: the ECO route session on release 1.0's unchanged database
=================================================================

The only earlier trial of an incremental route on this flow (runs/16_eco_route_trial.rst, 18 nets after eight hold
buffers) stalled at 660 violations, mostly M1 and M2 spacing. Before routing release 1.1's edits, we ran the same
session on release 1.0's final database with no edit at all (eco/credit_overflow/route_unchanged.tcl): fill and
decap cells out, ``global_route -start_incremental`` and ``-end_incremental`` with nothing in between, and the
detailed router with the flow's settings, 8 threads, two passes.

What the router found
---------------------

The unchanged database gave the trial's count exactly, so the trial's hold buffers and reroutes were not the cause::

    [INFO DRT-0199]   Number of violations = 660.
    Viol/Layer          M1     M2     M3
    Metal Spacing      267    392      1

Pin access took 8 min 39 s, pass 0 38 min and pass 1 another 36 min, and pass 1 ended at 660 too. The cell shapes
that the router loaded were those of the original route (M1 region query 1,133,519 shapes in both sessions), so
fill and decap cells, which the final stage adds after the route, were not in the way. The marker report after
pass 1 names the sources of each marker::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_stream_out.clk_output net:VDD
        bbox = (7.7940, 120.6990) - (7.8300, 120.7170) on Layer M1
    violation type: Metal Spacing
        srcs: net:clknet_0_u_lane0.clk_product net:VDD
        bbox = (33.4300, 80.7390) - (33.4670, 80.7660) on Layer M2

570 of the 660 markers lie between a signal net and a rail, and 90 between two signal nets. The markers name 218
signal nets, and 191 of them are clock-tree nets with one of the tree's non-default rules (CTS_NDR_*, double
spacing; 212 nets of the block have one). The markers sit at the pins of clock buffers and clock gates, where the
pin-access via and its M2 landing lie next to the rail. The original route drew those vias and reported no
violation, and sign-off's DRC passes the GDS. When the router reads the same wiring back, it judges it under the
net's non-default rule, pin access included, and it can't move the rail or the pin, so no pass repairs it.

Fix
---

The ECO session (eco/credit_overflow/eco.tcl) takes the non-default rule off every net that keeps its wiring
before the detailed route and puts it back afterwards. Those wires were drawn and checked under the rule already,
and the default rule only lets the new wiring come as close to them as to any other net. Nets that are routed
again keep their rule. In the ECO run below 212 nets were held so, and none of the 150 rerouted nets has a rule.

The same session on the unchanged database with every non-default rule held off (run 17b, ``ROUTE_HOLD_RULES=1``,
8 threads) ended pass 0 with no violation at all, after 13 min, and stopped there::

    [INFO FLW-0981] 212 nets routed without their non-default rule
    [INFO DRT-0199]   Number of violations = 0.

Run 18: release 1.1's ECO on release 1.0's final database
==========================================================

``make eco`` at 8 threads, from build/credit_overflow/start.odb (a copy of release 1.0's final database). The
session added the 62 cells of the ECO plan (the fft_engine specification, Release 1.1), moved 47 pins to them, put
each new cell on free sites 0.5 um on average (2.8 um at most) from the mean of the pins that it connects, took out
the 71 fill and decap cells under them, and marked 150 nets for routing. 212 kept nets lost their non-default rule
for the route::

    [INFO FLW-1012] netlist change: 62 cells added, 47 pins rewired
    [INFO FLW-1022] 62 new cells placed, 71 fill cells removed under them
    [INFO FLW-1031] 150 nets to route again
    [INFO FLW-1036] 212 kept nets without their non-default rule while routing

The router's passes, against run 17 and the trial:

=====================  ============================  ==============================  ==================================
pass                   trial (16_eco_route_trial)    run 17, unchanged database      run 18, ECO with the rule held off
=====================  ============================  ==============================  ==================================
pin access             13 min (6 threads)            8 min 39 s                      8 min 58 s
0                      671, 46 min                   660, 38 min                     308, 14 min
1                      660, 34 min                   660, 36 min                     24, 13 min
2                      660 at half, stopped          not run                         20, 26 s
3                                                                                    0, 14 s
=====================  ============================  ==============================  ==================================

Pass 0 of run 18 left the usual first-pass kinds on the new wiring (short 82, end-of-line keep-out 84, recheck 95,
cut spacing 17, end-of-line 10, metal spacing 20) and no M1 spacing at all. The antenna check then found no
violation, the fill step put 131 filler cells into the gaps left beside the new cells, and the flow's final report
extracted the parasitics. The ECO timing stage of release 1.0's final stage (flow/scripts/eco_stage.sh) timed both
modes at SS and FF::

    fail func BC setup 198.88 ps (0 ends) hold -1.41 ps (1 ends) port 15.1 ps (...)
    pass func WC setup 22.96 ps (0 ends) hold 17.37 ps (0 ends) port 26.4 ps (...)
    [INFO FLW-0975] hold -1.41 ps at u_regs.axil_rdata[11]$_SDFF_PN0_/D

The one miss is the new read path from ``credit_overflow_flag`` into bit 11 of the read data, a core_clk to cfg_clk
path with no buffer on it. The fix session swapped the flag's flop from LVT to RVT, and round 1 passed in both
modes at both corners (FF hold +3.33 ps, SS setup +22.96 ps)::

    swapped credit_overflow_flag$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R hold at u_regs.axil_rdata[11]$_SDFF_PN0_/D
    eco: round 1 passes in both modes at SS and FF

The GDS, netlist, SPEF and SDC of release 1.1 are in build/credit_overflow. runs/eco_1_1.png marks the 62 new cells
(drawn 1.5 um larger than they are): 53 by the transmitter's credit counts, where the netlist change lies, and the
flag, clear and read cells by the registers in the south arm, with one AND gate between them at the mean of its
pins.

Before and after
----------------

================================  ====================  ====================
figure                            release 1.0 (run 16)  release 1.1 (run 18)
================================  ====================  ====================
cells added, removed, moved       -                     62, 0, 0
fill cells removed, added         -                     71, 131
nets routed again                 -                     150
router violations                 0                     0
setup at SS (ECO stage's check)   +22.9 ps              +22.96 ps
hold at FF (ECO stage's check)    +3.5 ps               +3.33 ps
scan flops                        8,654                 8,657
================================  ====================  ====================

Not checked here
----------------

- A full reroute, the plan's fallback, was not needed and not run.
- Run 17 took every fill and decap cell out before routing, as the trial did, while run 18 keeps the fill and
  takes out only the 71 cells under the new ones. ``make eco-route-unchanged`` repeats run 17.

Run 19: sign-off of release 1.1
===============================

``signoff run signoff/fft_engine_credit_overflow.toml --record`` on run 18's database (``make eco-signoff``): 28
checks pass and one fails::

    PASS  frozen       5 of 5 items passed, 407 s
    PASS  slack        42 of 42 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 1524 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  rtl          4 of 6 items passed, 1512 s
            fail registers: 2280 of 8306 registers' next states differ from the RTL: u_lane0.slice_carry[0][10], ...
            fail macros: 246 of 592 macro inputs differ from the RTL: u_brick2_ram1.u_macro/ce_in, ...
            note: 507 registers of the RTL have no partner: u_lane0.difference[1][17], ...
            note: 439 registers of the final netlist have no partner: scan_lockup_0, ...
    SIGNOFF FAIL fft_engine_credit_overflow (not signed off): 28 passed; failed: rtl; not applicable: antenna,
    rebuilt, levels, faults, record

Sign-off counted 62 cells added, none removed, resized or moved, and 367 nets whose wiring differs from the start:
the 150 that the session marked and neighbours whose wires the router moved. Worst setup is +22.97 ps at SS
(release 1.0: +22.92), hold +3.33 ps at FF (+3.48), port skew 26.4 ps, clock slew 37.5 ps, IR drop 1.64%, and
full-load power 60.60 mW at TT (60.59).

The rtl check's failures are all outside the ECO's logic. points.txt names 839 registers whose next states
differ, in u_stream_out (512), u_lane0 (174), u_lane1 (150) and u_sequencer (3), and 1,441 RTL registers without
a partner in the lanes, crossbar, sequencer, stream input and receiver, none of them in the credit counts, the
status flags or the registers file. Every register of the change was paired and proved. The RTL of those modules
is release 1.0's, the netlist's cells there are release 1.0's, and release 1.0's rtl check proved all 8,721 of its
registers. A Yosys read of both RTL trees with the check's own script gives the same register declarations apart
from the two new registers. Equivalence with the resynthesized patched RTL (the equiv check), the bench on the
final netlist (gatesim, 24 of 24) and the frozen check pass.

Release 1.1's bench
-------------------

The bench patch (eco/credit_overflow/bench.patch) keeps the twelve runs of release 1.0, since sign-off allows
twelve. test=regs gains the overflow sweep across a W1C clear of bit 11 (the pulse sampled from four core_clk edges
before the edge that raises BVALID to two after), writes that must leave the flag, a cfg reset and a core reset
alone with the flag set, and then a forward transform with overflows on two channels in one cycle before it, one in
the cycle in which a flit leaves on the channel (R14), one in mid-round, the check that exactly 31 flits then leave
on each channel without a further credit, and the bit-exact result. The router model follows each channel's
credit count from the ports. The other eleven runs print release 1.0's figures unchanged (2,767, 2,762, 3,032,
3,655 cycles), and all twelve pass on the patched RTL, with its assertions compiled in too (12 of 12).

On release 1.0's RTL, test=regs fails: with its RTL assertion the run stops at 417 ns (``fft_exch_tx: credit
count of channel 7 overflows``), and without it the bench fails at 423.709 ns (``axil: register 018 read
00000400, expected 00000800``). Six wrong versions of the patched RTL each fail test=regs:

=============================================  ===========  ========================================================
wrong version                                  fails at     first message
=============================================  ===========  ========================================================
flag taken straight from credit_q              567.727 ns   W1C clear ... sampled -1 edges ... expected credit_overflow set
count wraps at 31 when a flit leaves too       8043.228 ns  router: flit 95 sent on channel 1 without a credit
no flag when a flit leaves in the same cycle   7999.767 ns  register 018 read 00000401, expected 00000800
event one edge late                            530.389 ns   ... sampled -2 edges ... expected credit_overflow clear
flag not reset by a core reset                 763.307 ns   register 018 read 00000800, expected 00000000
bit 11 cleared by a write to bit 10            450.379 ns   ... sampled -4 edges ... expected credit_overflow clear
=============================================  ===========  ========================================================

Weaknesses of the bench, as found while writing it: once an earlier check of test=regs fails, the run stops 300
cycles later and the transform with overflows never runs, so four of the six versions are caught by the sweep only.
The transform's sequence leans on the router settings that test=regs leaves at their defaults. The R14 case needs
the engine to send a queued flit in the cycle after the one before it, which the specification does not promise;
if that changes, the run fails rather than passing unnoticed. The exact latency of the flag is checked where the
pulse's cycle is free (the sweep and the overflows before the transform), and the overflows in mid-round are checked
only for the flag and its clear. The router model does not keep the one extra credit that a real router would
count after an overflow. Icarus cannot build the top-level bench (release 1.0's neither), so it runs in Verilator
only; the unit bench of fft_exch_tx runs in both.

The rtl check again
-------------------

Rerun alone with the default draw (run 19a, ``--only rtl``), the check gave the same figures as in run 19, so the
failure repeats. With ``--seed 2``, which draws other random runs, it passes on the same files, and release 1.0's
check passes with that draw too::

    run 19a, default draw   OPEN  rtl   4 of 6 items passed, 370 s   (2280 of 8306 next states differ, as run 19)
    --seed 2, release 1.1   PASS  rtl   6 of 6 items passed, 566 s
    --seed 2, release 1.0   PASS  rtl   6 of 6 items passed, 516 s

The check's pairing of registers therefore depends on its draw on this design, and the default draw pairs the
unchanged datapath registers wrongly.

Run 19c tried the item again two days later with the same command (signoff 1.6d, ``--only rtl -j 4``, default
draw), on run 18's database and beside it release 1.0's::

    run 19c, release 1.1   OPEN  rtl   4 of 6 items passed, 387 s
            fail registers: 2280 of 8306 registers' next states differ from the RTL: u_lane0.slice_carry[0][10], ...
            fail macros: 246 of 592 macro inputs differ from the RTL: u_brick2_ram1.u_macro/ce_in, ...
            note: 507 registers of the RTL have no partner: u_lane0.difference[1][17], ...
            note: 439 registers of the final netlist have no partner: scan_lockup_0, ...
    run 19c, release 1.0   PASS  rtl   6 of 6 items passed, 604 s
            pass registers: 8721 of 8721 registers' next states proved equal to the RTL

The failure repeats as in runs 19 and 19a. Its points.txt shows what the check could not pair: the registers whose
names differ between the check's reading of the RTL and the netlist. Most are elements of unpacked arrays, which
synthesis names as one flat vector: the lane's ``logic [18:0] difference [2]`` is ``u_lane0.difference[0][0]`` to
``[0][37]`` in the netlist and ``difference[0][0..18]`` and ``difference[1][0..18]`` in the check's reading, and
``slice_sum``, ``slice_carry``, ``product_part``, ``sum``, ``sticky``, the crossbar's ``pipe_base`` and the
sequencer's ``run_count_select``, ``run_exponent_source``, ``pair_state`` and ``cur_map_slot`` are alike; the rest
are plain vectors that synthesis merged or renamed (``seq_rd_addr``, ``issue_operand_sel``, ``run_node``). Release
1.0's netlist carries the same names in the same modules, and its check pairs all of them with the default draw, so
the pairing of these names rests on the draw. The netlist's names are release 1.0's, which the ECO may not rename, so
the item stays listed as a fault of the check. signoff/pending lists the item as a fault of the check. What stands in for
it is equivalence of the final netlist with the resynthesized patched RTL (equiv, 6 of 6) and the bench on the
final netlist (gatesim, 24 of 24), both in run 19.

Own checks and CI
-----------------

Every own check passes on release 1.1 (runs/own_checks.rst, Release 1.1): reset state, gated flops 98.2%, SLVT
4.5% of the final cells, scan shift through all 8 chains (8,657 flops), the floorplan check on the final
database, load power idle 7.8% and partial 56.2% of full load, and the read-back of the views, each also failing
on its bad input. ``.ci/run`` on a clean clone with an empty HOME exited 0 after 1,146 s at commit 0f9b2e2, with the
power check and two rtl checks running beside it, and after 1,030 s at 1c4b266 on a quiet machine.

Not checked
-----------

- ``make signoff`` from a fresh clone of the release 1.1 commit has not been run. Runs 18 and 19 were made with
  ``make eco`` and ``make eco-signoff`` in the working build, on release 1.0's build from the make signoff of
  78a658d.
- ``signoff run --release`` on release 1.1 (run 19b) passes 29 checks, record 27 of 27 among them, and fails on the
  open rtl item alone, as the release bars allow no open item::

      SIGNOFF FAIL fft_engine_credit_overflow (not signed off): 29 passed; failed: rtl; not applicable: antenna,
      rebuilt, levels, faults
