Release 2.0, first step: the bench at 833 ps and a trial of the present design at 833 ps (run 36)
====================================================================================================

Release 2.0 is the 1.2 GHz grade (the fft_engine specification, Release 2.0). Before anything in the RTL or the
floorplan changes, we make the bench run at the configured period, set up the grade's sign-off configuration, and
measure what 833 ps asks of the present design: release 1.3's patched RTL, placed with release 1.2's floorplan and
flow and the grade's constraints. Releases 1.2 and 1.3 stay as they were: release 1.2's synthesized netlist from a
clean clone of 7a68b5b is byte for byte run 33's, and no file under constraints/ of release 1.2 changed.

The bench at the run's period
-----------------------------

The bench made core_clk with fixed delays of 445 and 444 ps (review finding R22). It now reads ``+period_ns``,
which sign-off adds to every run, and keeps core_clk low for the longer half of an odd count of picoseconds, so
889 ps still gives 445 and 444 ps. Nothing else in the bench changed, and release 1.3's bench patch still applies.
A run without the argument prints ``BENCH FAIL no +period_ns for core_clk``.

``make bench-periods`` (scripts/bench_periods.py) builds each bench once and runs all twelve runs at 889 and
833 ps with ``+trace``. A run passes only if it passes at both periods, prints the same port traffic cycle by
cycle, the same FIGURE counts of cycles, and its FIGURE times in ns as the same number of cycles of its own
period. Both designs passed (last traced cycle of each run, equal at both periods)::

    design.json: 12 runs at 2 periods, last traced cycle of each
    run                     0.889 ns      0.833 ns  cycle figures
    test=workload              11399         11399  transform_cycles 2767, latency_cycles 3032, cycles 2762
    test=inverse                5275          5275
    test=mixed                  5937          5937
    test=saturation             5865          5865
    test=line                   5865          5865
    test=stalls                12299         12299
    test=partners               5956          5956
    test=core_reset             7734          7734
    test=cfg_reset              6339          6339
    test=regs                  12113         12113
    test=idle_partial           9662          9662
    test=stretched             14951         14951  stretched_cycles 3655
    PASS: bench_periods: 12 runs pass at 0.889, 0.833 ns with the same port traffic and cycle figures, ...

Release 1.3's patched bench (designs/fft_engine_1g2.json, and eco/transform_done/design.json alike) gave the same
lines, except ``test=regs``, whose added transform_done checks run to cycle 42170 at both periods. The failing case,
a bench copy with the old fixed clock, fails as it must::

    FAIL: bench_periods: 8 differences: test=workload: FIGURE full_begin_ns is 3098.50 cycles at 0.889 ns and
    3306.80 at 0.833 ns; ...

The grade's configuration
-------------------------

signoff/fft_engine_1g2.toml includes the locked limits (equal copy, ``signoff lock`` passes with 15 of 15 files)
and names designs/fft_engine_1g2.json, which holds release 1.3's patched copies and the grade's clocks (0.833 and
1.666 ns). Its functional constraints are in constraints/fft_engine_1g2 and take both periods from that
description (periods.tcl, which stops when cfg_clk is not twice core_clk); shift mode keeps release 1.2's SDC,
whose 10 ns clock does not move. flow/config_1g2.mk includes release 1.2's flow settings and takes ABC's period
from the same description. scripts/power_loads.py takes the period and the SDC from the design description that
it is given, and eco_check.tcl's port window from the flow's period setting. ``make test-period-sources`` shows
each of the power script, the grade's SDC and its flow settings failing without a period::

    FAIL: power_loads: design description build/period_sources/no_clocks.json gives no period for core_clk
    periods: no design description designs/fft_engine_1g2.json to take the clock periods from
    .../config_1g2.mk:11: *** no period for core_clk in .../copy/designs/fft_engine_1g2.json.  Stop.

``signoff run signoff/fft_engine_1g2.toml --only lock,design,bench`` passed at 833 ps::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 28 s
    figures: bench_transform_cycles=2767 ... bench_full_begin_ns=2581.1 bench_full_end_ns=9495.8 ...

CI runs it, ``bench-periods``, ``test-bench-periods`` and ``test-period-sources`` beside release 1.2's checks.

Run 36: the trial
-----------------

Run 36 is ``make grade-place grade-cts grade-global-route NUM_CORES=8`` in build/fft_engine_1g2: release 1.3's
patched RTL synthesized with ABC at 833 ps, release 1.2's floorplan, scan flops, clock gates, spares, tree hook
and repair settings (setup margin 15 ps, hold margin 12 ps), 5% OCV and the uncertainties, with the grade's
constraints. ``make grade-cts-unrepaired`` built the same tree again from the same placement and stopped before
timing repair (CTS_SKIP_REPAIR, a switch of the tree hook that no stage sets), so that the paths can be read as the
tree leaves them. The tree stage was run twice, before and after that switch was added, and wrote the same
database both times (sha1 41c7356a). Placement took 10 min, the tree 25 min and global route 5 min at 8 threads.

``make grade-paths`` (scripts/path_causes.tcl and .py) times each database at SS with placement parasitics, or
with a global route made again as the flow makes it, and gives every endpoint under a slack its worst path's cause:
launched by a macro (macro access), a stage of 16 or more loads taking 20% of the path (fanout), wires taking 20%
or pins 150 um apart end to end (wire length), 18 or more cells (logic depth), or else a short path of slow cells
(threshold). It also says whether swapping the path's cells to LVT, or to SLVT, would close it alone, and finds
each lane's regions from its named cells on a 6 um grid. The same scripts read run 33's release 1.2 databases,
built at 889 ps, for comparison.

Placement, ideal clocks::

    WNS -21.8 ps, TNS -0.31 ns, 25 failing endpoints, clocks ideal, parasitics from placement, core_clk period 833 ps
    endpoint unit     macro access        fanout   wire length   logic depth     threshold     all
    sequencer                    0             0            23             1             1      25

Every one starts at u_sequencer.pair_state[0][0]. Release 1.2's own placement timed at 833 ps reads much the
same (WNS -56.5 ps, 18 failing endpoints, 16 of them wire-length paths from u_sequencer.cur_send_mode[1]).

The tree before timing repair, propagated clocks, is the fullest view of what 833 ps asks::

    WNS -177.0 ps, TNS -1.66 ns, 74 failing endpoints, clocks propagated, parasitics from placement, core_clk period 833 ps
    endpoint unit     macro access        fanout   wire length   logic depth     threshold     all
    sequencer                    0             0            39             4            13      56
    exchange in                  0             0             5             0             2       7
    lane 0                       0             0             0             0             6       6
    stream out                   0             0             0             0             2       2
    exchange out                 0             0             0             0             1       1
    other                        0             0             1             0             0       1
    stream in                    0             0             0             0             1       1
    all                          0             0            45             4            25      74
    LVT closes                   0             0            42             4            23      69
    SLVT closes                  0             0            45             4            25      74

    slack cause           SLVT cells  cell  wire length fanout   L/R/SL  split  start -> end
    -177.0 wire length    200.2    12   777    57    227      0  4/ 7/ 2      -  u_sequencer.pair_state[0][0]$_SDFF_PN0_/QN -> u_sequencer.u_count_gate.u_icg/ENA
     -99.0 wire length    177.8    12   713    46    171      0  4/ 7/ 2      -  u_sequencer.pair_state[0][0]$_SDFF_PN0_/QN -> u_sequencer.u_state_gate.u_icg/ENA
     -88.5 wire length    161.3    11   666    48    193      0  4/ 6/ 2      -  u_sequencer.pair_state[0][0]$_SDFF_PN0_/QN -> u_sequencer.u_walk_gate.u_icg/ENA
     -65.2 threshold       72.7     8   310    31     35      0  2/ 5/ 2      -  result_out_tready -> u_stream_out.queue_count[2]$_SDFF_PN0_/D
     -56.9 threshold       72.0     8   308    31     35      0  2/ 5/ 2      -  result_out_tready -> u_stream_out.queue_count[1]$_SDFF_PN0_/D
     -47.3 threshold      216.3    17   782    29    127      0  4/12/ 2      -  u_sequencer.pair_state[0][0]$_SDFF_PN0_/QN -> u_sequencer.map_slot[0][1]$_DFFE_PP_/D
     -43.4 logic depth    200.2    18   780    28    128      0  4/11/ 4      -  u_sequencer.pair_state[0][0]$_SDFF_PN0_/QN -> u_sequencer.map_slot[1][0]$_DFFE_PP_/D
     -38.7 threshold      158.0    14   621    10     72     20  4/ 9/ 2      -  u_exch_tx.header_pointer[0]$_SDFFE_PN0P_/QN -> u_exch_tx.u_gate_output.u_icg/ENA
     -34.7 wire length    184.2    13   761    51    185     25  5/ 7/ 2      -  u_sequencer.pair_state[0][0]$_SDFF_PN0_/QN -> u_sequencer.cycle_count[14]$_SDFFE_PP0P_/D
    (eleven more from pair_state[0][0] to u_sequencer.cycle_count, -34.1 to -26.2 ps)

No path starts at a macro: the bank read, with the macros clocked about 60 ps early, fails nowhere. No lane path
fails by more than the six lane 0 multiplier stages (u_lane0.full_product to u_lane0.product_part, 17 cells,
threshold). Three of every four failing paths are the sequencer's: 38 start at the brick-pair state machine
(pair_state[0][0]), 13 at u_sequencer.cur_send_mode[1] and 8 at u_sequencer.axis_index[1]. The nine pair_state flops and drain_pair stand in the brick channel at about (33, 34) um, beside
u_xbar.select_pair and the crossbar registers that they steer, while the sequencer's issue counters and the clock
gates of its count, state and walk registers stand at the corner, at (137, 11), (103, 41) and (84, 35) um. The path
to u_count_gate runs about 230 um of wire, and as a clock-gate enable it is timed against the gate's earlier
clock. At the kit's delay ratios, 69 of the 74 would close with RVT to LVT swaps alone, and all 74 with SLVT.

The repair at the tree found 119 endpoints under its 15 ps margin, from a WNS of -176.7 ps, and closed them::

    [INFO RSZ-0094] Found 119 endpoints with setup violations.
           0* | ... |  -176.670 |   -28602.4 |    -1680.9 |    119 | u_sequencer.u_count_gate.u_icg/ENA
        final |       0 |      47 |       43 |      0 |     1 |    +0.0% |   15.398 | ...
    [INFO RSZ-0051] Resized 47 instances: 10 up, 0 up match, 0 down, 37 VT
    [INFO RSZ-0032] Inserted 1155 hold buffers.

Global route had no overflow on any layer (M2 48.6% used, M3 44.1%, M7 4.0%), found 87 endpoints under the
margin from -19.5 ps (u_exch_tx.u_gate_output.u_icg/ENA, the same endpoint that starts release 1.2's global-route
repair at -24.8 ps) and closed them with 74 resized cells (63 threshold-voltage swaps), 43 buffers and 76 BUFx2
hold buffers::

    worst slack max 15.53
    core_clk period_min = 817.47 fmax = 1223.28

On the global-route database, with the route made again in the timing session, two endpoints lie under +15 ps
and none fails (WNS +11.4 ps, both launched by u_core_reset.stage2). SLVT is 3.5% of the standard cells.

Lanes
-----

Lane 0's named cells stand in one region around (50, 79) um, north of the brick channel as the plan has it. Lane 1
stands in two: 689 named cells around (104, 20) um in the south arm and 324 in the brick channel around (42, 21)
um, beside the sequencer's pair state. No path that starts or ends in lane 1 was among the failing ones at any
stage, and no failing path of either lane crossed between regions, so the split lanes cost no slack here and the
second placement with bounded lanes, which the step asked for only in that case, was not run.

.. image:: floorplan_1g2_trial.png
   :width: 420

Run 36's placement (scripts/floorplan_png.py on build/fft_engine_1g2/placed.odb), cells coloured by unit. Lane 1
(light blue) fills the south arm and the foot of the brick channel; the sequencer (purple) lies at the corner and
in the channel.

Against release 1.2 at 889 ps
-----------------------------

Release 1.2's figures are run 33's databases (release 1.2 rebuilt from RTL at 889 ps), read with the same scripts,
and its flow logs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2, 889 ps (run 33)
     - release 1.3's RTL, 833 ps (run 36)
   * - synthesized cells, area
     - 45,319, 8,871.8 um2
     - 45,440, 8,882.4 um2
   * - SLVT synthesized (scripts/vt_share.py)
     - 8.4%
     - 7.1%
   * - placement: WNS, TNS, failing endpoints (ideal clocks)
     - -0.5 ps, 0.00 ns, 1
     - -21.8 ps, -0.31 ns, 25
   * - placement: SLVT of placed cells
     - 4.5% of 44,773
     - 3.2% of 44,816
   * - tree before repair: WNS, endpoints under the 15 ps margin
     - -61.1 ps, 26
     - -176.7 ps, 119 (74 failing, TNS -1.66 ns)
   * - tree repair
     - 18 resized (15 threshold swaps), 6 buffers
     - 47 resized (37 threshold swaps), 43 buffers
   * - tree after repair (flow's view; path_causes)
     - +16.8 ps; +8.3 ps
     - +15.4 ps; -8.0 ps (3 failing, two of them scan_in to SI)
   * - global route: overflow; repair
     - 0; 55 endpoints from -24.8 ps, 18 resized, 7 buffers
     - 0; 87 endpoints from -19.5 ps, 74 resized, 43 buffers
   * - global route after repair (flow's view; path_causes)
     - +16.73 ps, period_min 872.27 ps; +14.3 ps
     - +15.53 ps, period_min 817.47 ps; +11.4 ps
   * - hold cells after tree, after global route (scripts/hold_cells.tcl)
     - 1,026, 1,117 (91 BUFx2)
     - 1,285, 1,361 (76 BUFx2)
   * - placed cells after global route, spares aside
     - 47,911
     - 48,273
   * - SLVT after global route
     - (final database 4.7%)
     - 3.5% of 48,538

What the trial calls for
------------------------

The present RTL and floorplan reach 833 ps through global route in the flow's view, with SLVT at 3.5% against the
cap of 25%, hold cells at 1,361 against 1,700 and placed cells at 48,273 against 48,600. No RTL change is needed to
close setup at global route. Release 1.2 went from +16.7 ps at global route to +29 ps at sign-off, which leaves
room, but at 833 ps the repair changed 90 cells at the tree and 117 at global route, where it changed 24 and 25 at
889 ps, and these changes would take the load off it:

- RTL, the sequencer's brick-pair state. The worst path before repair, -177.0 ps, and 38 of the 74 failing paths
  start at u_sequencer.pair_state[0][0] (report lines above). The pair state steers both the crossbar in the
  channel and the sequencer's issue at the corner. A second copy of pair_state for the sequencer's issue, written
  from the same next state, keeps every cycle, the ten-cycle read-to-write limit and the 2,767-cycle workload, as
  the plan's rule on duplicated registers allows.
- RTL, optional, the transmit output gate. u_exch_tx.u_gate_output.u_icg/ENA starts the global-route repair at
  both grades (-19.5 ps at 833 ps, -24.8 ps at 889 ps) and fails by 38.7 ps before repair (14 cells from
  u_exch_tx.header_pointer[0]). Its enable is to be checked against the plan's rule that gate enables come from
  the valid bits a cycle earlier.
- Floorplan: bounds for lane 1 in the south arm and for the sequencer at the corner, as the plan places them, so
  that lane 1's 324 named cells and the pair state leave the brick channel. The trial shows no slack lost to the
  split lane itself, so the bound is for order and margin, and its effect is to be measured at placement.
- Threshold voltage: about 100 cells swapped by the two repairs and SLVT at 3.5% of cells after global route. We
  expect the grade to end near release 1.2's 4.7%, far under 25%.

What was not run or checked
---------------------------

- No detailed route, final stage, sign-off timing or power at 833 ps: the trial stops at global route, and its
  figures are the flow's and our own scripts' at SS with placement or global-route parasitics, not sign-off's.
- The endpoint causes rest on fixed thresholds and on delay ratios averaged over the libraries' middle table
  entries; they sort paths, and a path's cause is a reading, not a proof.
- Hold was repaired by the flow and counted, but not timed at FF by our scripts.
- The scan_in to SI paths among the three failing ones after the tree are functional-mode paths of the flow's SDC,
  which leaves scan_en free, and global route's repair closed them.
- The lane bounds were not tried, for the reason above.
