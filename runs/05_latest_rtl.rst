Placement of the current RTL
============================

Run 5 is the flow as it now stands (``make check-floorplan``) on the RTL of
the exchange port as changed after run 4. Nothing in the flow changed
except tidying that leaves the results alone.

Synthesis gave 45,185 standard cells with 8,653 flops, 8.5% of them SLVT.
Placement took 21 minutes on 8 threads, synthesis 2.5 more. The floorplan
check passed every item, at 53.1% over the L, and the early signoff run on
the placed database passed lock, placement, exceptions, constrained and
sdc. Global routing found no overflow (17.9% of the resources used, 322 mm
of wire).

At the slow corner 23 endpoints miss, all in the sequencer::

    wns max -35.54
    tns max -416.13

They share one path start, ``cur_send_mode[0]``, whose NAND2x1 drives
16 fF of wire with 173 ps of slew into an OA211 that then takes 139 ps.
Placement repairs only slew and capacitance. A trial ``repair_timing`` on
the same database resized that one gate and cleared all 23 endpoints
(worst slack +21 ps), so the flow's timing repair after the clock tree
should see nothing of it. The bank read through the crossbar kept 183 ps.

================================  ===============
standard cells after synthesis    45,185
scan flops, chains                8,653, 8
placed instances (with taps)      46,902
utilization over the L            53.1%
WNS / TNS, SS, func               -35.5 / -416 ps
after a trial repair_timing       +20.6 / 0 ps
SLVT share of cells               4.4%
global route overflow             0
================================  ===============
