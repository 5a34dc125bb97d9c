Clean route and a threshold-voltage ECO (runs 13 and 14)
=========================================================

Run 13 is ``make signoff NUM_CORES=8`` from an empty build folder on the flow of commit f9f8708 (the tree hook
of that commit, the route cap lifted to pass 12, buffers at the scan ports, port registers found by the timer).
Run 14 is the same command on commit f266743, which adds a threshold-voltage ECO to the final stage; its stamps
left synthesis to routing as run 13 built them, so only the final stage, the views and sign-off ran again.

Two faults in the tree hook stopped run 13's first two trees and were mended before the third:

- each cfg_clk delay cell was given the whole net it split, its predecessor's output among the loads, and 24
  cells left cfg_clk at 229 ps against core_clk's 356 (commit 321b711);
- the first delay cell in front of a port register's clock pin stopped the step with EST-0104 (inconsistent
  parasitics state), since the pins moved before it had changed nets behind the estimator's back; each
  insert_buffer now follows a fresh estimate, and a failure is reported and skipped (commit f9f8708; none failed).

Placement and tree
------------------

The floorplan check passes on the placed database (53.2% over the L, 8 chains of 8,653 flops, 6 lockup
latches), and ``signoff run --early`` passes lock, placement, sdc, constrained and exceptions. The tree hook's
log at the slow corner::

    [INFO FLW-0932] u_brick0_ram0.u_macro clock from delaynet_24_core_clk, driver at 252 ps, 296 ps at the pin against a target of 295 ps
    ...  (the eight macros land 295 to 303 ps after the edge)
    [INFO FLW-0933] cfg_clk mean arrival 367 ps against core_clk 356 ps after 3 root cells
    [INFO FLW-0941] before alignment: 656 port registers, worst offset +65.1 ps from their clock's mean, 238 beyond 25 ps
    [INFO FLW-0945] 27 clock pins moved, 2 delay cells inserted for port registers, 0 insertions failed.
    [INFO FLW-0941] after alignment: 656 port registers, worst offset +27.9 ps from their clock's mean, 1 beyond 25 ps
    [INFO FLW-0941] after the slew repair: 656 port registers, worst offset +45.9 ps from their clock's mean, 7 beyond 25 ps

The second slew repair put a BUFx8 in front of a late group (clock_slew_buffer_05439), and its registers, six
u_exch_rx.credit_reg among them, then stood about 45 ps after the mean. Repair after the tree raised the cell count
from 46,608 to 49,968 (hold buffers), and after global route it added 129 hold buffers.

Global and detailed route
-------------------------

Global route: no overflow on any layer (M2 48.8%, M3 43.2%, M4 32.0%, M5 21.4%, M6 8.8%, M7 3.3%), 370 mm
of wire, setup +6.2 ps at SS in the flow's view after repair. The detailed router, no longer capped at its
third pass, reached no violation at its seventh, in 2 h 04 min at 8 threads (peak 18.4 GB)::

    [INFO DRT-0199]   Number of violations = 11844.
    [INFO DRT-0199]   Number of violations = 1134.
    [INFO DRT-0199]   Number of violations = 617.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Run 12 had stopped after the third of these passes with 537 violations; the fourth pass, which repairs only
around what is left, took 617 to 5. The flow's final report gave setup +26.8 ps at SS. The views target wrote
LEF and Liberty at WC and BC in one OpenROAD run each (clock to result_out_tvalid 219 ps at WC, 124 ps at BC).

Sign-off of run 13
------------------

``signoff run signoff/fft_engine.toml --record`` ended in SIGNOFF FAIL, for the project's own pending list:
routing, drc, lvs and electrical passed, with rows still listed for them. Besides those, two checks were open::

    OPEN  slack        38 of 42 items passed, 385 s
            fail hold/func/SS: -0.000286 ns (at least 0), scan_in[0] to u_stream_in.wr_data_ram0[39]$_DFF_P_/SI; 2 of 17991 endpoints miss
            fail hold/func/FF: -0.004099 ns (at least 0), scan_lockup_5/Q to u_exch_rx.in_data[99]$_DFF_P_/SI; 5 of 17991 endpoints miss
            fail hold/shift/SS: -0.000286 ns (at least 0), scan_in[0] to u_stream_in.wr_data_ram0[39]$_DFF_P_/SI; 1 of 17989 endpoints miss
            fail hold/shift/FF: -0.001973 ns (at least 0), scan_in[0] to u_stream_in.wr_data_ram0[39]$_DFF_P_/SI; 4 of 17989 endpoints miss
    OPEN  clocks       15 of 16 items passed, 1294 s
            fail port_skew/func/SS/core_clk: 0.04488 ns (at most 0.04445), u_exch_rx.credit_reg[11]$_SDFF_PN0_/CLK at 0.3757, mean 0.3308; 6 of 584 port registers over

Setup passed at every corner (+26.8 ps at SS in func), DRC found no marker in the judged rules, LVS no short or
open, and no pin broke Liberty's slew or capacitance limits. Power was 60.7 mW at TT on test=workload, IR drop
1.61%, 50,102 placed cells, utilisation 42.5% of the bounding square.

Threshold-voltage ECO (run 14)
------------------------------

The misses were 0.04 to 4.1 ps of hold on scan and cfg_clk-to-core_clk paths and 0.43 ps of port skew. A timing
session of its own (the final database and the flow's SPEF, one corner loaded at a time, func.sdc and shift.sdc)
gave the same hold slacks as sign-off to 0.01 ps, and with six cells swapped to another threshold flavour of the
same footprint every hold path met at SS and FF in both modes (worst +0.18 ps at FF, u_exch_rx.in_data[99]),
worst setup stayed +26.8 ps, and the credit registers' clock came 5.3 ps earlier. The swaps, each with its
reason, are listed in flow/eco_vt.txt; flow/scripts/eco_vt.tcl applies them to the final database in the final
stage, stops if a cell has another master than the list expects, and checks that both flavours have the same
outline and pin shapes, so the wires stand. The GDS is written after the swaps.

Run 14's sign-off (runs/signoff.csv)::

    PASS  slack        42 of 42 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 903 s
    PASS  routing      5 of 5 items passed, 901 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  lvs          7 of 7 items passed, 508 s
    SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +0.18 ps at FF in func (u_exch_rx.in_data[99], as the own timing session gave), +1.0 ps at FF in shift
and +10.1 ps at SS; setup +26.8 ps at SS; port skew 39.1 ps against 44.45; clock slew 36.3 ps at TT against 60.
The hold margin at FF is thin, and the list of swaps holds only for this layout.
