=================
Integration notes
=================

The fft_engine is one hard macro for each node of the torus machine. Its outline is a square with the northeast
quarter removed, and the torus router sits in that notch, next to the exchange pins. The ports and registers are
specified in the fft_engine interface, and the floorplan and timing budgets in the fft_engine specification.

Clocks
======

- ``core_clk`` runs at 1.125 GHz (889 ps).
- ``cfg_clk`` comes from the chip's clock controller as core_clk divided by two, with rising edges aligned. The
  two clock pins may arrive up to 40 ps apart in either direction, and the block is timed with that skew, so the
  chip's clock tree must hold it at the pins.
- In scan shift both pins carry the tester's 100 MHz clock, with the same skew allowed.
- The insertion delay from each clock pin to the registers is in the Liberty view of the final run. The
  neighbours must meet the outside delays that the fft_engine specification (Timing budget) lists for each
  interface.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and released through a synchronizer
inside the block. Either may be asserted alone, and each must stay low, with its clock running, for the number of
cycles that the fft_engine interface (Resets) gives. A cfg reset alone returns the registers to their reset values
while a running transform finishes, so software must write the configuration again before it sets CTRL.enable.

A core reset alone drops the node out of its transform, and its partners then wait for flits that will never
come. After any core reset, software brings the machine back as follows.

1. Clear CTRL.enable on every engine that takes part in the transform.
2. Hold core_rst_n low on each of them. While its exch_ready is low, the router discards the flits queued for and
   from that node and forgets the credits of its port.
3. Drop any partial result at the result sinks, and restart the brick sources at beat 0 of a brick.
4. Wait until exch_ready is high on every engine. STATUS.core_reset_seen then reads 1.
5. Clear STATUS.core_reset_seen and STATUS.header_error, check the configuration, which a core reset leaves
   alone, set CTRL.enable and offer fresh bricks.

Every engine then counts transforms from 0 again, so their headers agree.

Router
======

The router must deliver a flit from node c to node c ^ (1 << k) along the header's axis, keep each of the twelve
channels in order, send only against credits and only while exch_ready is high, and give credits on exch_out_credit
for the slots it frees, all as the fft_engine interface (Exchange link) gives. For the throughput the
specification promises, it must return each partner flit at most 150 cycles after ours and turn a credit into a
flit within about 10 cycles (the fft_engine specification, Exchange link). A slower router stretches the rounds and
loses no data.

Pins and notch
==============

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west, north of the brick macros
     - brick_in, result_out
     - M4
   * - notch, vertical edge
     - exch_out_valid, exch_out_head, exch_out_data, exch_out_credit
     - M4
   * - notch, horizontal edge, eastern part
     - exch_in_valid, exch_in_head, exch_in_data, exch_in_credit, exch_ready
     - M5
   * - south, under the brick channel
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en, test_mode, scan_in, scan_out
     - M5
   * - south, under the south arm
     - axil_*
     - M5

Pin counts and spacing are in the fft_engine specification (Floorplan). The notch is kept free of cells, wires and
power on every layer, and the LEF must show it free of obstruction, so the router can be placed there. The block
uses every layer up to M9 over its own L, so nothing of the chip's routes across it.

Power
=====

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide at a 21.6 um pitch, over both arms of the L.
The chip connects its grid to them. The block holds static IR drop to 3% per rail measured from those pins, and
the chip's own drop up to the pins adds to it, so the chip's budget must leave room for both.

Deliverables
============

``make`` builds every view from a clean checkout into build/fft_engine/. The README gives the sign-off status and
the measured figures.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout
   * - LEF
     - the L-shaped abstract with pins, supply straps and obstructions
   * - Liberty
     - the timing model at the slow and fast corners
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - parasitics of the final layout
   * - SDC
     - the constraints of the modes func and shift
   * - power reports
     - idle, partial and full load at the typical corner, and stretched rounds once a run measures them
