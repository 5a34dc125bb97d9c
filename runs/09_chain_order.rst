Scan chain order by clock net
=============================

Run 7 added about 11,000 hold buffers, most on scan paths (runs/07_tree_and_route.rst). The chains were stitched by
location alone, so 6,018 of the 8,653 hops joined flops on different clock nets, that is, behind different clock
gates, whose branches arrive up to 170 ps apart after the tree.

The experiment re-stitched run 5's placed database with each half-slice grouped by clock net (groups in order of
their mean height), built the tree with the same hooks, and compared hold before any repair, at both corners, with
the flow's SDC:

==========================  ==========  ==========
                            by location by clock net
==========================  ==========  ==========
hops between clock nets     6,018       422
hold WNS                    -100.6 ps   -84.9 ps
hold TNS                    -57.4 ns    -20.4 ns
==========================  ==========  ==========

flow/scripts/scan_stitch.tcl now groups by clock net. Chains stay balanced (1,081 or 1,082 flops, checked on
run 5's database before global placement). The rest of the hold TNS is functional crossings between branches and
the cfg_clk registers; balancing the gated branches is the next step, and lockup latches where a chain changes
clock are still missing.

Run 10 placed the current RTL (with the exch_read_next change) with this stitching through ``make check-floorplan``:
53.2% over the L, every floorplan item passes, 8 of 8 chains hold all 8,653 scan flops, and setup at SS with ideal
clocks is +29.1 ps after placement repair (``placeopt__timing__setup__ws 29.0977``).
