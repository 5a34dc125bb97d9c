Closing run: balanced gated branches, the ECO stage, make signoff from an empty build (run 15)
==============================================================================================

Run 15 is ``make signoff`` (12 threads, the Makefile's default) from an empty build folder on the flow of commit
9e43679 and the RTL of commit 9a9d5a3. It is the first run with the W1C fix in the RTL (an RTL change after the
freeze: the clear of a sticky STATUS flag acted in both core cycles of its pulse, so an error raised in the first
was lost, as reading the status block of fft_engine showed and the new sweep in test=regs confirms on the old
RTL), the new tree hook
(cfg_clk delay from buffers, gated branches balanced, gated port registers aligned within their own gate's tree,
ports aligned again after the last slew repair) and the ECO stage at the end of the final stage, which replaces
the list of six swaps that closed run 14.

Placement
---------

Utilization over the L is 53.3% (cells and taps 6,812 um2, macros 2,889 um2, L 18,216 um2), and the floorplan
check passes every line on the placed database, its failing case included. The placer put lane 0 through the
channel between the brick columns and the crossbar just north of it (runs/floorplan.png), the other way round
from the plan's placement list and from run 14. Timing met with it, and we left it.

Tree
----

The hook's log at the slow corner, placement parasitics::

    [INFO FLW-0933] cfg_clk mean arrival 366 ps against core_clk 340 ps after 6 root cells
    [INFO FLW-0955] before balancing: 94 gated branches from -37.5 to +82.3 ps of their clock's mean, 59 beyond 15 ps, 22.5 ps rms
    [INFO FLW-0959] after balancing pass 0: 57 gates moved, 5 delay cells in all; 94 gated branches from -23.7 to +86.8 ps of their clock's mean, 39 beyond 15 ps, 17.9 ps rms
    [INFO FLW-0959] after balancing pass 1: 98 gates moved, 8 delay cells in all; 94 gated branches from -15.9 to +31.5 ps of their clock's mean, 18 beyond 15 ps, 11.0 ps rms
    [INFO FLW-0959] after balancing pass 2: 126 gates moved, 9 delay cells in all; 94 gated branches from -25.4 to +52.2 ps of their clock's mean, 31 beyond 15 ps, 16.5 ps rms
    [INFO FLW-0954] pass 2 taken back (28 gates): 94 gated branches from -16.1 to +31.3 ps of their clock's mean, 18 beyond 15 ps, 10.9 ps rms
    [INFO FLW-0941] after the last slew repair: 656 port registers, worst offset +30.3 ps from their clock's mean, 20 beyond 25 ps

Balancing halved the spread of the gated branches, but not the hold buffers. Repair after the tree started from
1,652 endpoints with hold misses (TNS -15.6 ns) against run 14's 1,634 (-16.6 ns), and added 3,279 hold buffers
(46,814 to 50,099 cells) against run 14's 3,360. Run 14's tree, analysed before this run, shows why. Of its 3,333
hold buffers, 1,175 served input ports (a minimum input delay of 0 at the mean arrival, about 3.6 buffers a bit),
652 scan SI pins and 1,407 data pins between different branches, and every one of them was repaired to the flow's
margin of 12 ps at FF on top of the 8 ps of hold uncertainty. A direct register-to-register path has about that
much to spare with no skew at all, so the margin, not the skew between branches, decides most of the count.

The cfg_clk root took six buffer cells and stopped 26 ps past core_clk's mean, because the last BUFx4 added more
than was missing.

Global and detailed route
-------------------------

Global route has no overflow on any layer (M2 47.8%, M3 44.3%, M4 31.7%, M5 20.2%, M6 6.8%, M7 4.4%). Its repair
fixed 78 setup endpoints and added 173 hold buffers, for 50,280 cells, with setup +5.1 ps and hold +12.0 ps in
the flow's view. The detailed router ended with no violation after its fifth pass (11,984, 1,077, 444, 10 and 0
violations), in 1 h 24 min at 12 threads with a peak of 20 GB, against 2 h 04 min at 8 threads for run 13.

ECO stage
---------

The final stage timed the routed block in both modes at SS and FF with its extracted parasitics and the
sign-off SDC, one OpenROAD session each, and found nothing to fix (build/flow/results/.../eco/)::

    pass func BC setup 198.57 ps (0 ends) hold 3.48 ps (0 ends) port 15.0 ps (u_sequencer.twiddle_exp0\[1\]$_DFF_P_, 656 registers)
    pass func WC setup 22.92 ps (0 ends) hold 17.33 ps (0 ends) port 26.4 ps (u_exch_rx.credit_reg\[10\]$_SDFF_PN0_, 656 registers)
    pass shift BC setup 4782.61 ps (0 ends) hold 3.48 ps (0 ends) port 15.0 ps (u_sequencer.twiddle_exp0\[1\]$_DFF_P_, 654 registers)
    pass shift WC setup 4612.90 ps (0 ends) hold 17.33 ps (0 ends) port 26.4 ps (u_exch_rx.credit_reg\[10\]$_SDFF_PN0_, 654 registers)
    eco: round 0 passes in both modes at SS and FF
    eco: 0 changes

Its fixing half was exercised before the run on run 14's final database with the six swaps of run 14 taken
back, which is run 13's layout. The check found run 13's sign-off misses to the hundredth of a picosecond (hold
-4.10 ps at FF in func on 5 endpoints, -1.97 ps at FF in shift, port skew 44.9 ps at SS), and one fix session
mended them with six swaps of its own choosing (one clock buffer to SLVT for the port registers, five cells one
flavour slower for hold), after which all four sessions passed (hold +0.18 ps at FF in func, +1.01 ps in shift,
port skew 39.1 ps). The first version of the check left every gated register unclocked in shift mode, because
the kit's clock gate passes no rising edge in OpenSTA once SE is held at 1. Its sessions now read copies of the
sequential libraries without that arc's condition. The buffer and reroute half (eco_route.tcl) was not needed on
either database and has not run on this flow.

Sign-off
--------

``signoff run --record`` on the final database::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup at SS, func
     - +26.8 ps
     - +22.9 ps
   * - hold at FF, func and shift
     - +0.18 ps and +1.0 ps (after six swaps)
     - +3.5 ps, both (no swap)
   * - hold at SS
     - +10.1 ps
     - +17.3 ps
   * - port skew, worst register from its clock's mean
     - 39.1 ps (after one swap)
     - 26.4 ps
   * - mean clock arrival, cfg_clk against core_clk, at SS, TT and FF
     - -15.6, n/a, -24 ps
     - +16, +11, +7 ps
   * - core_clk sinks, standard deviation and range at SS
     - 19.7 ps, 265 to 381 ps
     - 14.5 ps, 303 to 461 ps
   * - clock_skew_ns (range of all sinks)
     - 116 ps
     - 158 ps
   * - hold buffers after the tree, after global route
     - 3,360, 129
     - 3,279, 173
   * - placed cells, cell area
     - 50,102, 7,338 um2
     - 50,280, 7,349 um2
   * - power at TT, test=workload
     - 60.7 mW
     - 60.6 mW
   * - IR drop, worst rail
     - 1.61%
     - 1.64%

The cfg_clk buffers now track core_clk across corners (16, 11 and 7 ps late at SS, TT and FF, where run 14's
delay cells left cfg_clk 24 ps early at FF), and the worst hold path at FF is now a core_clk to cfg_clk crossing
(u_sequencer.cycles to u_regs.axil_rdata, +3.5 ps with the 48 ps crossing uncertainty). The spread of the core_clk
sinks narrowed (standard deviation 19.7 to 14.5 ps, 1% to 99% of the sinks within 307 to 383 ps), but the range
that sign-off reports as clock_skew_ns grew from 116 to 158 ps. It is set by two registers, u_core_reset.stage1
at 461 ps (the last pin over 50 ps of slew after the first slew repair) and u_twiddle.valid_fold at 456 ps (the
worst hold endpoint after the tree, -75.8 ps on its SI), with the next at 418 ps. We did not trace why these two
arrive late. The figure has no limit in the specification, and both registers stay as they are in this run.

Flow against sign-off
---------------------

The flow's last repair is at global route, with both corners in one session and global-route parasitics. A
session that loads 5_1_grt.odb the same way reads setup +0.8 ps at SS and hold +26.0 ps at SS and +12.0 ps at
FF. Sign-off on the extracted layout reads setup +22.9 ps, hold +17.3 ps at SS and +3.5 ps at FF. The flow is
therefore 22 ps pessimistic for setup and 8.6 ps optimistic for hold at both corners, against 16 ps optimistic
for hold at FF on run 13 (+11.9 ps in the flow, -4.1 ps at sign-off). The flow's hold margin of 12 ps covered
that gap here. Before the run, the corners were compared on run 14's layout at FF one setting at a time. Loading
a single corner with the extracted SPEF and flow.sdc gave exactly sign-off's slack, and so did func.sdc and
shift.sdc (shift with the libraries' clock-gate condition removed). Loading WC before BC made the BC delays 1 to
4% smaller and moved the mean-arrival reference registers, up to 3.6 ps of hold at FF. The largest differences
came from the parasitics. Placement estimates put the core_clk input wire at 48 ps instead of 24 ps at FF, which
moves every port budget and the cfg_clk crossings by up to 27 ps. The cfg_clk delay cells of run 14, which left
cfg_clk 24 ps early at FF, added to the crossings' 48 ps hold uncertainty, and this run's buffers removed that
cause.

Own checks
----------

``make signoff`` runs them after the sign-off verdict (the first pass of run 15 stopped at the power reports on
a consistency check of our own that was too tight: the groups of report_power added up to 15.8974 mW and its total
read 15.8985 mW, which differ only by the rounding of its printed figures; the check now allows that rounding,
and ``make signoff`` was run again on the same build, every flow stage up to date).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset state of the control outputs (Icarus, four-state)
     - all 14 known after reset
   * - flops behind clock gates, synthesized and final
     - 98.2%, 98.2%
   * - SLVT share of cells, synthesized and final
     - 8.4%, 4.5%
   * - scan shift through every chain (final netlist)
     - all 8 chains shift, 8,654 flops, 6 lockup latches
   * - load power at TT, standard cells, of full load (19.46 mW)
     - idle 7.8% (1.52 mW), partial 56.2% (10.95 mW), stretched rounds 81.7% (15.90 mW)
   * - read-back of the hand-off views, as a macro and as a netlist, func and shift
     - pass, and the copy of the LEF without exch_in_valid fails
   * - floorplan check, placed and final
     - pass (53.3% over the L at placement, 56.7% reported on the final database), and both failing copies fail

The power script's summary of the four reports (build/power/idle.rpt, partial.rpt, full.rpt and
stretched.rpt)::

    window     run                begin        end  internal  switching  leakage   clock   cells   SRAM   pins
                                     ns         ns        mW         mW       mW      mW      mW     mW      %
    full       workload        2754.567  10134.156    12.044      7.357    0.063   5.174  19.463   7.87  100.0
    idle       idle_partial     146.341   1035.341     0.817      0.627    0.080   1.243   1.524   0.00  100.0
    partial    idle_partial    1038.897  10746.777     6.727      4.153    0.066   3.272  10.945   4.08  100.0
    stretched  stretched       3543.999  13291.884     9.723      6.111    0.064   4.303  15.897   5.96  100.0

The full-load report by group::

    group                   internal  switching   leakage     total
                                  mW         mW        mW        mW
    clock network              2.825      2.339     0.011     5.174
    registers                  5.544      1.134     0.025     6.702
    combinational              3.675      3.884     0.027     7.587
    standard cells            12.044      7.357     0.063    19.463
    macros (estimate)          7.868          -         -     7.868

The macro row counts each SRAM at 2 mW when accessed every cycle, scaled by its access rate in the window (29% to
70% of cycles), and rests on the typical-only SRAM model, so it is an estimate.

Not checked
-----------

The ECO stage's buffer and reroute half did not run. The cfg_clk root loop overshoots by up to one BUFx4 (16 ps at
SS here). The two registers behind the 158 ps clock-skew figure were not traced. The mutant check's survivors
(13, 15 and 109) are the ones that ``make mutant-proofs`` proves change no port.
