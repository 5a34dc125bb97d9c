Clock tree and global route with chains by clock net
====================================================

Run 11 took run 10's placed database (the current RTL, scan chains grouped by clock net) through the same
clock-tree hooks and global route as run 7 (``build/flow_r2``, the flow's CTS and global-route stages run directly).

The macros again land near their 60 ps lead (291 against a target of 296 ps for u_exch1) and cfg_clk near core_clk's
insertion (344 against 358 ps). Hold repair after the tree now finds 1,542 endpoints instead of 7,029 and finishes
within its 12 ps margin::

    [INFO RSZ-0046] Found 1542 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2702 hold buffers.
    final |       0 |    2702 |            0 |    +2.7% |  12.001 |   0.000 | u_exch_tx.asm_data_q[71]$_DFF_P_/SI

Global route has no overflow (M2 38%, M3 36%) and took 9 minutes, against 30 for run 7::

    globalroute__timing__setup__ws 3.30869
    globalroute__timing__hold__ws 11.9197
    globalroute__design__instance__count__hold_buffer 192
    globalroute__timing__drv__max_slew 0

==================================  =============  =============
                                    run 7          run 11
==================================  =============  =============
chain hops between clock nets       6,018          422
hold buffers, tree and global rt    about 11,000   2,894
instances after global route        60,592         53,309
standard-cell area                  7,985 um2      7,448 um2
setup WS at SS (flow's view)        +5.1 ps        +3.3 ps
hold WS (flow's view)               +11.2 ps       +11.9 ps
max-slew violations                 3              0
==================================  =============  =============

The clock skew between gated and free branches is unchanged (266 ps for setup as the flow reports it, macros'
lead included), so balancing the branches is still the next step. Detailed routing of this database has not been run.
