First placement, outline of 150 um
==================================

The first full-size run took the RTL as it stood through synthesis,
floorplan and placement with the outline at its starting side of 150 um.

Synthesis
---------

Flat synthesis at the slow corner, with LVT, RVT and SLVT, no adder map and
``-noabc`` in the coarse passes, took 3.5 minutes.

================================  ===================
standard cells                    44,951
SRAM macros                       8
flops (DFFHQNx1)                  8,634
clock gates (ICGx1)               94
standard-cell area (Liberty)      6,088 um2
LVT, RVT, SLVT share of cells     21%, 61%, 18%
================================  ===================

Placement
---------

Floorplan and placement took 20 minutes on 8 threads, 8 of them in timing-
and routability-driven global placement. The scan flops were swapped in
after the floorplan (8,634 flops, +629 um2) and stitched into eight chains
after global placement.

The floorplan check failed on utilization only::

    FAIL: utilization over the L 58.9% (cells and taps 6759 um2, macros 2889 um2, L 16383 um2), target 53 +- 3

Every other item passed: the notch was free of cells, rows, straps and
wires and had obstructions on every layer, every pin was on its edge, the
brick macros faced their 40 um channel and the exchange macros faced west,
no cell was inside a keep-out, and all 8,634 scan flops were in eight
complete chains. (The chain count first read 0 of 8 because the check
compared a Tcl list with a port name. That was a fault of the check, fixed
before the result above.)

Timing at the slow corner in functional mode, with ideal clocks and
placement parasitics, had no failing endpoint. The worst core_clk path,
the 32-bit done counter of the sequencer, had 39 ps to spare. Hold was not
repaired yet (-27 ps with ideal clocks).

The flow's own report read WNS -631 ps and TNS -164,823 ps. Those paths
started at ``test_mode``, which the flow SDC timed as a core-speed input,
through the reset OR into combinational AXI4-Lite outputs. ``scan_en`` and
``test_mode`` now get a multicycle of 11 core cycles (one shift cycle) in
``constraints/flow.sdc``. With that, the same database shows no setup miss
in the flow's view either.

================================  ===============
placed instances (with taps)      46,466
cells and taps                    6,759 um2
utilization over the L            58.9%
utilization of the square core    44%
SLVT share of cells               13%
WNS / TNS, SS, func               0 / 0 ps
worst core_clk slack              +39 ps
GPL overflowed tiles (RUDY)       13%
================================  ===============

Power grid
----------

``check_power_grid`` on this database found the south arm's top row cut off
from VSS::

    [WARNING PSM-0038] Unconnected shape on net VSS at (76.572um, 75.051um) - (78.030um, 75.069um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The notch began exactly on that row's top edge, so its obstructions covered
half of the 18 nm rail there and pdngen left the rail out. The notch now
starts half a rail higher, and the floorplan check runs
``check_power_grid`` on both supplies.

Outline
-------

The cells, taps and macros took 9,648 um2. For 53% the L needs 18,200 um2.
The L is three quarters of the core square, whose side is S less 2.16 um of
inset, so S = 2.16 + sqrt(18,200 / 0.75) = 158 um. ``OUTLINE_SIDE`` is now
158.

Not checked here: routing, clock tree, hold and IR drop.
