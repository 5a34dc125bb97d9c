Hand-off views and their read-back on run 14
============================================

``make views`` now gathers the hand-off in ``build/views/``: ``fft_engine.gds``, ``fft_engine.lef``,
``fft_engine_SS.lib`` and ``fft_engine_FF.lib``, ``fft_engine.v``, the SPEF, and ``func.sdc`` and ``shift.sdc``.
``make read-views`` reads that folder back in fresh OpenROAD sessions, once with the block as a macro in a
wrapper top (LEF and Liberty) and once as its netlist with the SPEF, in each mode. The views below were made from
run 14's folder with commit 0334f87's flow, by the commands of the views target with ``build/fft_engine``
replaced by the run's folder, since ``make views`` would have rebuilt ``build/``.

Views
-----

The LEF written by the abstract writer covered the whole 158 um square with obstructions on all 16 layers it
uses, the notch included, so a top could not have placed the router there. ``scripts/views_lef.tcl`` first checks
on the final database that no instance, supply strap or pin lies in the notch and that the floorplan's
obstructions cover it on every routing layer, then writes each of those rectangles as the two that cover the L::

    [INFO FLW-1015] notch from (79.002, 79.110) left free: 16 obstruction layers written as the L

The project's SDCs set port delays against the clock arrival at a reference register (``at_mean_arrival``), which
needs the sign-off command's own Tcl. ``scripts/views_sdc.tcl`` reads each mode's SDC on the final database with
the SPEF, writes it with ``write_sdc`` and sets each port delay down as a figure: the budget plus the reference
register's late arrival at SS for ``-max``, and its early arrival at FF for ``-min``. The func arrivals::

    [INFO FLW-1023] core_clk -max: reference u_lane1.full_product[1][26]$_DFF_P_/CLK at 353.76 ps
    [INFO FLW-1023] core_clk -min: reference u_lane1.full_product[1][26]$_DFF_P_/CLK at 179.10 ps
    [INFO FLW-1025] func: 1378 port delays written as figures in .../views/func.sdc

An exchange input thus gets ``set_input_delay 663.7597 -max`` (310 ps plus 353.76 ps). On the netlist with the
SPEF, the hand-off func SDC gives the same worst port slacks at every interface as ``constraints/func.sdc`` on
the final database (streams +41.42 ps at SS, scan +1.50 ps hold at FF, exchange in +160.88 ps). Run 14's sign-off
left per-corner SPEFs newer than its database, so the views hold ``fft_engine_SS.spef``, ``_TT`` and ``_FF``.
With the kit's one extraction rules file the three are the same file. Without them the views target copies the
final SPEF as ``fft_engine.spef`` and says so.

Read-back
---------

=========  =====  =====================  ==========================  ====================  ======
level      mode   worst port setup (SS)  worst port hold (FF)        scan ports            result
=========  =====  =====================  ==========================  ====================  ======
macro      func   +63.55 ps (streams)    +9.52 ps (scan)             timed                 PASS
macro      shift  +6,961 ps              +18.36 ps                   timed                 PASS
netlist    func   +41.42 ps (streams)    +1.50 ps (scan)             timed                 PASS
netlist    shift  +7,122 ps              +20.16 ps                   no path               FAIL
=========  =====  =====================  ==========================  ====================  ======

The macro session's own lines::

    LEF: fft_engine, class BLOCK, 158 x 158 um
    notch (79.002, 79.11) to (158, 158) free of obstruction on all 16 obstructed layers
    695 shapes of 695 signal pins on their edges
    VDD: 7 straps on M9
    VSS: 8 straps on M9
    LEF and netlist: the same 695 signal ports
    LEF and Liberty SS: the same 695 signal ports
    linked: fft_engine_top with u_block of fft_engine, 695 pins
    func   exchange in                max 166.90 ps at SS, min 20.83 ps at FF
    PASS: read_views macro func

The shift netlist session fails because no path through a scan port is timed in shift mode, and the same holds
for ``constraints/shift.sdc`` on the final database. With ``scan_en`` at 1 by case analysis, OpenSTA passes only
the falling edge of core_clk through the ICGx1 cells, so every flop behind a clock gate has no rising clock
(``scan_in[0]`` ends unclocked at ``u_stream_in.wr_data_ram0[39]``). A likely cause is the cell's Liberty: its
rising arc has no condition, and OpenSTA drops such a default arc once a conditional arc is made true by case
analysis. Shift-mode paths between gated flops are then not timed at all, which matters beyond the views.

Failing cases
-------------

``make test-read-views`` removes ``exch_in_valid`` from a copy of the LEF, and the read-back fails::

    FAIL: LEF and netlist ports differ: 1 only in the netlist (exch_in_valid), 0 only in the LEF ()
    FAIL: LEF and Liberty SS ports differ: 1 only in the Liberty SS (exch_in_valid), 0 only in the LEF ()
    FAIL: read_views macro func: 3 faults

On the abstract writer's own LEF it fails on the notch::

    FAIL: the notch is obstructed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad RVTN RVTP SLVTN SLVTP

``make views`` was not run, and its new commands ran by hand on run 14's folder. ``make read-views`` and
``make test-read-views`` ran with ``views_dir`` and their work folders pointed outside ``build/``. The GDS was
only checked to be present, not compared against the LEF. The read-back times ports, not the paths inside the
block.
