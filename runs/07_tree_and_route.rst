Clock tree and global route on run 5
====================================

Run 7 took run 5's placed database (``build/flow_r1``, the flow's CTS, global route and detailed route stages run
directly on a copy of ``3_place.odb``) through the clock-tree hooks and global route, and into detailed routing.

Clock tree
----------

The pre-tree hook took the eight macro clock pins off the tree and estimated clock wires on M5. The post-tree hook
hung each macro on the free-running net nearest 60 ps before the registers' mean arrival, and delayed cfg_clk at its
root::

    [INFO FLW-0932] u_brick0_ram0.u_macro clock on clknet_leaf_0_core_clk, driver at 301 ps against a target of 299 ps
    [INFO FLW-0932] u_exch0.u_macro clock on delaynet_7_core_clk, driver at 293 ps against a target of 299 ps
    [INFO FLW-0933] cfg_clk mean arrival 351 ps against core_clk 362 ps after 1 root cells

Setup repair after the tree took the worst slack at SS from -77 ps to -21.5 ps (57 endpoints, the worst on the
sequencer's clock-gate enables) and added 399 hold buffers, stopping short of its 12 ps margin (RSZ-0064).

Global route
------------

Global route found no overflow (M2 39% used, M3 34%, M4 20%, M7 under 1%; 370,561 um of wire). Repair at global
route then met setup and hold within the flow's margins at both corners::

    globalroute__timing__setup__ws 5.08238
    globalroute__timing__hold__ws 11.213
    globalroute__clock__skew__setup 293.82
    globalroute__timing__drv__max_slew 3

The cost was hold buffers: the instance count rose from 49,109 after the tree to 60,592 after global route, and
standard-cell area from 7,147 to 7,985 um2, which takes utilization over the L from 55% to 60%. The hold repair spent
about 20 minutes on one endpoint it never improved (``u_sequencer.cycle_count[9]`` SI, -29.8 ps, a scan path from
a cfg_clk register).

Diagnosis
---------

The clock skew is the cause. Registers behind clock gates arrive up to 170 ps after free-running ones (skew 294 ps
for setup as the flow reports it, which includes the macros' intended lead), and the chains, stitched by location,
interleave them and the cfg_clk registers. Every scan hop between branches is a hold path of that size, and the flow
SDC adds 48 ps of hold uncertainty on the crossings for the +-40 ps port skew. Three fixes follow for the next run:
balance the gated branches against the free ones (the tree builder's balancing left them apart), order each chain by
clock domain with a lockup latch where it must change clock, and stitch by clock arrival as well as location.

Detailed route
--------------

Detailed routing started from this database. Its first pass ended with 15,256 violations, and the second was still
running when this record was written, at about 5 minutes for each tenth of the die with other runs on the machine.
No routed timing, DRC or sign-off figures exist yet for this run. The RTL has changed since (the exchange read rule,
see the table of runs), so this layout also predates the current RTL.

==================================  ===============  ===============
                                    after the tree   global route
==================================  ===============  ===============
instances                           49,109           60,592
standard-cell area                  7,147 um2        7,985 um2
hold buffers                        399              1,284 and more
setup WNS at SS (flow's view)       -21.5 ps         +5.1 ps
hold WNS (flow's view)              short of margin  +11.2 ps
overflow                            n/a              0
==================================  ===============  ===============
