Row under the notch
===================

Runs 3 and 4 have the notch back on the row boundary, and the south arm
without the row right under it. Run 4 is the same flow on RTL that had
changed in the exchange port and the sequencer while run 3 was placing.

Both databases pass every item of the floorplan check::

    pass: utilization over the L 52.9% (cells and taps 6745 um2, macros 2889 um2, L 18216 um2), target 53 +- 3
    pass: every shape and instance on VDD connects to its pins
    pass: every shape and instance on VSS connects to its pins
    pass: 8 of 8 chains from scan_in to scan_out, holding 8637 of 8637 scan flops ()
    check_floorplan: all passed

``make test-check-floorplan`` then widened the die of a copy of run 4 by
10 um, and the check failed on it as it should, with five items::

    FAIL: die is the square of side 158 um (found 168.000 x 158.000)
    FAIL: notch corner at (84.024, 79.110) is the middle of the square
    FAIL: a placement blockage covers the notch
    FAIL: routing obstructions cover the notch on every layer (open: M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad)
    FAIL: pins on their edges, supplies on M9 (149 misplaced: ...)
    check_floorplan: 5 failed

``signoff run --early`` on run 4's placed database passed lock, placement
(taps), exceptions, constrained and sdc, with a trial configuration that
gives the scan ports their functional budget (01_early_constraints).

We also routed both databases globally on M2 to M7 with the platform's
adjustment of 0.25, to see whether the congestion that global placement
estimated (9% of its tiles) was real. It was not::

    Total          2394730        427228           17.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 320395 um

==================================  ===============  ===============
                                    run 3            run 4
==================================  ===============  ===============
standard cells after synthesis      45,207           44,825
scan flops, chains                  8,633, 8         8,637, 8
placed instances (with taps)        46,962           46,638
utilization over the L              53.1%            52.9%
WNS / TNS, SS, func                 0 / 0 ps         -6.0 / -11.9 ps
worst core_clk slack                +69 ps           -6.0 ps
bank read to crossbar register      +211 ps          +188 ps
hold, ideal clocks                  -26 ps           -26 ps
SLVT share of cells                 4.9%             3.0%
global route overflow               0                0
==================================  ===============  ===============

Run 4 misses by 6 ps on two sequencer registers. The worst path starts at
``cur_send_mode`` and meets a NAND2x1 that drives 18 fF of wire, with
188 ps of slew. Placement repairs only slew and capacitance here, and the
timing repair after the clock tree is where this is mended. The bank read
from a brick macro through the crossbar to the lane's operand register,
which the plan names as the path at risk, had 211 ps to spare in run 3 with
the macro's 10% derate (240 ps clock to output).

Not checked: the clock tree, hold, routing and IR drop. The lanes'
positions against the inside corner were left to the placer.
