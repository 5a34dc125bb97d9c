Release 1.0: make signoff from a fresh clone (run 16)
=====================================================

Run 16 is ``make signoff`` in a fresh clone of commit 0af8de1 (tag v1.0), made into an empty folder outside the
workspace, at 12 threads (the Makefile's default). The commit holds run 15's RTL, constraints and flow, and adds
only ``-j1`` on the flow's own make and the parallel CI target, neither of which is an input of a stage. The run
started from nothing: no build folder, no stamps and no cached result.

Stages
------

================================  ==========
stage                             wall time
================================  ==========
synthesis                         5 min
floorplan                         4 min
placement                         19 min
clock tree                        32 min
global route with repair          13 min
detailed route and fill           1 h 24 min
final database, ECO stage, GDS    7 min
hand-off views                    5 min
signoff run --record              28 min
own checks                        35 min
whole run                         3 h 52 min (13,902 s), exit 0
================================  ==========

The machine also ran two CI clones, other Verilator builds and an ECO trial during the run, so the times
are longer than on an idle machine. Detailed routing peaked at 20 GB.

Repeatability
-------------

Run 16 repeats run 15 exactly. The synthesized netlist, the placed database and the clock-tree database are the
same files to the byte. The global-route database differs in bytes but gives the same 447,206 vias and the same
repair, and the detailed router counted the same violations pass by pass (11,984, 1,077, 444, 10 and 0). The
final netlist is the same file, the final SPEF differs only in its date line, the GDS only in its header, and the
hand-off LEF is the same below its header. ``signoff run --record`` wrote its 25 figures to runs/signoff.csv, and
the file equals the committed one.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on the final database::

    PASS  slack        42 of 42 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1099 s
    PASS  rtl          6 of 6 items passed, 1485 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fft_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that folder, since the locked limits are found beside the checkout.
``signoff run signoff/fft_engine.toml --release`` then ran on run 16's build from a second clone of 0af8de1 made
beside the locked limits, with its build folder linked to run 16's, and its own output folder::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen has no frozen views in this configuration, the kit has no antenna rules, no view is listed as rebuilt, no
macro is a hardened block with a netlist, and no fault is listed, so those five have nothing to judge.

Figures against the README
--------------------------

Every figure in the README's table was read again from run 16's reports and logs and equals run 15's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup at SS, hold at FF and SS (func and shift)
     - +22.9, +3.5, +17.3 ps
     - +22.9, +3.5, +17.3 ps
   * - port skew, clock-pin slew
     - 26.4 ps, 37.5 ps
     - 26.4 ps, 37.5 ps
   * - power at TT (test=workload), IR drop
     - 60.6 mW, 1.64%
     - 60.6 mW, 1.64%
   * - placed cells, router violations
     - 50,280, 0
     - 50,280, 0
   * - utilization over the L, placed and final
     - 53.3%, 56.7%
     - 53.3%, 56.7%
   * - gated flops, synthesized and final
     - 98.2%, 98.2%
     - 98.2%, 98.2%
   * - SLVT share, synthesized and final
     - 8.4%, 4.5%
     - 8.4%, 4.5%
   * - scan chains
     - 8, 8,654 flops, 6 lockup latches
     - 8, 8,654 flops, 6 lockup latches
   * - power at the loads, of full load (19.463 mW standard cells)
     - idle 7.8%, partial 56.2%, stretched 81.7%
     - idle 7.8%, partial 56.2%, stretched 81.7%
   * - read-back of the views, and its damaged LEF
     - pass in both modes at both levels, fails
     - pass in both modes at both levels, fails
   * - floorplan check and its failing copies, placed and final
     - pass, fail
     - pass, fail
   * - bench figures (transform, CYCLES, latency, stretched)
     - 2,767, 2,762, 3,032, 3,655 cycles
     - 2,767, 2,762, 3,032, 3,655 cycles

The power script's summary on run 16 repeats run 15's to the last digit::

    window     run                begin        end  internal  switching  leakage   clock   cells   SRAM   pins
    full       workload        2754.567  10134.156    12.044      7.357    0.063   5.174  19.463   7.87  100.0
    idle       idle_partial     146.341   1035.341     0.817      0.627    0.080   1.243   1.524   0.00  100.0
    partial    idle_partial    1038.897  10746.777     6.727      4.153    0.066   3.272  10.945   4.08  100.0
    stretched  stretched       3543.999  13291.884     9.723      6.111    0.064   4.303  15.897   5.96  100.0

Nothing differed, so nothing in the README was mended except its status, which now names this run and the tag.
