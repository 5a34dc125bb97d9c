Release 2.0 closing (runs 37 and 38)
====================================

Run 37 is the 1.2 GHz grade's first full run from main: rtl/ with release 1.3's function folded in and the
sequencer's second copy of the brick-pair states, the grade's constraints at 833 ps, and release 1.2's floorplan
and flow with hold repair by the kit's hold buffers at every stage, at 8 threads. It decided three things: the
second copy clears the sequencer's paths, the unit bounds cannot be placed by this placer, and the tree left the
transmit output registers late. Run 38 is ``make signoff`` from a fresh clone of the commit that fixes the last.

Run 37: placement, tree and global route
----------------------------------------

``make paths`` (scripts/path_causes.py) against run 36, the same floorplan and flow with release 1.3's RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - run 36
     - run 37
   * - placement, ideal clocks
     - -21.8 ps, 25 failing endpoints, all sequencer
     - -24.1 ps, TNS -48.5 ps, 3 failing endpoints, all lane 0 (threshold voltage)
   * - tree before repair, propagated clocks
     - -177.0 ps, TNS -1.66 ns, 74 failing (sequencer 56)
     - -74.9 ps, TNS -0.67 ns, 25 failing (lane 0 10, sequencer 6, streams 4, exchange 4, registers 1)
   * - tree's repair
     - 43 buffers, 47 resized, 1,155 hold buffers
     - 13 buffers, 26 resized (17 by Vt), 318 hold buffers and 322 port buffers made hold buffers; flow's
       worst slack +15.8 ps
   * - global route
     - no overflow, +15.53 ps, 76 BUFx2 for hold
     - no overflow (M2 49.6%, M3 44.0%), repair of 102 endpoints with 35 buffers and 33 resized, 121 hold
       buffers, all HB4xp67; flow's worst slack +14.87 ps, ours +13.3 ps with 5 endpoints under +15 ps
   * - hold cells and placed cells at global route
     - 1,361 hold cells, 48,273 placed
     - 1,464 hold cells, all HB4xp67 (input ports 253, scan data inputs 409, other data pins 802); 48,224
       placed, 324 spares aside
   * - SLVT at global route
     - 3.5%
     - 4.7%

The sequencer's paths are gone: before repair its worst endpoint is u_sequencer.cur_send_mode[1] to the
candidate gate's enable at -12.9 ps, where run 36's pair_state reached three of its clock gates at -177.0, -99.0
and -88.5 ps. The worst paths are now lane 0's product to difference stage, which the repair closes by threshold
voltage. The transmit output gate's enable (u_exch_tx.u_gate_output) reads -24.2 ps before repair, against
-38.7 ps in run 36, and is not among the five endpoints under +15 ps at global route. Its enable is the transmit
FIFO's pop, formed in the same cycle from registered state (header pointer, credit counts and the last cycle's
sent flags) in four to nine cells, and it fans out to no lane, so it does not break the rule that lane stage
gates and multiplier isolation come from the valid bits a cycle earlier. It is left as it is.

Lane 1 still stands in two regions (622 named cells around (105, 19) um and 371 around (42, 22) um), and at
global route two of the paths under +15 ps cross between them, the worst at +13.8 ps.

The unit bounds
---------------

runs/37_bounds.tcl gives each unit a bound from the macros' edges, found by name: lane 0 north of the brick
macros (17.8 to 79.0 um by 75.9 to 109.9 um), lane 1 east of the east brick column (76.5 to 130.5 um by 1.1 to
39.5 um), and the sequencer and twiddle generator at the corner (76.5 to 103.4 um by 39.5 to 79.1 um). Synthesis
is flat, so an unnamed gate joins a unit when everything that its output reaches through other unnamed gates is
of that unit. That gave 8,214, 8,228 and 3,443 cells (1,210, 1,212 and 487 um2) on run 37's netlist.
runs/37_bounds_trial.tcl repeats both attempts.

- Bounds in global placement (``BOUNDS_TRY=place``, on run 36's floorplan database): with inclusive, exclusive
  and suggested regions alike, the placer printed ``GPL-0302 Target density 0.6200 is too low for the available
  free area. Automatically adjusting to uniform density -0.3300`` for lane 0 (-0.12 for the corner, -1.20 with
  lane 0's box stretched to the top of the die), ran to iteration 1,890 with an overflow stuck at 1.52 and
  stopped with GPL-0305 (diverged). The negative densities fit a free area from which every other movable cell
  of the design is taken away. ``-disable_pin_density_adjust`` and ``-bin_grid_count 64`` changed nothing.
- Bounds after global placement (``BOUNDS_TRY=legalize``, on run 37's 3_3_place_gp.odb), so that detailed
  placement would move the strays in: lane 0 had 6,144 cells inside its bound and 2,070 outside, lane 1 6,294 and
  1,934, the corner 604 and 2,839. The detailed placer stopped with ``DPL-0017 cannot place instance
  u_twiddle.valid_fold$_DFF_P_``, since the twiddle generator and half of lane 1's input stage lie in the brick
  channel, beyond its reach of 500 sites and 100 rows.

The flow therefore places the lanes without bounds, as in release 1.2, and the floorplan check has no bound to
report.

Run 37: detailed route and the final stage
------------------------------------------

The detailed route went 12,031, 993, 580, 1 and 0 violations. The final stage's first check on the routed block::

    fail func WC setup 24.34 ps (0 ends) hold 19.50 ps (0 ends) port 78.0 ps (u_exch_tx.exch_out_data\[5\]$_DFF_P_,
      656 registers) range 132.1 ps (spare_stream_out_0_sdfhx1_0/CLK to u_exch_tx.exch_out_data[5]$_DFF_P_/CLK)
      cfg_clk +3.1 ps clock open
    fail func BC setup 182.61 ps (0 ends) hold 1.88 ps (1 ends) port 41.9 ps (...)

Three ECO rounds of threshold-voltage swaps (36 changes, no routing) took hold at FF to +8.15 ps and the range to
120.3 ps, with setup at +17.04 ps, but left the worst port register at 66.2 ps against the window of 41.65 ps
(5% of 833 ps), and the stage stopped without a GDS (``eco: misses remain after three rounds``).

Every late port register is one of the 136 exchange output registers behind u_exch_tx.u_gate_output. The
balancing of gated branches moved that gate to a net whose driver arrives at 256 ps, and its own tree of three
levels below it, with the slew repair's buffers, brings its registers to 442 to 468 ps against core_clk's mean
of about 377 ps. The tree's log::

    before alignment: 656 port registers, worst offset +62.0 ps from their clock's mean, 139 beyond 25 ps
    after alignment: 656 port registers, worst offset +145.3 ps from their clock's mean, 133 beyond 25 ps
    after the last slew repair: 656 port registers, worst offset +92.1 ps from their clock's mean, 129 beyond 25 ps

Alignment moves a gated port register only to another net below its own gate, and every net below this gate
arrives late, so the moves made things worse. In release 1.2 the same branch came out at -17.6 ps. The fix is at
the tree: a gate whose registers are all port registers now moves as a whole, to the free-running net that
corrects their mean, as a free-running register does (flow/scripts/port_clocks.tcl). On run 37's placement the
tree then read::

    gate u_exch_tx.u_gate_output.u_icg: mean offset +58.2 ps, clock pin to clknet_leaf_7_core_clk (driver at 243 ps, wanted 249)
    after alignment: 656 port registers, worst offset +28.6 ps from their clock's mean, 1 beyond 25 ps
    after the last slew repair: 656 port registers, worst offset +29.2 ps from their clock's mean, 1 beyond 25 ps

The final stage now leaves what three rounds do not mend to sign-off, in eco/misses.txt, and writes the GDS from
its best database, since a release goes on from the best routed database.

Run 37's database with the last round's swaps, streamed by hand with the flow's GDS step, passed sign-off's
placement, grid, structure, macros, crossings, equiv, power, routing and ir checks (``--only``, build/signoff_r37):
63.67 mW in all at TT on test=workload, 43.00 mW of it the macros (estimate), 5.70 mW clock, 1.09 mW leakage,
and 1.67% of static drop. Its drc and lvs checks failed only because that GDS came from the stage's older DEF
(64 swapped cells not at their place in the GDS), which the stage itself rewrites.

Run 38: make signoff from a fresh clone
---------------------------------------

Run 38 is ``make signoff`` at 8 threads in a fresh clone of 45b24df (the port alignment fix and the final stage
that leaves misses to sign-off) beside the locked files, with an empty build folder. Synthesis and placement are
byte for byte run 37's (CI's clean clone at ecb9e79 gave the same synthesized netlist and placed database as
well). The tree then moved the exchange output gate as a whole, as in the trial above, and its repair took 13
buffers, 57 resized cells (44 by threshold voltage), 322 port buffers made hold buffers and 481 hold buffers.
Global route had no overflow, and its repair took 46 buffers and 109 hold buffers, all HB4xp67, to a worst setup
slack of +15.30 ps in the flow's view. At global route ``make hold-cells`` counted 1,443 hold cells (1,442
HB4xp67 and one BUFx4 of the SLVT flavour, a hold buffer that global route's setup repair resized) and 48,213
placed cells with the 324 spares aside. The detailed route went 12,259, 1,057, 635, 3, 3 and 0 violations.

The final stage's first check on the routed block passed in both modes at SS and FF::

    pass func WC setup 13.52 ps (0 ends) hold 13.00 ps (0 ends) port 37.0 ps (u_core_reset.stage2$_DFF_PN0_,
      656 registers) range 107.5 ps (spare_stream_in_0_sdfhx1_1/CLK to u_sequencer.twiddle_exp0[5]$_DFF_P_/CLK)
      cfg_clk +5.2 ps
    pass func BC setup 179.03 ps (0 ends) hold 5.43 ps (0 ends) port 18.9 ps (u_core_reset.stage2$_DFF_PN0_, ...)

The exchange output registers are now within the window, and the range is 107.5 ps. But the check passed setup
at a floor of 0, where the release's goal is +15 ps, so the stage made no change and sign-off's goal would have
failed at +13.52 ps. The check now holds setup to the flow's setup margin (+15 ps) and the fix session mends it
to +17 ps (flow/scripts/eco_check.tcl, eco_fix.tcl). Run 38 was stopped in its views step, the clone pulled
2ee0530 with that change alone, and ``make signoff`` went on: every stage up to the detailed route was up to date
(the stamps hash the inputs' content, which the pull left unchanged), and the final stage ran again from the
routed database. Its fix session then stopped with ``STA-2200 get_property object is null``: the one setup path
under +17 ps ended at the output port brick_in_tready, and the session looked its end up as a pin. It now finds a
port too (6794965), and ``make signoff`` was started once more in the same clone, again from the routed
database.

The final stage's first check read setup +13.52 ps at SS. One ECO round of threshold-voltage swaps (one for setup,
four for hold, no routing) gave::

    pass func WC setup 24.64 ps (0 ends) hold 22.90 ps (0 ends) port 37.1 ps (u_core_reset.stage2$_DFF_PN0_,
      656 registers) range 107.5 ps (spare_stream_in_0_sdfhx1_1/CLK to u_sequencer.twiddle_exp0[5]$_DFF_P_/CLK)
      cfg_clk +5.2 ps
    pass func BC setup 184.55 ps (0 ends) hold 8.11 ps (0 ends) port 18.9 ps (u_core_reset.stage2$_DFF_PN0_, ...)

``make signoff`` then stopped at its last step, test-masks, which compared the final GDS with itself and expected a
pass, where the masks comparison rightly fails when no layer changed. With test-masks expecting that failure
(9509bd8), pulled into the clone, ``make signoff`` ran once more from the built databases and exited 0::

    SIGNOFF PASS fft_engine_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 38, release 2.0 at 833 ps
     - run 32, release 1.3 at 889 ps
   * - setup at SS, func and shift
     - +24.64 ps
     - +29.01 ps
   * - hold at FF / SS
     - +8.11 / +22.90 ps
     - +6.81 / +25.1 ps
   * - worst port register from its clock's mean
     - 37.1 ps (window 41.65)
     - 19.2 ps (window 44.45)
   * - clock_skew_ns, cfg_clk offset, clock-pin slew
     - 107.5 ps, +5.2 ps, 48.2 ps
     - 68.7 ps, +3.0 ps, 43.6 ps
   * - hold cells by master
     - 1,443: 1,442 HB4xp67, 1 BUFx4 (SLVT)
     - 1,117
   * - placed cells, spares aside; spares
     - 48,213; 324
     - 47,911; 300
   * - SLVT share, synthesized and final
     - 8.5%, 4.7%
     - 8.4%, 4.7%
   * - flops behind clock gates
     - 98.2%, 97.9%
     - 98.2%, 98.0%
   * - scan flops in 8 chains
     - 8,692
     - 8,681
   * - full-load standard-cell power at TT (clock network, registers, combinational)
     - 20.888 mW (5.737, 7.206, 7.945)
     - 19.601 mW (5.473, 6.759, 7.369)
   * - idle, partial, stretched rounds
     - 7.9%, 56.4%, 81.6%
     - 8.2%, 56.4%, 81.7%
   * - static IR drop, worst rail
     - 1.67%
     - 1.61%
   * - coverage; mutants
     - 99.8% lines, 99.3% branches; 30 of 30, 19 of 20
     - the same

``signoff run --release`` on run 38's build, beside the locked limits::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS fft_engine_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Full-load power rose by 6.6%, as the clock did (889/833 = 1.067), group by group. ``make compare-pins`` and
``make compare-lef`` found the final database's die, core and 695 pins and the hand-off LEF's size and pins equal
to release 1.2's floorplan, built from c7806b1 in a clone of its own, and the views read back as a macro and as a
netlist in both modes.

Not run or not checked
----------------------

- No whole ``make signoff`` from a fresh clone of 9509bd8: run 38's stages up to the detailed route were built
  from 45b24df, whose inputs to those stages equal 9509bd8's.
- The block's hold margin at FF is not timed inside a chip.
- The floorplan check reports no unit bound, since the bounds were dropped.
- The power and IR figures rest on the macros' typical-only model and are estimates.
