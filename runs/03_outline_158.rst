Outline of 158 um
=================

The second run took the outline to 158 um, as the first run's utilization
asked for, and ``constraints/flow.sdc`` with the multicycle on ``scan_en``
and ``test_mode``. The RTL had moved on a little since the first run.

Synthesis gave 45,220 standard cells, 6,110 um2 by Liberty, with the same
8,634 flops and 94 clock gates. SLVT fell to 7.6% of the cells (LVT 20%,
RVT 72%).

Placement
---------

The floorplan's setup repair found nothing to do. Timing-driven placement
removed the 2,963 buffers of synthesis, and repair then added 1,683 for slew
and capacitance, most of them on ``scan_en``, the resets and the clock-gate
enables.

================================  ===============  ===============
                                  run 1 (150 um)   run 2 (158 um)
================================  ===============  ===============
utilization over the L            58.9%            53.1%
cells and taps                    6,759 um2        6,775 um2
L-shaped core                     16,383 um2       18,216 um2
WNS / TNS, SS, func               0 / 0 ps         0 / 0 ps
worst core_clk slack              +39 ps           +23 ps
hold, ideal clocks                -27 ps           -26 ps
SLVT share of cells               13%              3.4%
GPL overflowed tiles (RUDY)       13%              10%
================================  ===============  ===============

The worst core_clk path now ends in the sequencer's send-bit register, with
the exchange transmitter's output register close behind, both on the inside
corner.

The floorplan check passed utilization, keep-outs, macro orientation,
routing layers and the eight chains. It failed VDD connectivity::

    [WARNING PSM-0038] Unconnected shape on net VDD at (100.872um, 79.101um) - (100.980um, 79.119um), layer: M1.

This run had the notch start half a rail above the south arm's top row, the
first attempt at the fault found in run 1. pdngen keeps every strap at its
spacing from the notch obstructions, so the M5 straps still stopped short of
that row's top rail and it stayed unconnected. The south arm now gives up
the row right under the notch instead (about 20 um2), and the notch is back
on the row boundary. The same check also failed the notch and pin items on
this database, since they now look for the notch on the row boundary.
