Release 2.0 repeated from a fresh clone (run 39)
================================================

The machine that ran runs 37 and 38 was replaced, and its build folders went with it. Run 39 is ``make signoff`` at
8 threads in a fresh clone of 65a19f6, beside the locked files, with an empty build folder. 65a19f6 differs from
release 2.0's commit 9509bd8 only in documents, run records, the README and runs/signoff.csv, so every input to the
flow is release 2.0's. Run 38 was built by three commits in turn (the record of runs 37 and 38), and run 39 is the
one whole run from a fresh clone that it lacked. It also gives the figures of release 2.0 that the integration
notes quote and that run 38's record does not hold. It took 1 h 48 min and exited 0.

Repeat of run 38
----------------

The flow went as in run 38, line for line where the two records overlap:

- The tree's port alignment: ``after alignment: 656 port registers, worst offset +28.6 ps from their clock's
  mean, 1 beyond 25 ps``, and ``+29.2 ps`` after the last slew repair.
- ``make hold-cells``: 1,333 HB4xp67 after the tree; 1,443 at global route and on the final database
  (1,442 HB4xp67 and one BUFx4 of the SLVT flavour; input ports 261, scan data inputs 385, other data pins 797);
  48,213 placed cells with the 324 spares aside.
- The detailed route went 12,259, 1,057, 635, 3, 3 and 0 violations.
- The final stage::

    fail func WC setup 13.52 ps (0 ends) hold 13.00 ps (0 ends) port 37.0 ps (u_core_reset.stage2$_DFF_PN0_,
      656 registers) range 107.5 ps (...) cfg_clk +5.2 ps
    pass func BC setup 184.55 ps (0 ends) hold 8.11 ps (0 ends) port 18.9 ps (...)
    pass func WC setup 24.64 ps (0 ends) hold 22.90 ps (0 ends) port 37.1 ps (...) range 107.5 ps (...) cfg_clk +5.2 ps
    eco: round 1 passes in both modes at SS and FF
    eco: 5 changes

  The five changes are threshold-voltage swaps: u_core_reset.stage2 to SLVT for the setup path to brick_in_tready,
  and four scan flops from LVT to RVT for hold at SI pins in u_lane0 and u_exch_tx.
- Sign-off::

    SIGNOFF PASS fft_engine_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  ``--record`` left runs/signoff.csv unchanged, so all 26 recorded figures equal run 38's (setup +24.64 ps,
  hold +8.11 ps, cfg_clk +5.2 ps, 63.65 mW, 290,085 um of wire, 2,762 cycles among them).
- The own checks printed run 38's figures: SLVT 8.5% synthesized and 4.7% final, 98.2% and 97.9% of flops behind
  gates, all 8 chains shifting 8,692 flops, and::

    full load: 20.888 mW of standard-cell power (full.rpt, 2581.051 to 9495.784 ns)
    PASS: power_idle: 7.9% of full-load standard-cell power (1.657 mW in idle.rpt), limit 15%
    PASS: power_partial: 56.4% of full-load standard-cell power (11.775 mW in partial.rpt), limit 60%
    INFO: power_stretched: 81.6% of full-load standard-cell power (17.042 mW in stretched.rpt), no target

  compare-pins, compare-lef, read-views (macro and netlist, both modes), check-floorplan and test-masks passed.
- scripts/floorplan_png.py on run 39's final database and scripts/gds_png.py on its GDS wrote files byte for byte
  equal to runs/floorplan_2_0.png and runs/layout_2_0.png, which were drawn from run 38.

``signoff run --release`` on run 39's build, beside the locked limits::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS fft_engine_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures read on run 39
----------------------

These are read from sign-off's report (build/signoff/fft_engine_1g2/report.json), the flow's log, the scan check
and the hand-off views of run 39. The integration notes quote them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 39
   * - mean clock arrival at the registers, SS, TT, FF (func and shift alike)
     - core_clk 342.9, 249.3, 197.7 ps; cfg_clk 348.1, 253.8, 198.8 ps, so cfg_clk is 5.2, 4.5 and 1.1 ps later
   * - macro clock pins after the tree (flow's view before routing)
     - 300 to 331 ps against a target of 316 ps
   * - worst hold at FF, both modes
     - +8.11 ps, u_exch_tx.g_entry[8].data[124] to the SI pin of u_exch_tx.g_entry[1].data[1]
   * - static IR drop
     - VDD 1.67% (11.7 mV at u_exch1.u_macro), VSS 1.43% (10.0 mV at u_brick1_ram0.u_macro)
   * - power at TT on test=workload
     - 63.65 mW, 43.00 mW of it the macros (estimate)
   * - DRC
     - 0 judged markers; the deck ran on 52 of the die's 256 windows, and 30,025 markers lie in 17 rules that stock
       blocks break too
   * - scan
     - 8 chains of 1,086 or 1,087 flops, 6 lockup latches (chains 5, 6 and 7 cross to cfg_clk and back)
   * - spare clusters after global placement (um)
     - lane0_0 (33.6, 77.6), lane0_1 (61.7, 83.6), lane1_0 (42.4, 21.8), lane1_1 (110.7, 19.8), xbar_0
       (41.7, 54.2), sequencer_0 (121.3, 33.8), stream_in_0 (10.0, 89.6), stream_out_0 (15.1, 131.8), regs_0
       (126.7, 2.6), exch_rx_0 (128.0, 62.1), exch_tx_0 (46.3, 114.7), exch_tx_1 (52.8, 136.6)
   * - hand-off LEF supply pins
     - VDD at x = 7.48, 29.08, 50.68 and 72.28 um to y = 156.88 and at 93.88, 115.48 and 137.08 um to 78.11;
       VSS at 4.28, 25.88, 47.48 and 69.08 um to 157.08 and at 90.68, 112.28, 133.88 and 155.48 um to 78.11;
       all 1.6 um wide from y = 1.07 um, as in run 15's LEF
   * - hand-off Liberty
     - 697 pins at SS and at FF; 21 outputs with an arc from test_mode; core_rst_n with only a setup arc against
       core_clk

Not run or not checked
----------------------

- Run 38's final database is gone with the old machine, so run 39's was not compared with it file by file. The
  recorded figures, the ECO stage's lines and changes, the own checks' lines and the two pictures are equal.
- The mean arrivals at TT and FF and the per-rail IR drop of run 38 were not recorded, so they are run 39's alone.
