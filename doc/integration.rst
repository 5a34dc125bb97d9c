=================
Integration notes
=================

The fft_engine computes one node's share of the distributed 3D FFT and is handed to the chip as one flat hard
macro in ASAP7. Its outline is a 158 um square with the northeast quarter removed, and the torus router sits in
that notch, next to the exchange pins. This page gives what the block needs from the chip. The ports and registers
are specified in the fft_engine interface, and the floorplan, clocking and timing budgets in the fft_engine
specification.

This page describes release 2.0, the 1.2 GHz grade, with core_clk at 833 ps and cfg_clk at 1,666 ps. It is built
again from RTL with release 1.3's function, STATUS.transform_done now in the RTL, and keeps the outline, pins and
pin order of every release before it, so the block fits the chip's floorplan as before. Release 2.0 is commit
9509bd8, signed off by run 38 (``make signoff``, SIGNOFF PASS with an empty pending list).

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - release
     - commit
     - what it is
   * - 1.0
     - 0af8de1 (tag v1.0)
     - the design as frozen at RTL freeze, signed off in run 16
   * - 1.1
     - 12afd4a
     - release 1.0 with the credit-overflow logic added as an ECO on its final database
   * - 1.2
     - c6d9973
     - the block built again from RTL, with that logic in the RTL and spare cells for metal-only fixes
   * - 1.3
     - c7806b1
     - release 1.2 with STATUS.transform_done added in the metal and via layers from 16 spare cells
   * - 2.0
     - 9509bd8
     - release 1.3's function built again from RTL at 833 ps, with two hold buffers added to every spare cluster,
       signed off in run 38

Every figure measured on the layout names its run. Release 2.0's come from run 38, its sign-off, and from run 39,
``make signoff`` from a fresh clone of main after the release, whose inputs to the flow equal
9509bd8's. Run 39's ECO stage made five threshold-voltage swaps in one round, one for setup and four for hold, as
run 38's did, and sign-off left every figure that it records unchanged. Run 39 gives the figures that run 38's
record does not hold (the record of runs 37 and 38, and that of run 39). A figure of an earlier release names that
release and its run: release 1.0's come from run 15, release 1.2's from run 26 and release 1.3's from runs 28 to
32.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 24 24

   * - clock
     - function mode
     - scan shift
     - at the pins
     - mean arrival at the registers, release 2.0 (run 39; SS, TT, FF)
   * - ``core_clk``
     - 833 ps
     - 10 ns (100 MHz)
     - reference
     - 343, 249, 198 ps
   * - ``cfg_clk``
     - 1,666 ps, core_clk divided by two, rising edges aligned
     - 10 ns, the same clock as core_clk
     - within 40 ps of core_clk, either way
     - 348, 254, 199 ps

cfg_clk is not divided inside the block. The chip's clock controller divides core_clk by two and drives cfg_clk
with its rising edges aligned to every other rising edge of core_clk, and the AXI4-Lite port gets its own clock at
the boundary. The crossings between the two domains have no synchronizer and are timed as ordinary single-cycle
paths. The constraints allow the two clock pins to arrive up to 40 ps apart in either direction, at every corner
and in both modes, and carry that skew as extra uncertainty on every path between the clocks (65 ps for setup and
48 ps for hold, against 25 ps and 8 ps within a clock). The chip's clock tree must hold the two pins to that.
The pins are 1.68 um apart on the south edge (x = 36.96 and 38.64 um, where every release has them) and can be
routed as a matched pair.

Inside, both trees are built to the same mean insertion delay, and the flow clocks each of the eight macros about
60 ps before the registers' mean arrival (in run 39's tree, 300 to 331 ps at the macros' clock pins against a
target of 316 ps, in the flow's view before routing). Sign-off holds cfg_clk's mean arrival within 10 ps of
core_clk's at SS. Release 2.0 has cfg_clk 5.2 ps after core_clk at SS (run 38), and 4.5 ps at TT and 1.1 ps at FF
(run 39).

Port delays
===========

The delays outside the block are those of releases 1.0 to 1.3, because they are the router's and the neighbours'
own delays, which a faster grade of this block does not shorten. The block keeps the rest of the period, less
25 ps of setup uncertainty, for its port registers beside the pins (the fft_engine specification, section Release
2.0). In function mode scan_in and scan_out have the streams' budget.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - period
     - outside the block
     - inside the block
   * - exchange
     - core_clk
     - 833 ps
     - 310 ps
     - about 498 ps
   * - streams
     - core_clk
     - 833 ps
     - 445 ps
     - about 363 ps
   * - AXI4-Lite
     - cfg_clk
     - 1,666 ps
     - 800 ps
     - about 841 ps

The outside delays count from the mean arrival at the block's registers. They hold as stated when the chip clocks
the neighbouring registers at that time, which means that its tree is balanced to the block's insertion delay. The
Liberty views carry the exact arcs (see Timing views).

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released asynchronously. Each domain
releases its reset through a two-flop synchronizer at the second rising edge of its own clock after the pin rises,
or one edge later when the pin rises inside the synchronizer's setup window. Every other flop resets synchronously.
Each reset must therefore stay low for at least four cycles of its own clock with that clock running, which for
cfg_rst_n is eight core_clk cycles. test_mode must be 0 in function, because test_mode at 1 holds both
synchronizers released.

At power-up both resets are asserted together and may be released in either order. exch_ready rises at the third
rising edge of core_clk after core_rst_n rises, and STATUS reads 0x400 (core_reset_seen) from then on. The
AXI4-Lite ready outputs are high in the first cfg_clk cycle after the cfg domain's release. Software writes the
configuration and sets CTRL.enable. The brick source may offer beats at any time, since brick_in_tready holds them
off until enable is set and a pair is free.

A cfg reset alone returns the registers to their reset values while a running transform finishes on the
configuration that it copied. An AXI4-Lite transaction in progress is dropped without a response, and the AXI4-Lite
master must be reset with the port. Software then writes the configuration again before it sets CTRL.enable.

A core reset alone drops the node out of its transform, and its partners then wait for flits that will never
come. After the reset every engine counts transforms from sequence 0 again, and a stale flit from before the reset
can carry the same header as a fresh one. Every engine that takes part in the transform must therefore be stopped
and reset together. Software brings the machine back as follows.

1. Clear CTRL.enable on every engine that takes part in the transform.
2. Hold core_rst_n low on each of them for at least four core_clk cycles. While its exch_ready is low, the router
   discards the flits queued for and from that node and forgets the credits of its port.
3. Drop any partial result at the result sinks (a result cut by the reset ends without tlast), and restart the
   brick sources at beat 0 of a brick.
4. Wait until exch_ready is high on every engine. STATUS.core_reset_seen then reads 1.
5. Clear STATUS.core_reset_seen and STATUS.header_error, check the configuration, which a core reset leaves
   alone, set CTRL.enable and offer fresh bricks.

Router
======

The exchange link has twelve channels, one for each axis and coordinate bit, with credits of their own in both
directions. The fft_engine interface (Exchange link) gives the rules in full. The router must meet the following.

- It delivers a flit from node c to the node c ^ (1 << k) along the header's axis, on the channel given by header
  bits 3:0 (axis x 4 + k), and keeps each channel's flits in order.
- It sends a flit to the engine only while exch_ready is high and only on a channel on which it holds a credit
  from exch_in_credit. The engine keeps at most 8 credits outstanding.
- It gives one exch_out_credit pulse on a channel for each slot that it frees for the engine's flits, and never
  has more than 31 credits given and not yet used on one channel. A router with more free slots than that on a
  channel holds the extra pulses back until the engine's count has room, as flits use its credits.
- While exch_ready is low it drives no flit and no credit pulse, the last cycle of low included. It forgets every
  credit that the engine granted, clears its own record of the credits that it gave the engine, and discards the
  flits queued for this node and from it.
- After exch_ready rises it gives one exch_out_credit pulse for each slot that it has free for this node's flits,
  within the same limit of 31 a channel. The engine grants receive credits afresh when a transform opens its
  rounds.

The engine drops a flit whose header does not match the round that it expects on that channel, flags it in
STATUS.header_error and BAD_HEADER, and gives its credit back only when the flit used one. A dropped flit is never
written. For the throughput that the specification promises (2,767 cycles between transforms on test=workload,
against 2,800, at 833 ps as at 889 ps in ``make bench-periods``), the router must return each partner flit at most
150 cycles after ours, turn a credit into a flit at our port within about 10 cycles (an estimate from the
fft_engine specification, Exchange link), and, with S slots a channel for our flits (at least 8), free each
within 2 (S - 1) cycles of the flit that filled it, which is 60 cycles with 31 slots. A router with more than 31
slots a channel gives their pulses as the engine's credits are used. A stage that sends makes one flit every two
cycles, and the engine holds at most 31 credits a channel, so with 31 slots a channel each one must come back
within about 62 cycles for the flits to leave without a wait. The bench's router model returns credits 2 to 12
cycles after each of our flits on test=workload, far inside that bound. A slower router stretches the rounds and
loses no data.

The bound is in core_clk cycles, so it tightens in time with the clock. Release 2.0 needs each partner flit back
within 150 cycles of 833 ps, which is 125 ns, where releases 1.0 to 1.3 at 889 ps allow 133 ns. A router that
still takes 133 ns gives 160 cycles at 833 ps, and the nine round waits of a forward transform on eight nodes an
axis then grow by about 10 cycles each, to about 2,857 cycles between transforms against the limit of 2,800. The
bench's router model counts cycles, so it shows the same 2,767 cycles at both periods and cannot show this.

STATUS.credit_overflow (bit 11, W1C) is set when the router gives a credit pulse on a channel that already holds
31 credits, which breaks the rule above. The engine ignores the pulse, keeps the channel at 31 credits and goes on.
The router then counts one credit more on that channel than the engine holds, so one of its slots for our flits
stays reserved until both sides are reset. The flag therefore points at a fault in the router's credit
accounting, and software should clear it with a W1C write and report it. The flag sets at the second core_clk edge
after the edge that samples the pulse, like header_error, and a core reset clears it. Release 1.0 has no such flag.
It wraps the channel's count to 0 and loses 32 credits, so the next round hangs.

Pins and notch
==============

The 695 signal pins are spread evenly along their stretch of edge, on every other track of the edge's layer. The
positions below are in um from the block's southwest corner. Release 1.0 set them (run 15), and every release since
kept them: release 2.0's final database and hand-off LEF equal release 1.2's floorplan, built from commit c7806b1
in a clone of its own (``make compare-pins`` and ``make compare-lef`` in runs 38 and 39).

.. list-table::
   :header-rows: 1
   :widths: 24 40 8 8 20

   * - edge
     - ports
     - pins
     - layer
     - stretch
   * - west
     - ``brick_in_*``
     - 131
     - M4
     - y = 81.2 to 118.4
   * - west
     - ``result_out_*``
     - 131
     - M4
     - y = 118.7 to 155.9
   * - notch, vertical edge (x = 79.0)
     - ``exch_out_valid``, ``exch_out_head``, ``exch_out_data``, ``exch_out_credit``
     - 149
     - M4
     - y = 81.4 to 155.7
   * - notch, horizontal edge (y = 79.1)
     - ``exch_ready``, ``exch_in_credit``, ``exch_in_valid``, ``exch_in_head``, ``exch_in_data``
     - 150
     - M5
     - x = 103.6 to 155.8
   * - south, under the brick channel
     - ``scan_in``, ``core_rst_n``, ``scan_en``, ``core_clk``, ``cfg_clk``, ``test_mode``, ``cfg_rst_n``,
       ``scan_out`` (west to east)
     - 22
     - M5
     - x = 20.6 to 55.0
   * - south, under the south arm
     - ``axil_*``
     - 112
     - M5
     - x = 81.3 to 155.7

The notch spans x = 79.002 to 158 um and y = 79.110 to 158 um, with its inside corner on the placement grid. It is
kept free of cells, wires and power on every layer, and the database holds a placement blockage and obstructions on
M1 to M9 and the Pad layer there. The hand-off LEF has the 158 um square as its size, with obstructions over the L
only, so the notch is free for the router. The GDS has no drawn shape in the notch. Its boundary layer (235/0)
covers the square, and the placement blockage is written on layer 31/0 over the notch. The exchange pins lie on the
block's side of the notch edges. Over its own L the block uses every layer up to M9, so nothing of the chip routes
across it.

Supplies
========

The block has one supply, VDD and VSS, shared by the standard cells and the macros, with no power domains. Signals
route on M2 to M7, and M8 and M9 carry only power. The supply pins are the block's vertical M9 straps, 1.6 um wide
at a pitch of 21.6 um for each net, from y = 1.07 um upward (run 39's hand-off LEF, as in every release).

.. list-table::
   :header-rows: 1

   * - net
     - straps at x (um)
     - north end
   * - VSS
     - 4.28, 25.88, 47.48, 69.08
     - 157.08, the full height of the west arm
   * - VSS
     - 90.68, 112.28, 133.88, 155.48
     - 78.11, below the notch
   * - VDD
     - 7.48, 29.08, 50.68, 72.28
     - 156.88, the full height of the west arm
   * - VDD
     - 93.88, 115.48, 137.08
     - 78.11, below the notch

Above M9 the kit has only the Pad layer, which the hand-off LEF obstructs over the L. The chip's grid
therefore joins the straps on M9 at their ends. Sign-off's IR check fed VDD and VSS at every strap, and the chip
must connect all fifteen for its figures to hold.

The specification's static IR-drop limit is 3% per rail, and in a hierarchy that limit is shared between the
levels, because their drops add. The block takes 3% of its supply as its share, measured from the M9 straps. The
chip's grid must deliver the supply to the straps within whatever share the chip keeps for itself. Run 38 measured
1.67% on the worst rail, and run 39 the same: 1.67% on VDD (11.7 mV, at u_exch1.u_macro) and 1.43% on VSS
(10.0 mV, at u_brick1_ram0.u_macro), static, at 0.7 V with 63.6 mW, the full-load power of test=workload at TT.

Power
=====

The loads are those of the fft_engine specification (Power plan). Standard-cell power was computed by the
project's power-load script at TT (0.7 V, 25 C) from the final netlist with the flow's parasitics, using the
activity of the testbench runs named in the table. The figures below are release 2.0's at 833 ps (run 38,
reports in build/power/), with release 1.0's at 889 ps (run 15) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - load
     - activity
     - standard cells
     - of full load
     - limit
   * - full
     - back-to-back forward transforms (test=workload)
     - 20.9 mW (19.5)
     - 100%
     - reference
   * - partial
     - transforms at half the rate (test=idle_partial)
     - 11.8 mW (10.9)
     - 56.4% (56.2%)
     - at most 60%
   * - idle
     - clocks running, enable set, no brick (test=idle_partial)
     - 1.66 mW (1.52)
     - 7.9% (7.8%)
     - at most 15%
   * - stretched rounds
     - bricks back to back, partner flits at half rate (test=stretched)
     - 17.0 mW (15.9)
     - 81.6% (81.7%)
     - none

Sign-off's power check gave 63.6 mW in all at TT on test=workload in run 38 (60.6 mW in run 15). Of it, 43.0 mW is
the eight macros (41.4 mW in run 15), counted at 2 mW each when accessed every cycle, as the specification asks,
plus the power in the fakeram7_128x64 Liberty. The macro figures rest on that abstract model and are estimates.
Power was computed at TT only.

Scan
====

The block is full scan, with eight chains from ``scan_in[i]`` to ``scan_out[i]`` that hold all 8,692 scan flops
(run 38), the 24 spare flops among them, with 1,086 or 1,087 flops a chain (run 39). Each chain starts and ends
near the scan pins on the south edge. Three chains cross between the two clock domains at their turn, and a lockup
latch sits at each crossing (six in run 39), so the skew between the clock pins can't break the shift. The reset
synchronizers' flops are not in the chains. Every scan flop passes its bit on inverted (it has only an inverted
output), and the pattern tool must take the chain order and polarity from the final netlist.

In scan shift both clock pins carry the tester's 100 MHz clock, with the same 40 ps of skew allowed between them.
scan_en at 1 selects the scan inputs and enables every clock gate, and test_mode at 1 holds both synchronizers
released so that the resets can't disturb the chains. Both are 0 in function. They are constant in both signed-off
modes. The chip's test controller must therefore change them only between clock edges and hold them for at least
one shift cycle (10 ns). In shift the ports have 2,500 ps of the 10 ns period outside the block.

Spare cells
===========

The block carries spare cells, so that a late fix can be made in the metal and via layers alone, with every cell
left where it is. Such a fix can use only the spare cells and the cells already in the design. Every spare stands
with its inputs tied to a constant and its outputs open, so an unused spare does not switch. A fix cuts the tie of
each input that it needs, connects that input and the output to its own nets, and leaves the other inputs tied.
Sign-off and the project's own checks judge the spares as design cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - kind
     - use in a fix
   * - INVx1, INVx2
     - inversion, and the select's complement for a mux
   * - BUFx2
     - a buffer on a long or heavily loaded net, or a small delay
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - two-input logic, for example an enable or a term added to a condition. With one input tied, a NAND2 or
       NOR2 is an inverter.
   * - AO22x1
     - a 2:1 mux, with an INVx1 for the select's complement, since the kit has no mux cell
   * - AOI22x1, OAI22x1
     - inverting and-or and or-and terms of four inputs
   * - XOR2x1
     - a comparison, a parity term or an inversion under control of a signal
   * - HB1xp67, HB4xp67
     - a hold delay, short or long, for a path that a fix leaves short of hold
   * - TIEHIx1, TIELOx1
     - a constant for a pin that a fix ties off
   * - SDFHx1
     - a spare flop for a new register

The spare flops are SDFHx1 scan flops stitched into the scan chains. Each is clocked from the nearest ungated leaf
of the clock tree and has its D input tied low. A fix that needs a register therefore rewires only D and the
output, and the clock, the chain and the test pins stay as they are. Every spare flop is on core_clk, so a new
cfg_clk register can't be made from one. The flop has no reset and no clock gate, so a fix builds any reset or
enable into the logic in front of D, for example an AO22x1 mux that returns the flop's own value through an
inverter while the enable is low. Its only output is inverted (QN) and also drives the next scan input on its
chain, so a fix adds its loads to that net and takes the inversion into account.

The spares stand in twelve clusters of 27 cells, 324 in all, placed by flow/scripts/spares.tcl after global
placement among the cells of the unit that a fix would most likely touch, one or two clusters a unit, at least
5 um from the macros and the notch. Each cluster holds four INVx1, three each of NAND2x1 and NOR2x1, two each of
AND2x2, OR2x2, AO22x1 and SDFHx1, and one each of INVx2, BUFx2, AOI22x1, OAI22x1, XOR2x1, HB1xp67, HB4xp67,
TIEHIx1 and TIELOx1. Every gate input and every flop's D is tied to the cluster's TIELOx1. The two hold buffers
are new in release 2.0, because release 1.3 had to build its hold delays from logic spares. The gates and ties are
marked dont_touch, so a fix clears that mark on the spares it uses. The clusters' centres after global placement
in run 39, whose placement is run 38's, are below. Spare instance names begin with ``spare_`` and the
cluster's name (``spare_lane0_0_nand2x1_1``, for example).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - cluster
     - unit
     - centre (x, y), um
   * - lane0_0, lane0_1
     - lane 0
     - (33.6, 77.6), (61.7, 83.6)
   * - lane1_0, lane1_1
     - lane 1
     - (42.4, 21.8), (110.7, 19.8)
   * - xbar_0
     - crossbar
     - (41.7, 54.2)
   * - sequencer_0
     - sequencer
     - (121.3, 33.8)
   * - stream_in_0
     - stream in
     - (10.0, 89.6)
   * - stream_out_0
     - stream out
     - (15.1, 131.8)
   * - regs_0
     - registers
     - (126.7, 2.6)
   * - exch_rx_0
     - exchange in
     - (128.0, 62.1)
   * - exch_tx_0, exch_tx_1
     - exchange out
     - (46.3, 114.7), (52.8, 136.6)

Release 1.3 used 16 of release 1.2's regs_0 spares for STATUS.transform_done. Release 2.0 holds that logic in
its RTL, so all of its spares are free.

A metal-only fix takes its cells from the cluster nearest the logic that it changes. It is written as an edit
script on the final database, which rewires spares and the nets of cells already in the design, and
``make metal-eco ECO_EDITS=script`` runs it on a copy of that database (eco/metal_only.tcl). The edits are made
between the start and the end of an incremental global route, and only the edited nets are routed again. No
repair, legalization or fill runs, so every cell keeps its master and its place. The flow's final report and the
GDS follow in build/metal_eco, and the masks comparison (eco/masks.py) lists the layers that changed and fails on
any changed cell instance or any changed shape below M1. ``make test-masks`` shows it failing on a copy of the
final GDS with one cell moved by a site. A hold miss that the fix causes is mended with the cluster's HB1xp67 or
HB4xp67, or with routing. Release 1.3 was made in the same way on a copy of release 1.2's final database. No
metal-only fix has been made on release 2.0.

Timing views
============

The hand-off Liberty has two corners, fft_engine_SS.lib at SS (0.63 V, 100 C) and fft_engine_FF.lib at FF
(0.77 V, 0 C), and no typical view. Each was written in an OpenROAD session of its own, so that each keeps its own
corner's delays, from the final database with its parasitics and the final SDC. The views are written from that SDC
without its set_driving_cell, because the timing-model writer would otherwise count the input driver, clock pins
included, into every arc. Sign-off itself drove every input from a BUFx4 and loaded the outputs with 4 fF
(exchange), 10 fF (streams) and 6 fF (AXI4-Lite and scan_out), and the chip's connections should stay near those.

Every arc is referred to a clock pin and includes the block's insertion delay, and each clock carries its minimum
and maximum tree path. Input constraints are single values, and output delays are tables of load. In run 39's
views 21 control outputs also have an arc from test_mode, which reaches them through the synchronized resets, and
each reset pin has only a setup arc against its clock, from the release at its synchronizer. In mission mode the
chip should hold scan_en and test_mode at 0 by case analysis, as the block's function SDC does, and treat the reset
pins as asynchronous.

For timing with the netlist instead, build/views holds one SDC a mode (func.sdc and shift.sdc) that stands
alone. The project's own constraints set the port budgets from the mean register arrival on the built tree, with
procedures that the signoff command installs (/opt/signoff/sdc.tcl). The hand-off copies are written from them on
the final database with each port delay as a figure, the budget plus the reference register's clock arrival (late
at SS for -max, early at FF for -min), and hold no source command. In shift mode the kit's clock gate passes no
rising edge in OpenSTA once SE is held at 1, so a netlist-level reader must take the ICG cell's arc condition out
of the sequential Liberty, as scripts/read_views.tcl does, or every gated register goes unclocked.

The fakeram7_128x64 macros have a typical view only. Flow and sign-off read it at every corner with a 10% derate
instead of the 5% that covers on-chip variation elsewhere. Every figure for a path through a macro, in the block or
in the views, is therefore an estimate. Run 38 signed off with setup +24.64 ps at SS and hold +8.11 ps at FF in
both modes, after one ECO round of five threshold-voltage swaps. The views are read back in a fresh OpenROAD
session by ``make read-views``, as a macro in a small wrapper and as the netlist with its SPEF, in each mode.

Hand-off views
==============

``make signoff`` builds release 2.0 from a clean checkout and gathers every view in build/views (``make final``
and ``make views`` alone build the layout and the views, and ``make power`` the power reports in build/power).
Releases 1.0 to 1.3 are built from clones of their commits (0af8de1, 12afd4a, c6d9973 and c7806b1), with the make
targets that each commit's README names. The ports and pins of the five releases are the same. The README gives
the sign-off status and the measured figures.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout, with an empty cell for each SRAM, since the kit has only an abstract of fakeram7_128x64
   * - LEF
     - the abstract with pins, supply straps and obstructions
   * - Liberty
     - the timing model at SS and FF
   * - netlist
     - the final Verilog netlist, with names that Verilog accepts
   * - SPEF
     - parasitics of the final layout, one file a corner (SS, TT and FF) where sign-off has extracted them from the
       final database, else the flow's final SPEF for every corner
   * - SDC
     - one file for each of the modes func and shift, standing alone
   * - power reports
     - full, partial, idle and stretched-round load at TT (``make power``)

What was not checked
====================

This list holds for release 2.0's sign-off (run 38), and each figure names its run.

- The SRAM model is typical only, and its GDS is empty. Timing and power through the macros are estimates, and
  DRC and LVS take the macros as black boxes with their LEF pins.
- The kit has no antenna rules, and sign-off's antenna check had nothing to judge.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- Sign-off's DRC deck ran on 52 of the die's 256 windows. In run 39 it found 30,025 markers in 17 rules that
  stock blocks also break, which are not judged.
- One set of RC rules serves both the slow and the fast corner, and wire capacitance is the same at both.
- Only the modes func and shift are timed. A scan capture cycle is not a mode of its own.
- The block has not been timed inside a chip. Its worst hold slack at FF is a few picoseconds (+8.11 ps on run 38,
  in both modes; in run 39 a scan path inside u_exch_tx, from g_entry[8].data[124] to the SI pin of
  g_entry[1].data[1]), measured with each input driven by a BUFx4 and the two clock pins within the
  skew that the constraints allow. A chip's own clock tree and drivers change the slews and arrivals at those
  pins, so the chip's timing should time the block with the netlist and SPEF, or with the timing views, in its own
  context rather than rely on that margin.
- IR drop is static only, and power was computed at TT only.
- The abstract writer's LEF obstructs the whole 158 um square. scripts/views_lef.tcl writes the hand-off LEF with
  the obstructions over the L, after checking on the database that nothing lies in the notch.
- Release 2.0 lists nothing as pending. Its clock sinks span 107.5 ps at SS (sign-off's clock_skew_ns, against
  the goal of 120 ps), and it holds 1,443 hold cells against the project's bound of 1,700 (run 38).
