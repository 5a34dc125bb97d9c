ECO stage trial: the buffer and reroute half on the final database
====================================================================

The ECO stage's second half (flow/scripts/eco_route.tcl: hold buffers and sizing, legalization with the other
cells locked, and the changed nets routed again) had never run, because no layout needed it. To exercise it, we
ran flow/scripts/eco_stage.sh on a copy of run 15's final database (the same database as run 16's) in a clone of
commit c46709c, with one change to that clone's constraints: the hold uncertainty of core_clk in func raised from
8 to 16 ps. The trial used 6 threads, and nothing of it was committed apart from this record.

Check and swaps
---------------

The four timing sessions found the expected miss, in func at FF only::

    fail func BC setup 198.57 ps (0 ends) hold -4.14 ps (7 ends) port 15.0 ps (u_sequencer.twiddle_exp0\[1\]$_DFF_P_, 656 registers)
    pass func WC setup 22.92 ps (0 ends) hold 9.33 ps (0 ends) port 26.4 ps (u_exch_rx.credit_reg\[10\]$_SDFF_PN0_, 656 registers)
    pass shift BC setup 4782.61 ps (0 ends) hold 3.48 ps (0 ends) port 15.0 ps (u_sequencer.twiddle_exp0\[1\]$_DFF_P_, 654 registers)
    pass shift WC setup 4612.90 ps (0 ends) hold 17.33 ps (0 ends) port 26.4 ps (u_exch_rx.credit_reg\[10\]$_SDFF_PN0_, 654 registers)

The fix session for func, with both corners loaded, made 37 hold swaps, which left 8 endpoints. The resizer then
added 8 hold buffers and one slew buffer, the legalizer moved only the 9 new cells (7.8 um in all), and 18 nets
were marked for routing again::

    [INFO FLW-0961] before (func): setup 21.03 ps, hold -4.64 ps, 0 setup and 39 hold endpoints under margin
    [INFO FLW-0970] hold: 37 threshold-voltage swaps
    [INFO FLW-0961] after swaps (func): setup -953.24 ps, hold -0.88 ps, 0 setup and 8 hold endpoints under margin
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0963] 55 changes so far, 18 nets to route again.

The worst setup slack that the session printed after the swaps (-953 ps) disagrees with its own count of no
setup endpoint under the margin and with the resizer, which found no setup violation. We did not trace it. The
stage's next check session, which would time the result afresh, was not reached.

Incremental route
-----------------

The router's pin access took 13 minutes, and its passes did not converge::

    pass 0   671 violations (M1 metal spacing 267, M2 metal spacing 392, shorts 10, recheck 1), 46 min
    pass 1   660 violations, 34 min
    pass 2   660 violations at 50% of the pass, when the trial was stopped

The original detailed route of the same database ended with none, and 18 nets cannot account for 671 spacing
violations, so the router reads the existing wiring or the cells without their fillers differently in this
session. We did not locate the violations, since the router writes its first report after pass 5, and we
stopped the trial during pass 2 to land the release.

Findings
--------

- The buffer and reroute half is not shown to work on this flow: its route made no progress after its first
  pass and would have taken hours, and we did not see how it ends. Until it is mended, a miss that swaps cannot
  fix needs a new run of the route stage.
- eco_route.tcl printed the router's violation count without failing on it, so the stage could have passed a
  layout with violations to the GDS (sign-off's routing and DRC checks would still have failed it). It now stops
  with FLW-0968 when violations remain. That line has been seen to stop a session only in a stand-alone
  OpenROAD run with the count set to 660, not in the stage itself.
- The check sessions and the swap half behaved as on run 14's layout.
