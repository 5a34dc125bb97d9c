====================
fft_engine interface
====================

The engine has four working interfaces: the brick input and the result output toward charge spreading and force
interpolation, the exchange link to the torus router, and the AXI4-Lite registers. Every port is on core_clk except
the AXI4-Lite port, which is on cfg_clk. This document gives everything that can be seen at the ports and in the
registers, and the fft_engine specification gives the computation behind them.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 10 48

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - core_clk divided by two, rising edges aligned, 1,666 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - resets the core domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - resets the register domain, active low
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable and test enable of every clock gate, 0 in function
   * - ``test_mode``
     - in
     - 1
     - core_clk
     - 1 in scan test, where it holds both resets released, 0 in function
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - core_clk
     - eight scan chains, stitched after placement (scan_out is 0 in the RTL)
   * - ``brick_in_tvalid``, ``brick_in_tready``, ``brick_in_tdata[127:0]``, ``brick_in_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - core_clk
     - brick input, AXI4-Stream, four points a beat
   * - ``result_out_tvalid``, ``result_out_tready``, ``result_out_tdata[127:0]``, ``result_out_tlast``
     - out, in, out, out
     - 1, 1, 128, 1
     - core_clk
     - result output, AXI4-Stream, four points a beat
   * - ``exch_out_valid``, ``exch_out_head[7:0]``, ``exch_out_data[127:0]``
     - out
     - 1, 8, 128
     - core_clk
     - flits to the router
   * - ``exch_out_credit[11:0]``
     - in
     - 12
     - core_clk
     - one pulse per router slot freed for our flits, one bit a channel
   * - ``exch_in_valid``, ``exch_in_head[7:0]``, ``exch_in_data[127:0]``
     - in
     - 1, 8, 128
     - core_clk
     - flits from the router
   * - ``exch_in_credit[11:0]``
     - out
     - 12
     - core_clk
     - one pulse per credit we grant, one bit a channel
   * - ``exch_ready``
     - out
     - 1
     - core_clk
     - the exchange port is out of reset
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_awprot[2:0]``
     - in, out, in, in
     - 1, 1, 12, 3
     - cfg_clk
     - AXI4-Lite write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - AXI4-Lite write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - AXI4-Lite write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_arprot[2:0]``
     - in, out, in, in
     - 1, 1, 12, 3
     - cfg_clk
     - AXI4-Lite read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - AXI4-Lite read data

A point is 32 bits, with the real part in bits 15:0 and the imaginary part in bits 31:16, both Q1.15 in two's
complement. A beat or a flit carries four points, point 0 in bits 31:0 up to point 3 in bits 127:96.


Brick input and result output
=============================

Both streams follow the AXI4-Stream handshake: a beat moves in a cycle in which tvalid and tready are both high,
and a source that has raised tvalid holds it and its data until the beat moves.

A brick is 128 beats. Beat j carries the local points 4j to 4j+3, where the local index is 64 z + 8 y + x and the
global point that each local index holds is given in the fft_engine specification (Sharing the grid). tlast marks
beat 127. The engine counts beats, so the 128th beat ends the brick whatever tlast says, and tlast on another beat
or missing on beat 127 sets STATUS.brick_length_error. brick_length_error sets at the third core_clk edge after the
edge that takes the beat. A beat that waits in the port's buffer (below) is judged only when a pair is free for it.
brick_in_tready is high only while a pair is free for loading, CTRL.enable is set and the core domain is out of
reset, with the one exception below. It falls within two core_clk cycles of enable being cleared, and a beat taken
in those cycles belongs to the brick as usual. At most one brick waits loaded, and the next one is taken once that
brick's transform has started and a pair is free.

brick_in_tready follows the load permission one cycle late, so it may stay high for up to three beats after the
last beat of a brick, even when no pair is free for the next one. Those beats, the first of the next brick, wait in
the port's buffer (the pin register and two slots) until a pair is free for loading, and then go in as beats 0 to 2
of that brick. No beat is lost.

A result is 128 beats in the same local order, with tlast on beat 127, and results leave in the order in which
their transforms ran. result_out_tvalid can be low between beats of a result. Back-pressure on result_out_tready
can last any time. It holds the finished result in its pair, and it stops a later transform only when no pair is
free for it.


Exchange link
=============

Flits and headers
-----------------

A flit is one cycle with exch_out_valid (or exch_in_valid) high, with the header and data valid in that cycle. At
most one flit crosses in each direction a cycle, and there is no ready signal, because credits alone govern the
flow. The data are two partner words, the first in bits 63:0 and the second in bits 127:64, packed as the
fft_engine specification (Flit packing) gives. A round sends 64 flits on one channel. exch_in_head and exch_in_data
are ignored in a cycle without exch_in_valid and may carry anything.

======  ==========  ====================================================================================
bits    field       meaning
======  ==========  ====================================================================================
1:0     k           coordinate bit in which sender and receiver differ
3:2     axis        0 x, 1 y, 2 z (3 is never sent)
4       inverse     1 for an inverse transform
7:5     sequence    number of transforms started since the core domain left reset, modulo 8, from 0
======  ==========  ====================================================================================

The router delivers a flit from node c to the node c ^ (1 << k) along the header's axis. Bits 3:0 name the
channel, axis x 4 + k, so channels 0 to 3 belong to x, 4 to 7 to y and 8 to 11 to z, and the k = 3 channels are
used only on axes with 16 nodes. Each channel has exactly one sender at each receiver, the partner that differs
in bit k on that axis, and the router keeps a channel's flits in order. For example, the first y round of a
forward transform on 8 nodes an axis, in the node's fourth transform, sends headers 0x66 (sequence 3, forward, y,
k = 2).

Sending
-------

The engine keeps one credit count per channel, which starts at zero when the core domain leaves reset. A cycle
with exch_out_credit[ch] high adds one credit to channel ch, and several channels may pulse in the same cycle.
Each flit sent on ch uses one credit, and the engine sends on ch only while its count is above zero. A channel
holds up to 31 credits, so the router must never have more than 31 credits given and not yet used on one channel.
Flits leave in order from one transmit FIFO, so a flit that waits for credit also holds back the flits behind it.

A credit pulse in cycle t on channel ch overflows when the channel already holds 31 credits, that is, when the
pulses counted on ch before cycle t, less the flits sent on ch in cycles up to and including t, number 31. A flit
that leaves in cycle t + 1 does not make room for it, since the router gave the pulse before it saw that flit. The
engine does not count such a pulse. The channel keeps its 31 credits and goes on sending as before, so exactly 31
flits leave on it until the next counted pulse, and STATUS.credit_overflow is set at the second core_clk edge after
the edge that samples the pulse, as header_error is for a dropped flit. The router then counts one credit more on
that channel than the engine holds, until both are reset. Overflows on several channels in one cycle set the flag
once and leave each channel at 31 credits.

Receiving
---------

The router sends a flit only while exch_ready is high, and only on a channel on which it holds a credit from
exch_in_credit. Each flit uses one credit. The engine raises at most one bit of exch_in_credit in a cycle, each
high cycle being one credit. It grants credits only on the channel of an open round, which is a round whose buffer
half is free, so at most two rounds are open at a time. While both are open, the older round gets every credit that
it still needs before the newer one gets any, because the newer round's partner may be far behind, and credits
parked with it would keep out the flits that the lanes wait for. A credit given back for a dropped flit is granted
from the third cycle after the one in which the flit is at the port, and the pulse before it may still go to the
newer round. It keeps the credits outstanding plus the flits waiting in its receive FIFO at 8 or fewer, and it
grants a round at most 64 credits plus one for each dropped flit of that round that used a credit. Credits come
back one by one as flits are written into the exchange macros, so the credit rate never exceeds the rate at which
the macros absorb data.

The receiver compares the whole header with the round that it expects on the flit's channel.

- A flit that matches, on a channel with a credit outstanding, is taken. Flit f of a round becomes words 2f and
  2f+1 of that round.
- A flit on a channel with an open round and a credit outstanding, but with a wrong sequence or direction, is
  dropped. It sets STATUS.header_error, its header goes to BAD_HEADER, and its credit is granted again.
- A flit on a channel with no open round, or with no credit outstanding, is dropped and flagged in the same way,
  with no credit given back.

A dropped flit is never written.

exch_ready
----------

exch_ready is low while the core domain is in reset. It falls as core_rst_n falls, without waiting for a clock
edge, and exch_in_credit and exch_out_valid fall with it, because all three are ANDed with the synchronized reset.
It rises at the third rising edge of core_clk after core_rst_n rises (one more if core_rst_n rises within the
synchronizer's setup window). The first two edges pass through the reset synchronizer, and the third loads the
ready register.

The ports leave reset one edge before exch_ready rises, so the edge that raises exch_ready already samples
exch_in_valid and exch_out_credit. A credit pulse in the cycle that ends at that edge, the last one in which
exch_ready reads low, or in any later cycle, is counted. A flit in that cycle or later is registered and checked
against the open rounds like any other. Until a transform starts none is open, so such a flit is dropped and
flagged (header_error, BAD_HEADER). Flits and credit pulses in earlier cycles are ignored.

The router must therefore drive no flit and no credit pulse in any cycle in which exch_ready is low, the last
one included. While exch_ready is low it must also forget every credit that this engine granted, clear its own
record of credits that it gave the engine, and discard the flits queued for this node and from it. After
exch_ready rises the router gives one exch_out_credit pulse for each slot that it has free for this node's flits,
up to the 31 credits that a channel holds. A router with more free slots than that on a channel holds the extra
pulses back until the engine's count has room, as flits use its credits. The engine grants receive credits afresh
when a transform opens its rounds.


Registers
=========

AXI4-Lite
---------

Addresses are 12-bit byte addresses of 32-bit registers, and address bits 1:0 and the prot signals are ignored.
Every response is OKAY. Unmapped addresses read 0 and ignore writes. The port takes one write and one read at a
time. awready and wready stay low from the handshake of their channel until the write's response has been
accepted, and arready stays low until the read data have been accepted. Otherwise, outside a cfg reset, they are
high, so a request is accepted in the cycle in which it is presented. The write address and data may arrive in
either order or together, and the read and write channels are independent.

A write takes effect at the cfg_clk edge that raises BVALID, which is the edge after both its address and data have
arrived. Strobes are honoured byte by byte. A field changes only when the strobe of its byte is set, so a write
with no strobe set changes nothing. A read returns the values that the registers hold in the cycle in which its
address is accepted, and RVALID rises at the next edge. Core-domain registers are read as they stand in the second
core_clk cycle of that cfg_clk cycle. A STATUS read accepted in the first cfg_clk cycle of a W1C write's BVALID
therefore returns the flag cleared, unless an event set it at the clear's edge or later.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 55 15

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x4646_5433 ("FFT3")
     -
   * - 0x004
     - CTRL
     - RW
     - [0] enable, [1] inverse
     - 0
   * - 0x008
     - AXIS_SIZE
     - RW
     - [1:0] x, [5:4] y, [9:8] z, each 0 for 4 nodes, 1 for 8, 2 for 16 and 3 invalid
     - 0x111
   * - 0x00C
     - NODE
     - RW
     - [3:0] x, [7:4] y, [11:8] z, this node's coordinates
     - 0
   * - 0x010
     - AXIS_ORDER
     - RW
     - [1:0] first, [3:2] second, [5:4] third axis, each 0 x, 1 y, 2 z
     - 0x24
   * - 0x014
     - SCALE
     - RW
     - [6:0] x, [14:8] y, [22:16] z, bit s of a field scales stage s of that axis (local stages first)
     - 0
   * - 0x018
     - STATUS
     - RO, W1C
     - [0] busy (RO), [1] config_error (RO), [8] header_error, [9] brick_length_error, [10] core_reset_seen,
       [11] credit_overflow, [12] transform_done (W1C; bit 12 from release 1.3)
     - 0, then 0x400
   * - 0x01C
     - DONE_COUNT
     - RO
     - [31:0] transforms finished since the core domain left reset, wrapping
     - 0
   * - 0x020
     - CYCLES
     - RO
     - [31:0] cycles of the last finished transform, counted as given below
     - 0
   * - 0x024
     - BAD_HEADER
     - RO
     - [7:0] header of the last dropped flit, [8] set once any flit has been dropped
     - 0

Bits not listed read 0. Byte 0 holds CTRL, the x and y fields of AXIS_SIZE and NODE, AXIS_ORDER and the x field
of SCALE. Byte 1 holds the z fields of AXIS_SIZE and NODE, the y field of SCALE and the W1C bits of STATUS, and
byte 2 holds the z field of SCALE. Scale bits above an axis's stage count are ignored.

CTRL to SCALE live in the cfg domain. STATUS.busy, the sticky flags, DONE_COUNT, CYCLES and BAD_HEADER live in
the core domain. config_error is computed from the cfg registers and is 1 when an AXIS_SIZE field is 3, when
AXIS_ORDER is not an arrangement of 0, 1 and 2, or when a NODE coordinate is not below its axis's node count (for
example NODE.x = 8 with AXIS_SIZE.x = 1, 8 nodes). header_error, brick_length_error and credit_overflow set on
the events above.
core_reset_seen sets in the first cycle after the core domain leaves reset, so STATUS reads 0x400 after power-up.
transform_done sets at the edge at which DONE_COUNT counts a finished transform, which is also the edge at which
busy falls, so a STATUS read that returns busy 0 after a transform returns transform_done 1. Software clears it
and polls it instead of keeping DONE_COUNT's last value.
Writing 1 to a W1C bit clears it and writing 0 leaves it. BAD_HEADER takes a dropped flit's header at the edge at
which header_error sets. Clearing header_error leaves BAD_HEADER as it is, and only a core reset clears
BAD_HEADER.

CYCLES counts core_clk cycles from the one in which the first group of the transform is in the sequencer's issue
register (cycle 0 of the lane pipeline in the fft_engine specification) to the first cycle after the edge at which
its last result word is written into the macros, both included. A transform of one group, in the issue register in
cycle 0 and written at the edge that ends cycle 9, would read 11. Every idle issue slot in between counts. CYCLES
and DONE_COUNT take their new values, and busy falls, at the edge that ends the last counted cycle. busy rises at
the edge at which the transform starts, so the drain of the result is not included.

Transforms
----------

A transform starts when busy is 0, CTRL.enable is 1, config_error is 0, a brick is loaded and a pair is free. It
copies CTRL.inverse, AXIS_SIZE, NODE, AXIS_ORDER and SCALE at that moment and uses them to its end, and its flits
carry the sequence number of that start. Clearing CTRL.enable lets a running transform finish and its result
drain. No new transform starts, and loading pauses, so that a brick in the middle of its load resumes with its
next beat when enable is set again.


Resets
======

Each reset asserts at once and is released through a two-flop synchronizer in its own domain, at the second
rising edge of its clock after the port rises. Every flop behind the synchronizer resets synchronously, so a reset
must be held low for at least four cycles of its domain's clock with the clock running. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
----------------

While core_rst_n is low the sequencer, lanes, stream ports, exchange ports, sticky flags and counters are held
in reset, and the following hold from the moment core_rst_n falls to the release.

- brick_in_tready, result_out_tvalid, exch_out_valid and exch_ready are low, and exch_in_credit is all zero.
- A brick in the middle of its load is lost, and the next beat taken after release is beat 0 of a new brick.
- A result in the middle of its drain stops without tlast, and the sink must drop it.
- The registers on cfg_clk keep their values, and AXI4-Lite accesses go on. From the first core_clk edge of the
  reset, STATUS reads busy 0 and every sticky flag 0, while config_error still follows the cfg registers, and
  DONE_COUNT, CYCLES and BAD_HEADER read 0. core_reset_seen sets after release.

After release the engine waits for a fresh brick, and its sequence number starts again at 0. What keeps flits from
before the reset out of the new transform is the router, which discards the flits queued for and from this node
while exch_ready is low. The sequence number can't guarantee it alone. It restarts at 0, so a stale flit is caught,
dropped and flagged only when the number of the transform that sent it differs, modulo 8, from that of the
transform now running. After a reset in the first transform since power-up, for example, stale partner flits and
the new transform's flits both carry sequence 0, and a stale flit that reached the engine would be taken as data.
Every engine that takes part in a transform must therefore be stopped and reset together before the next transform
(the Integration notes give the sequence).

Cfg reset alone
---------------

While cfg_rst_n is low the registers return to their reset values and every AXI4-Lite ready and valid output is
low. A transaction in progress is dropped without a response, so the master must be reset with the port. The core
domain keeps running. A running transform finishes with the configuration that it copied and its result drains,
STATUS flags and counters keep their values, and a brick in the middle of its load pauses, because enable is now 0.
No new transform starts until software has written the configuration again and set enable.

First cycle after a reset
-------------------------

- AXI4-Lite: awready, wready and arready are high in the first cfg_clk cycle after release, so a request
  presented then, or held since the reset, is accepted in that cycle.
- Brick input: brick_in_tready rises a few cycles after the core release, once a pair is loading and enable is
  set. A beat offered earlier waits.
- Exchange: flits and credit pulses are taken from the last cycle before exch_ready rises, as described under
  exch_ready.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - register write during a transform
     - The running transform keeps the values that it copied at its start. The write affects the next one.
   * - write and start in the same cycle
     - The transform uses the new value if it starts at or after the edge that raises the write's BVALID, and the
       old one otherwise. The start is not seen at a port, so the order is free. Software that must control it
       clears enable, waits for busy 0, writes and sets enable again.
   * - read and write of one register
     - A read whose address is accepted before the first cycle of the write's BVALID returns the old value. One
       accepted in that cycle or later returns the new value. A read presented in the same cycle as the write's
       address and data is accepted in that cycle, one edge before the write takes effect, so it returns the
       old value.
   * - W1C clear and a new event of the same flag
     - The clear reaches the core domain as a pulse of one cfg_clk cycle, which is two core_clk cycles, and acts
       at the first core_clk edge after the cfg_clk edge that raises the write's BVALID. The flag of a dropped
       flit, or of a credit overflow, is set at the second core_clk edge after the edge that
       samples the flit or the pulse at the port. An event set at the clear's edge or later stays, since the
       event wins over a clear at the same edge, so a flit sampled one core_clk edge before that cfg_clk edge
       leaves header_error set, and an overflowing pulse sampled then leaves credit_overflow set. A transform that
       finishes at the clear's edge or later leaves transform_done set. Only events set before the clear's edge are
       cleared, and a STATUS read accepted before the first cycle of BVALID returns the flags as they were.
   * - cfg reset during a W1C write
     - A write that the reset drops before the edge that would raise BVALID clears nothing. The flags keep their
       values, since they live in the core domain.
   * - two flits dropped before BAD_HEADER is read
     - BAD_HEADER holds the later one.
   * - CTRL.enable cleared while a brick loads
     - brick_in_tready falls and the load pauses. The rest of the brick is taken after enable is set again.
   * - brick offered while the load pair is busy or no pair is free
     - brick_in_tready stays low and the source holds the beat until a pair frees, apart from the up to three
       beats taken just after a brick ends (see Brick input and result output).
   * - result held back while the next transform finishes
     - The finished result waits in its pair. The transform after it starts only when a pair is free.
   * - credit pulse and flit sent on the same channel in one cycle
     - The count ends unchanged.
   * - credit pulses on several channels in one cycle
     - Each channel gains one credit.
   * - credit pulse on a channel that holds 31 credits
     - The pulse is not counted and sets STATUS.credit_overflow, also when a flit leaves on that channel in the
       next cycle. The flit still uses a credit, so the channel then holds 30.
   * - credit overflows on several channels in one cycle
     - Each channel keeps 31 credits, and credit_overflow is set once.
   * - flit in and credit pulse out (or credit in and flit out) in one cycle
     - Independent.
   * - flit on a channel whose round has no free buffer half
     - Only possible without a credit. It is dropped and flagged, with no credit given back.
   * - receiver write and lane read on one exchange macro
     - The lanes read and the write waits for a cycle in which they don't. Nothing is seen at the ports.
   * - read and write on one brick macro
     - Never happen, because issue stops at every stage turn. The macro wrapper asserts it.
   * - core reset during a transform
     - As described under Core reset alone. Partners hang until they are reset too.
   * - cfg reset during a transform
     - As described under Cfg reset alone.
   * - access in the first cycle after a reset
     - As described under First cycle after a reset.


Releases
========

This document describes release 2.0, the 1.2 GHz grade, whose core_clk runs at 833 ps and cfg_clk at 1,666 ps.
Releases 1.0 to 1.3 run them at 889 and 1,778 ps. The five releases have the same ports and register map, and
differ only in the clock periods, in the handling of a credit overflow and in STATUS bit 12.

=======  ====================  ==========================================================  =====================
release  commit                credit overflow                                             STATUS.transform_done
=======  ====================  ==========================================================  =====================
1.0      0af8de1 (tag v1.0)    STATUS bit 11 reads 0. An overflowing pulse is counted, so  bit 12 reads 0
                               the channel's count wraps to 0, the channel loses 32
                               credits and the transform hangs in its next round.
1.1      12afd4a               as described above, made as an ECO on release 1.0's layout  bit 12 reads 0
1.2      c6d9973               as described above, in the RTL                              bit 12 reads 0
1.3      c7806b1               as in release 1.2                                           as described above,
                                                                                           a metal-only ECO on
                                                                                           release 1.2's layout
2.0      9509bd8               as in release 1.2                                           as described above,
                                                                                           in the RTL
=======  ====================  ==========================================================  =====================
