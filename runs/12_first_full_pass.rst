First full pass to GDS
======================

Run 12 is the first run of the current RTL from synthesis to GDS through the project's Makefile
(``make final NUM_CORES=8``, ``build/flow``). It adds four things to run 11: lockup latches in the scan
chains, a buffer of its own at each macro's clock pin, port registers moved to their clock's mean arrival,
and a clock-pin slew limit. Global routing has less capacity on M2 and M3, and the detailed router stops
after two passes.

The run's flow is that of commit a6190d0 with the clock-tree hook and the scan stitcher of commit 6265262.
The two fixes of commit 9b29d37 (the cfg_clk delay cell beside the root buffer, and lockup nets named apart
from their latches) came from this run and are not in it. The hand-off step renames the six lockup nets
(commit bc066fa), so that the final netlist is legal Verilog.

Scan chains
-----------

The stitcher put six lockup latches in chains 5, 6 and 7, two each, where the chains pass between core_clk
and cfg_clk at their turn. On the database after the tree (names fixed as at hand-off) the scan shift check
passes::

    chain 5 changes clock domain 2 times (core_clk:1072,cfg_clk:10), 2 lockup latches, 0 changes without one, ...
    chain 6 changes clock domain 2 times (core_clk:1013,cfg_clk:68), 2 lockup latches, 0 changes without one, ...
    chain 7 changes clock domain 2 times (core_clk:1039,cfg_clk:43), 2 lockup latches, 0 changes without one, ...
    PASS: scan_shift_check: all 8 chains shift (8653 flops)

Clock tree
----------

Each macro now has a BUFx8 beside its clock pin and lands 287 to 305 ps after the clock edge against a
target of 296 ps, 60 ps ahead of the registers' mean arrival of 357 ps. The slew limit of 50 ps at the slow
corner put 8 more buffers at late clock pins (58 pins were over it, worst 67.5 ps). Port alignment moved nine
clock pins and put one delay cell in front of another::

    [INFO FLW-0941] before alignment: 640 port registers, worst offset +48.5 ps from their clock's mean, 10 beyond 25 ps
    [INFO FLW-0942] gate u_stream_in.u_gate_entry.u_icg: mean offset +22.9 ps, clock pin to clknet_leaf_2_core_clk ...
    [INFO FLW-0942] gate u_stream_out.u_gate_control.u_icg: mean offset -33.4 ps, clock pin to delaynet_23_core_clk ...
    [INFO FLW-0946] free u_core_reset.stage2$_DFF_PN0_: mean offset +48.5 ps, clock pin behind a buffer ...
    [INFO FLW-0941] after the slew repair: 640 port registers, worst offset +17.5 ps from their clock's mean, 0 beyond 25 ps

Hold repair after the tree inserted 2,069 buffers (1,570 endpoints), against 2,702 in run 11.

Global route
------------

With adjustments of 0.6, 0.5, 0.3, 0.2 and 0.15 from M2 up, global routing has no overflow. Setup is +5.1 ps
at the slow corner in the flow's view, with no slew violation once repair had buffered the cfg_clk root.

==========  =========  =========
layer       usage      overflow
==========  =========  =========
M2          48.7%      0
M3          43.3%      0
M4          32.1%      0
M5          21.1%      0
M6          8.7%       0
M7          3.6%       0
==========  =========  =========

Detailed route
--------------

The first attempt with the router's default of up to 64 passes took 38 minutes for the first pass and left
12,065 violations, mostly end-of-line keep-out and spacing on M2 and M3. It was stopped, and the route was
run again from the same global route with two passes.
The second run of the route (three passes, since the router counts passes from 0 to the cap) took 1 h 55 min
and left 537 violations::

    [INFO DRT-0199]   Number of violations = 12065.
    [INFO DRT-0199]   Number of violations = 1036.
    [INFO DRT-0199]   Number of violations = 537.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0      5      -     15      -      5      -      0
    eolKeepOut           0    159      -     10      -     29      -      0

The flow's final report, with its own extraction, gave setup -31.6 ps at the slow corner and an IR drop of
1.54% on VDD and 1.68% on VSS. The GDS was merged in 11 s (the fakeram cells are empty, as their kit files
ship no layout).

Sign-off
--------

``signoff run signoff/fft_engine.toml --record`` on the final database, GDS and synthesized netlist ran every
check in both modes at SS, TT and FF. The first run found three problems in the project's files rather than the
layout: the AXI response outputs are constant (every response is OKAY) and were not listed, the shift SDC timed
the reset ports as synchronous inputs (removal -109 ps at SS), and a pending row for the RTL no longer matched a
failure. All three were mended, and the run was repeated on the same layout; runs/signoff.csv holds its figures::

    OPEN  slack        39 of 42 items passed, 225 s
            fail setup/func/SS: -0.031622 ns (at least 0), u_xbar.lane0_valid$_SDFF_PN0_/QN to u_lane0.slice_sum[1][35]$_DFF_P_/D; 17 of 17991 endpoints miss
            fail hold/func/FF: -0.007607 ns (at least 0), u_regs.cfg_enable$_SDFFE_PN0P_/QN to u_stream_in.wr_valid$_SDFF_PN0_/D; 3 of 17991 endpoints miss
    OPEN  clocks       15 of 16 items passed, 744 s
            fail port_skew/func/SS/core_clk: 0.056466 ns (at most 0.04445), u_sequencer.read_pair[1]$_SDFF_PN0_/CLK at 0.3848, mean 0.3283; 2 of 584 port registers over
    SIGNOFF OPEN fft_engine (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================  ========  ===============================================================================
check                verdict   what it found on run 12
===================  ========  ===============================================================================
lock, design,        pass      bench 16 of 16 runs, coverage over 90%, mutants 29 of 30 and 19 of 20
bench, coverage,
mutants
gatesim              pass      24 of 24, on the synthesized and the final netlist
equiv, rtl           pass      final netlist equal to the synthesized one and to the RTL, with scan_en = 0
structure            pass      6 lockup latches, 21 unread inputs and 4 constant outputs, all listed
crossings            pass      reset scheme in func mode; core_clk and cfg_clk timed together
placement, macros,   pass      utilisation 42.5% of the bounding square (53% of the L, as planned)
grid
power, ir            pass      60.7 mW on test=workload at TT (41.4 mW of it the eight macros at 2 mW each
                               by the specification, plus their Liberty); drop 1.61% on VDD, 1.38% on VSS
corners, parasitics  pass      SS with max RC, FF with min RC, TT; every loaded net annotated
sdc, constrained,    pass
exceptions
clocks               fail      2 of 584 port registers over 44.45 ps (5% of the period) from core_clk's mean
                               at SS: u_sequencer.read_pair[1] at +56.5 ps. Clock slew 44.8 ps at TT (limit 60)
slack                fail      setup -31.6 ps at SS in func (17 endpoints); hold -7.6 ps at FF (3 endpoints)
electrical           fail      45 to 47 pins over 320 ps of slew on long nets; 8 scan ports with no buffer
routing              open      537 router violations after the capped third pass
drc                  fail      17 markers in M4 and V4 rules at the router's unfinished spots
lvs                  fail      10 shorts, where the router left them
goals                pass      bench_transform_cycles 2,767 against 2,800
===================  ========  ===============================================================================

Every failure stands in signoff/pending with its figure. The own checks on the final database: scan shift
passes on all eight chains (with the six lockup latches), 98.2% of the flops are gated, and SLVT cells are
4.7% of the standard cells. The load power script, on the final netlist with the flow's SPEF at TT::

    window     run           cells mW  (clock mW)
    full       workload        19.608    5.317
    idle       idle_partial     1.408    1.126
    partial    idle_partial    10.983    3.290
    stretched  stretched       15.978    4.394
    PASS: power_idle: 7.2% of full-load standard-cell power, limit 15%
    PASS: power_partial: 56.0% of full-load standard-cell power, limit 60%
    INFO: power_stretched: 81.5% of full-load standard-cell power, no target

The ECO stage (``flow/scripts/eco.tcl``) read run 12's final database with the flow's SPEF and found the same
misses as sign-off (setup -31.62 ps at SS with 17 endpoints, hold -7.61 ps at FF, 47 slew violations), changed
25 cells and started to route 33 nets again. That round had not finished when this record was written, so it
has no result here.

Not done on this run: a finished ECO round, a route that runs to convergence, the hand-off views
(``make views``) and ``make signoff`` end to end from a clean checkout.
