Release 1.3: the transform_done ECO (runs 28 to 32)
===================================================

Release 1.3 adds STATUS.transform_done to release 1.2's final database in the metal and via layers alone, from the
register block's spare cells (the fft_engine specification, Release 1.3). The runs below rebuilt release 1.2 on
this machine, tried the netlist change unrouted, routed it twice, and closed with ``make signoff`` from a fresh
clone. Every run used 12 threads for the flow and 8 for the ECO session.

Run 28: release 1.2 again
-------------------------

The build folders of runs 26 and 27 were not on this machine, so run 28 is ``make signoff`` in a fresh clone of
a6a2ad5 (release 1.2's flow; the commits after c6d9973 change documents and comment lines only), with an empty
build folder and HOME. It exited 0 after 1 h 32 min with SIGNOFF PASS (28 checks, lock 3 of 3) and repeated run 26
figure for figure: setup +28.99 ps, hold +7.581 ps, cfg_clk +2.4 ps, clock_skew_ns 68.7 ps, 47,911 placed cells
and 300 spares, 1,117 hold cells, full load 19.601 mW, idle 8.2%, partial 56.4%. ``--record`` left
runs/signoff.csv unchanged. Its final database is the start of every ECO run below.

Run 29: the netlist change, unrouted
------------------------------------

eco/transform_done/netlist.tcl was first applied to a copy of run 28's global-route database and written out
unrouted, with the patched RTL synthesized by ``make eco-synth``. A trial configuration (the ECO's, with the
copy as both ``files.odb`` and the frozen start) ran frozen, equiv and rtl, so that a register that the checks
could not pair would show before any routing::

    PASS  frozen       6 of 6 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  rtl          6 of 6 items passed, 80 s

equiv proved 8,680 of 8,680 registers' next states against the resynthesized patched RTL, and rtl 8,794 of 8,794
against the patched RTL with its default draw. Both paired transform_done_flag and transform_done_clear_armed with
the spare flops spare_regs_0_sdfhx1_0 and _1 without help. points.txt listed only the lockup latches and two RTL
bits that synthesis folds, as on release 1.2.

Run 30: routed, without hold delays
-----------------------------------

``make eco`` on a copy of run 28's final database. The session used 8 spares (two flops, three NOR2, an AO22, an
OR2 and an AND2), rewired 23 pins and routed 16 nets again. The detailed route went 29, 1, 0 violations, and no
net broke the antenna rule. Sign-off's slack check then failed hold, on three hops between the clocks::

    fail hold/func/FF: -0.022351 ns (at least 0), u_regs.write_data[12]$_DFF_P_/QN to spare_regs_0_sdfhx1_1/D; 3 of 18025 endpoints miss

The three were write_data[12] into the helper (-22.4 ps), write_response into the flag (-8.3 ps) and the flag
into axil_rdata[12] (-3.6 ps) at FF. Each is one or three gates between flops of the two clocks, which carry 48 ps
of hold uncertainty (the two clock ports may arrive 40 ps apart). A timing session on run 30's database, which read
the same three slacks as sign-off, tried spare cells in series in front of each endpoint before any routing: an
XOR2 with its tied input, the BUFx2 and an AO22 fed on all four inputs for the helper (+11.4 ps), an inverter pair
and an OR2 for the flag (+10.6 ps), and an inverter with a NAND2 on both inputs for the read (+6.5 ps), every new
net without wiring. Setup kept over 500 ps on each. The netlist change took these delays (commit 5d89533).

Run 31: routed, with the hold delays
------------------------------------

The same on run 28's database with the delays: 16 spares used, 43 pins rewired, 24 nets routed again (28, 1, 0
violations; 9 min 17 s of detailed route). Every cell kept its master, place, orientation and status, as the
session checks before it writes the database. Sign-off's frozen, equiv, rtl, routing, parasitics, slack, clocks
and electrical checks passed, with setup +29.01 ps at SS, hold +6.81 ps at FF, clock_skew_ns 68.66 ps and
cfg_clk +2.96 ps, and cells added, removed, resized and moved all 0.

Run 32: release 1.3 from a fresh clone
-------------------------------------

Run 32 is ``make signoff`` in a fresh clone of c7806b1 with an empty build folder and an empty HOME, at 12
threads (8 for the ECO). Later commits change records and documents only. It built release 1.2 from RTL with the
ECO stage's new worst-slack figure and signed it off, then made the ECO on a copy of that final database and
signed it off, with every own check on both databases. It exited 0 after 2 h 35 min.

Release 1.2 came out as in run 28. The detailed route went 12,098, 1,056, 505, 5, 5, 0 violations, the ECO stage
again swapped four cfg_clk root cells and 18 flops and printed the same figures as run 28
(``after swaps (func): setup 28.99 ps, hold 7.28 ps``), sign-off passed 28 checks with setup +28.99 ps, hold
+7.581 ps and cfg_clk +2.4 ps, and every own check printed run 28's figures. The final database's DEF and the final
netlist equal run 28's byte for byte, and the masks comparison of the two final GDS files finds no shape and no
cell instance that differs. The database files themselves differ in their bytes from the routed stage on, whose
inputs the change does not reach, so the comparison rests on their DEF. The change left release 1.2's final
database as it was.

The ECO repeated run 31 exactly: the same 16 spares, 43 pins rewired, 24 nets routed again in three passes
(28, 1, 0 violations). The session's change list (build/transform_done/eco_changes.txt; the line beginning
``_64598_`` is the existing gate in front of axil_rdata[12], whose data input moved)::

    spare_regs_0_nor2x1_0 A spare_regs_0_low _08620_
    spare_regs_0_nor2x1_0 B spare_regs_0_low _42057_
    spare_regs_0_nor2x1_0 Y - transform_done_clear_request
    spare_regs_0_nor2x1_1 A spare_regs_0_low spare_regs_0_sdfhx1_1_qn
    spare_regs_0_nor2x1_1 B spare_regs_0_low _01063_
    spare_regs_0_nor2x1_1 Y - transform_done_clear
    spare_regs_0_ao22x1_0 A1 spare_regs_0_low _30215_
    spare_regs_0_ao22x1_0 A2 spare_regs_0_low spare_regs_0_sdfhx1_0_qn
    spare_regs_0_ao22x1_0 B1 spare_regs_0_low _30215_
    spare_regs_0_ao22x1_0 B2 spare_regs_0_low transform_done_clear
    spare_regs_0_ao22x1_0 Y - transform_done_dropped
    spare_regs_0_nor2x1_2 A spare_regs_0_low net5317
    spare_regs_0_nor2x1_2 B spare_regs_0_low transform_done_dropped
    spare_regs_0_nor2x1_2 Y - transform_done_next
    spare_regs_0_xor2x1_0 A spare_regs_0_low transform_done_clear_request
    spare_regs_0_xor2x1_0 Y - transform_done_clear_request_delay_1
    spare_regs_0_bufx2_0 A spare_regs_0_low transform_done_clear_request_delay_1
    spare_regs_0_bufx2_0 Y - transform_done_clear_request_delay_2
    spare_regs_0_ao22x1_1 A1 spare_regs_0_low transform_done_clear_request_delay_2
    spare_regs_0_ao22x1_1 A2 spare_regs_0_low transform_done_clear_request_delay_2
    spare_regs_0_ao22x1_1 B1 spare_regs_0_low transform_done_clear_request_delay_2
    spare_regs_0_ao22x1_1 B2 spare_regs_0_low transform_done_clear_request_delay_2
    spare_regs_0_ao22x1_1 Y - transform_done_clear_request_delay_3
    spare_regs_0_sdfhx1_1 D spare_regs_0_low transform_done_clear_request_delay_3
    spare_regs_0_invx1_0 A spare_regs_0_low transform_done_next
    spare_regs_0_invx1_0 Y - transform_done_next_delay_1
    spare_regs_0_invx1_1 A spare_regs_0_low transform_done_next_delay_1
    spare_regs_0_invx1_1 Y - transform_done_next_delay_2
    spare_regs_0_or2x2_1 A spare_regs_0_low transform_done_next_delay_2
    spare_regs_0_or2x2_1 Y - transform_done_next_delay_3
    spare_regs_0_sdfhx1_0 D spare_regs_0_low transform_done_next_delay_3
    spare_regs_0_invx1_2 A spare_regs_0_low spare_regs_0_sdfhx1_0_qn
    spare_regs_0_invx1_2 Y - transform_done_read_flag_1
    spare_regs_0_nand2x1_0 A spare_regs_0_low transform_done_read_flag_1
    spare_regs_0_nand2x1_0 B spare_regs_0_low transform_done_read_flag_1
    spare_regs_0_nand2x1_0 Y - transform_done_read_flag_2
    spare_regs_0_or2x2_0 A spare_regs_0_low transform_done_read_flag_2
    spare_regs_0_or2x2_0 B spare_regs_0_low _29981_
    spare_regs_0_or2x2_0 Y - transform_done_read_n
    spare_regs_0_and2x2_1 A spare_regs_0_low _29980_
    spare_regs_0_and2x2_1 B spare_regs_0_low transform_done_read_n
    spare_regs_0_and2x2_1 Y - transform_done_read_data
    _64598_ B _29980_ transform_done_read_data

The masks comparison of release 1.2's and release 1.3's final GDS (eco/transform_done/masks.py), counting each
via cell's shapes on its layers::

    layer      start shapes   final shapes   removed   added
    M1 19/0          147235         147249        41      55
    V1 21/0         1611678        1611692        41      55
    M2 20/0          618193         618325       253     385
    V2 25/0          282931         283006       102     177
    M3 30/0          515484         515647       224     387
    V3 35/0           74146          74177        28      59
    M4 40/0          127631         127683        53     105
    V4 45/0           36972          36976         4       8
    M5 50/0           35556          35576         6      26
    V5 55/0            4887           4893         0       6
    M6 60/0            5801           5810         0       9
    cell instances: 112865 in the start, 112865 in the final GDS, 0 removed or moved, 0 added or moved

Sign-off of release 1.3::

    PASS  frozen       6 of 6 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 299 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS fft_engine_transform_done: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

frozen reported 0 changes on base layers, clock tree, ports, pins, pin order and outline, and counted 240 nets
whose wiring changed (the 24 routed again and neighbours whose wires the router moved). The own checks on the ECO's
database passed, each with its failing case: reset X on the patched RTL, gating 98.2% synthesized and 98.0% final,
SLVT 7.1% in the patched RTL's synthesis and 4.7% final, scan shift through 8 chains with 8,681 flops, hold and
placed cells as release 1.2 (1,117 and 47,911), the final floorplan check, idle 8.2% and partial 56.4% of full
load, the read-back of the views, the LEF's size and 695 pins against release 1.2's LEF (equal; the file is the
same to the byte), and the masks comparison, which fails on a copy with one cell moved by a site.

``signoff run --release`` on run 32's build, beside the locked limits: release 1.2 SIGNOFF PASS with 29 checks
(record 28 of 28); release 1.3 SIGNOFF PASS with 30 checks (record 28 of 28 against the rows that run 32 recorded).

Release 1.3 against release 1.2, both from run 32:

=============================================  ======================  ======================
figure                                         release 1.2             release 1.3
=============================================  ======================  ======================
setup at SS, both modes                        +28.99 ps               +29.01 ps
hold at FF, both modes                         +7.58 ps                +6.81 ps
hold at SS                                     +25.0 ps                +25.1 ps
clock_skew_ns                                  68.7 ps                 68.7 ps
cfg_clk against core_clk's mean at SS          +2.4 ps                 +3.0 ps
port registers from their clock's mean         19.2 ps                 19.2 ps
router violations, DRC, LVS                    0, 0, clean             0, 0, clean
cells added, removed, moved, resized           (a rebuild)             0, 0, 0, 0
spare cells used                               none                    16 of 300
wire length                                    287,204 um              287,337 um
full load, clock network                       5.472 mW                5.473 mW
full load, registers                           6.759 mW                6.759 mW
full load, combinational                       7.369 mW                7.369 mW
full load, standard cells                      19.601 mW               19.601 mW
idle, partial load                             8.2%, 56.4%             8.2%, 56.4%
=============================================  ======================  ======================

The worst hold at FF is now the flag's read into axil_rdata[12]. cfg_clk's offset moved by 0.6 ps although no
clock cell and no clock net changed; why was not traced (the two used spare flops now have data, which may bring
them into the mean that sign-off measures).

What was not checked: the ECO's hold delays were judged only at sign-off's corners; the route session ran at 8
threads only; the picture (runs/eco_1_3.png and runs/eco_1_3_close.png, from run 32's database) shows the added
shapes, not the removed ones.

The -1058 ps figure
-------------------

The ECO stage's fix session printed a worst setup slack near -1 ns after its swaps in three earlier runs (runs 16,
23e and 27), while counting no setup endpoint under its margin. It was traced on a copy of run 28's final database
with core_clk's hold uncertainty raised to 16 ps, as in run 27, which made 1,877 hold swaps and printed::

    [INFO FLW-0961] after swaps (func): setup -1058.00 ps, hold -0.72 ps, 0 setup and 322 hold endpoints under margin

OpenSTA's running worst slack named u_stream_in.entry_data[34]$_DFF_P_/D, whose own slack was +75.04 ps: the
figure is 0 less that pin's data arrival, 1,058 ps, as if its required time were 0. After ``sta::arrivals_invalid``
in the same session, and in a fresh session on the database written after the swaps, the worst setup slack was
+10.65 ps at u_lane0.full_product[1][30]$_DFF_P_/D, which find_timing_paths and a scan of every endpoint agreed on.
A single swap of that flop (L to R) reproduced it when the loop's next query was a pin at a higher graph level than
the flop's D pin (level 50 against 160 and 190), and not when the worst slack was asked for right after the swap.
Of the 1,877 swapped flops, 85 have their D pin below their output's level, mostly input-port registers; none of
the 18 swapped with the committed constraints does, which is why runs 26 and 28 printed a sane +28.99 ps. The
stage's decisions never rested on the figure on release 1.2's database: swaps are judged by per-pin slacks, the
resizer is called on counts of failing ends, the check sessions start fresh, and the clock-range and port-skew
loops, which do read it, made no swap.

Commit f778498 takes the worst slack from the worst path end (find_timing_paths) instead. The same reproduction
then printed ``after swaps (func): setup 10.65 ps, hold -0.72 ps``. Run 32 rebuilt release 1.2 with the change
and its final database is compared with run 28's below.
