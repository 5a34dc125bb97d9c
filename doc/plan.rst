========================
fft_engine specification
========================

The fft_engine computes one node's share of a distributed 3D FFT for the long-range electrostatics of the
molecular-dynamics node ASIC. The machine has 512 nodes in an 8x8x8 torus, one engine per node, and each node
holds an 8x8x8 brick of the 64^3 grid. A transform runs the three axes in a configured order. On an axis with P
nodes (4, 8 or 16) a line has N = 8P points, so every axis has three local radix-2 stages followed by log2 P
exchange rounds. In a round the node trades half its brick with one partner over the torus router and computes
its half of the butterflies.

Two butterfly lanes each finish one butterfly a cycle, so a stage of 256 butterflies takes 128 cycles. Three
pairs of 128x64 macros hold bricks and two more hold partner data. The block ran at 1.125 GHz in ASAP7 up to
release 1.3, and release 2.0 is its 1.2 GHz grade (section Release 2.0). It is implemented flat and is handed to chip integration as one hard macro. What is seen at the ports and registers is
specified in the fft_engine interface, and the bit-exact model in model/ is the executable form of the rules below.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 48 15

   * - module (one per file)
     - job
     - logic cells (estimate)
   * - ``fft_lane`` (``u_lane0``, ``u_lane1``)
     - complex multiply by the twiddle, add and subtract at full width, scale, round half to even, saturate
     - 2 x 7,500
   * - ``fft_twiddle``
     - one twiddle a lane a cycle from a one-eighth-wave table
     - 1,500
   * - ``fft_sequencer``
     - axis order, stage and round walk, issue order, pair roles, issue stops
     - 4,000
   * - ``fft_xbar``
     - eight macros to the lane inputs, lane outputs to the write pair and the transmitter
     - 6,000
   * - ``fft_exch_tx``, ``fft_exch_rx``
     - flit assembly, transmit FIFO and credits, receive FIFO, header check, credit grants
     - 6,000
   * - ``fft_stream_in``, ``fft_stream_out``
     - brick load into the free pair, result drain
     - 2,500
   * - ``fft_regs``
     - AXI4-Lite registers on cfg_clk
     - 1,500
   * - ``sram_128x64``, ``clock_gate``, ``reset_sync``
     - wrappers around fakeram7_128x64, the ICG cell and the reset synchronizer
     -

The logic comes to about 37,000 cells. Taps, clock buffers and repair bring the placed count to about 45,000,
against the 48,000 of the requirements. One lane instead of two is the fallback if the first synthesis lands far
over the estimate, and its cycle count is given under Throughput. Nothing is added to reach a size.


Sharing the grid
================

A point is complex with Q1.15 parts in two's complement, so a part v stands for v / 32768. Along an axis with P
nodes, the node at coordinate c holds the points c, c + P, c + 2P and so on of every line through its brick. Local
index l (0 to 7) on that axis holds global point g = c + P * l. This cyclic share is what lets the three local
stages come first (review finding R1). A brick point has local index i = 64 z + 8 y + x, so the three local bits
of the x axis are index bits 0 to 2, those of y bits 3 to 5 and those of z bits 6 to 8. On node (cx, cy, cz) the
brick point (x, y, z) holds grid point (cx + Px x, cy + Py y, cz + Pz z) before a forward transform.

We describe every stage through the n = log2 N bits of a point's position g on its axis. Some of these bits are
held by the three local index bits of the axis, which we call slots 0, 1 and 2, and the rest by the p = log2 P
bits of the node coordinate. The mapping table L gives, for each slot u, the position bit L[u] that it holds, and
C gives, for each coordinate bit k, the position bit C[k]. Before a forward transform every axis is in its natural
state L = [p, p+1, p+2], C = [0, ..., p-1], which is the cyclic share.

After a forward transform position g holds frequency X[bitrev_n(g)], and every axis ends with C[k] = 3 + k, so
node c holds positions 8c to 8c + 7, a contiguous block of bit-reversed frequencies. The inverse expects exactly
that arrangement and returns the natural state.

.. list-table:: Global index of local index l = (l2 l1 l0) on node c
   :header-rows: 1

   * - P
     - N
     - rounds
     - natural L, C
     - before a forward
     - L, C after a forward
     - after a forward
   * - 4
     - 32
     - 2
     - [2,3,4], [0,1]
     - x[c + 4 l]
     - [2,0,1], [3,4]
     - X[bitrev5(8c + 4 l0 + l1 + 2 l2)]
   * - 8
     - 64
     - 3
     - [3,4,5], [0,1,2]
     - x[c + 8 l]
     - [0,1,2], [3,4,5]
     - X[bitrev6(8c + l)]
   * - 16
     - 128
     - 4
     - [4,5,6], [0,1,2,3]
     - x[c + 16 l]
     - [1,2,0], [3,4,5,6]
     - X[bitrev7(8c + 2 l0 + 4 l1 + l2)]

For example, with 8 nodes the node at c = 5 starts with x[5], x[13], ..., x[61] at l = 0 to 7 and ends with
X[5], X[37], X[21], X[53], X[13], X[45], X[29], X[61]. The three axes are independent, so each takes its own row
of this table.


Arithmetic
==========

Every stage of both directions applies the same butterfly to a pair (a, b) with twiddle w and stage scale s
(0 or 1)::

   p  = w b                        complex product at full width
   A  = a 2^15 + p,  B = a 2^15 - p
   A' = sat16(round(A / 2^(15+s))),  B' = sat16(round(B / 2^(15+s)))   for each part

Rounding is to nearest with ties to even, and sat16 clamps to [-32768, 32767]. A' goes to the position whose pair
bit is 0 and B' to the one whose pair bit is 1. Each part of p lies within 2^31 - 2^15, so it fits 32 bits, and A
and B lie within 3 x 2^30 and fit 33 bits. Nothing is rounded before the final shift. For example, with s = 0 a
part of A of 49,152 (1.5 x 2^15) gives 2, 16,384 gives 0, -16,384 gives 0 and -49,152 gives -2. With a = b = w =
(32767, 0) and s = 0 the real part of A is 2,147,385,345, about 65,533 after the shift, and saturates to 32,767.

Twiddles
--------

The forward uses W_N^e = cos(2 pi e/N) - j sin(2 pi e/N) and the inverse its conjugate. The generator works in
e128 = e 128/N, the angle in units of 2 pi/128, which covers lines of 32 to 128 points. Each part is
clamp(round_half_away(32768 v), -32768, 32767), where v is the exact cosine or sine (exactly 0, 1 or -1 at the
quarter turns). So +1 is held as 32,767 and -1 as -32,768 (review finding R8).

.. list-table:: Quarter turns (real, imaginary)
   :header-rows: 1

   * - e128
     - forward
     - inverse
   * - 0
     - (32767, 0)
     - (32767, 0)
   * - 32
     - (0, -32768)
     - (0, 32767)
   * - 64
     - (-32768, 0)
     - (-32768, 0)
   * - 96
     - (0, 32767)
     - (0, -32768)

The value -32,768 is needed. With W = -j held as (0, -32767), the butterfly a = 0, b = (0, 30000) gives
29,999 where the exact product gives 30,000. The inverse must still give +j as 32,767, because the 16-bit
negation of -32,768 is -32,768 again. The generator therefore applies signs to magnitudes and maps a magnitude of
32,768 to 32,767 when positive.

The table holds round(32768 cos(2 pi k/128)) and round(32768 sin(2 pi k/128)) for k = 0 to 16.

======  =======  ======  ======  =======  ======  ======  =======  ======
k       cos      sin     k       cos      sin     k       cos      sin
======  =======  ======  ======  =======  ======  ======  =======  ======
0       32768    0       6       31357    9512    12      27246    18205
1       32729    1608    7       30853    11039   13      26320    19520
2       32610    3212    8       30274    12540   14      25330    20788
3       32413    4808    9       29622    14010   15      24279    22006
4       32138    6393    10      28899    15447   16      23170    23170
5       31786    7962    11      28106    16846
======  =======  ======  ======  =======  ======  ======  =======  ======

For e128 = 32q + r (quadrant q, r from 0 to 31) the generator reads k = r when r <= 16 and k = 32 - r otherwise,
and swaps cosine and sine when exactly one of r > 16 and q odd holds. The real part is negative in quadrants 1 and
2, and the imaginary part is negative in quadrants 0 and 1 for the forward and in quadrants 2 and 3 for the
inverse. For example, e128 = 40 gives (-12540, -30274) forward and (-12540, 30274) inverse. Because rounding half
away from zero is symmetric, the folded table gives exactly the rule above at all 128 angles.


Stage order
===========

Forward
-------

The forward takes natural order in and gives bit-reversed order out, with the multiply-first butterfly above.
Stage s (0 to n-1) pairs position bit n-1-s. The twiddle of a pair comes from the bit-reversed number of the block
of 2^(n-s) positions that it lies in::

   e128 = (64 >> s) * bitrev_s(g >> (n - s))

where g is the position of the a point and bitrev_s reverses s bits (e128 = 0 at s = 0). In the natural state
stages 0, 1 and 2 pair the position bits held by slots 2, 1 and 0, so they are local. Stage 3 + r is round r,
which pairs coordinate bit k = p-1-r and uses slot m = (2 - r) mod 3.

The textbook decimation in frequency computes (a + b, (a - b) w) and can't run on these lanes (review case S6).
This form gives the same spectrum with the multiplication first. For an 8-point line with only x[5] = 1, stage 0
(w = 1) leaves 1 at position 1 and -1 at position 5, stage 1 leaves 1, 1, -1, -1 at positions 1, 3, 5, 7, and
stage 2 leaves W8^(5k) at position bitrev3(k) for every k, which is the DFT. With the DIF twiddle W8^1 on the
pair (1, 5) in stage 0, position 1 would hold W8^1 instead of 1 and every even frequency would come out turned by
45 degrees.

Inverse
-------

The inverse is decimation in time from the forward's output order. Stage s pairs position bit s, with the
conjugate twiddle of::

   e128 = (g mod 2^s) * (64 >> s)

In the forward's final state position bits 0 to 2 sit in the slots, so stages 0 to 2 are local again. Round r
pairs coordinate bit k = r and uses the slot m that holds position bit k at that point.

Rounds
------

A round (coordinate bit k, slot m) on the node at coordinate c works as follows.

- The node keeps the points whose slot-m bit equals c_k and sends the others to the partner c ^ (1 << k) on the
  same axis. It receives the partner's points at the same local indices.
- Each butterfly takes its a point from the node whose c_k is 0, so the own point is a when c_k = 0 and b
  otherwise. The round's pair bit is C[k], and the a point's position has it at 0.
- A' goes to the local index with slot-m bit 0 and B' to the one with slot-m bit 1.
- Then L[m] and C[k] swap.

The forward's choice of m makes the inverse's first three stages local, and the inverse's choice brings every
axis back to the natural state. Scale bit s of an axis applies to its stage s, local stages first.

.. list-table:: Stage order on one axis, with L and C as they stand before each stage
   :header-rows: 1

   * - P
     - stage
     - forward pair bit
     - forward slot or (k, m)
     - forward L, C
     - inverse pair bit
     - inverse slot or (k, m)
     - inverse L, C
   * - 4
     - 0, 1, 2
     - 4, 3, 2
     - slots 2, 1, 0
     - [2,3,4], [0,1]
     - 0, 1, 2
     - slots 1, 2, 0
     - [2,0,1], [3,4]
   * - 4
     - 3
     - 1
     - (1, 2)
     - [2,3,4], [0,1]
     - 3
     - (0, 1)
     - [2,0,1], [3,4]
   * - 4
     - 4
     - 0
     - (0, 1)
     - [2,3,1], [0,4]
     - 4
     - (1, 2)
     - [2,3,1], [0,4]
   * - 8
     - 0, 1, 2
     - 5, 4, 3
     - slots 2, 1, 0
     - [3,4,5], [0,1,2]
     - 0, 1, 2
     - slots 0, 1, 2
     - [0,1,2], [3,4,5]
   * - 8
     - 3
     - 2
     - (2, 2)
     - [3,4,5], [0,1,2]
     - 3
     - (0, 0)
     - [0,1,2], [3,4,5]
   * - 8
     - 4
     - 1
     - (1, 1)
     - [3,4,2], [0,1,5]
     - 4
     - (1, 1)
     - [3,1,2], [0,4,5]
   * - 8
     - 5
     - 0
     - (0, 0)
     - [3,1,2], [0,4,5]
     - 5
     - (2, 2)
     - [3,4,2], [0,1,5]
   * - 16
     - 0, 1, 2
     - 6, 5, 4
     - slots 2, 1, 0
     - [4,5,6], [0,1,2,3]
     - 0, 1, 2
     - slots 2, 0, 1
     - [1,2,0], [3,4,5,6]
   * - 16
     - 3
     - 3
     - (3, 2)
     - [4,5,6], [0,1,2,3]
     - 3
     - (0, 2)
     - [1,2,0], [3,4,5,6]
   * - 16
     - 4
     - 2
     - (2, 1)
     - [4,5,3], [0,1,2,6]
     - 4
     - (1, 0)
     - [1,2,3], [0,4,5,6]
   * - 16
     - 5
     - 1
     - (1, 0)
     - [4,2,3], [0,1,5,6]
     - 5
     - (2, 1)
     - [4,2,3], [0,1,5,6]
   * - 16
     - 6
     - 0
     - (0, 2)
     - [1,2,3], [0,4,5,6]
     - 6
     - (3, 2)
     - [4,5,3], [0,1,2,6]

The transform runs the axes in the order of the AXIS_ORDER register, with the forward expecting every axis in
its natural state and the inverse every axis in the forward's final state. model/schedule.py (axis_stages) gives
the same tables.

Worked example, 8 nodes
-----------------------

Take the x axis of the node at cx = 5 (c2 c1 c0 = 101) with 8 nodes, so n = 6, and write x0, x1, x2 for the local
bits. Substituting the tables into the exponent rules gives these stages.

.. list-table::
   :header-rows: 1

   * - stage
     - forward: keeps, partner
     - forward e128
     - inverse: keeps, partner
     - inverse e128
   * - 0
     - local, pairs x2
     - 0
     - local, pairs x0
     - 0
   * - 1
     - local, pairs x1
     - 32 x2
     - local, pairs x1
     - 32 x0
   * - 2
     - local, pairs x0
     - 16 x2 + 32 x1
     - local, pairs x2
     - 16 x0 + 32 x1
   * - 3
     - x2 = 1, node 1
     - 8 x2 + 16 x1 + 32 x0
     - x0 = 1, node 4
     - 8 x0 + 16 x1 + 32 x2
   * - 4
     - x1 = 0, node 7
     - 4 c2 + 8 x1 + 16 x0 + 32 x2
     - x1 = 0, node 7
     - 4 c0 + 8 x1 + 16 x2 + 32 x0
   * - 5
     - x0 = 1, node 4
     - 2 c2 + 4 c1 + 8 x0 + 16 x2 + 32 x1
     - x2 = 1, node 1
     - 2 c0 + 4 c1 + 8 x2 + 16 x0 + 32 x1

In a round the coordinate bits in the exponent are those of the a point's node, which has the round's bit at 0.
In forward round 0 node 5 keeps its points with x2 = 1. The point at x = 5 has position 5 + 8 x 5 = 45, which has
pair bit 2 set, so it is the b point, and its a point (position 41) arrives from node 1 at the same local index.
The twiddle is e128 = 8 + 32 = 40, which is W64^20 and (-12540, -30274). A' (position 41) goes to x = 1 and B'
(position 45) to x = 5. With L = [3,4,2] and C = [0,1,5] after the swap, x = 1 on node 5 is indeed position
8 + 1 + 32 = 41. Node 1 meanwhile keeps x2 = 0 and computes the pairs (9, 13) and so on.


Memories and bank map
=====================

The six brick macros form three pairs, ``u_brick0_ram0/ram1`` to ``u_brick2_ram0/ram1``, which rotate through
three roles: read pair, write pair, and load and drain. The read and write pairs swap after every stage. When a
transform ends, the pair that holds its result becomes the drain pair, the other one becomes free, and the next
transform takes the loaded pair as its first read pair and a free pair as its first write pair.

A 64-bit word holds two points. Brick point i lives in macro ram[parity(i)] of its pair, where parity is the XOR
of the nine index bits, at word address i[8:2], in half i[1] (half 0 is bits 31:0). A word therefore holds points
i and i ^ 3, for example 45 and 46 in ram0 at address 11. Butterfly partners differ in one index bit, so they lie
in different macros. Every local stage reads one word from each macro of its read pair, and every stage writes one
word to each macro of its write pair. A stream beat j carries points 4j to 4j+3. Its points 4j and 4j+3 form
the word at address j of ram[parity(j)], and 4j+1 and 4j+2 the word at address j of the other macro.

The two exchange macros ``u_exch0`` and ``u_exch1`` hold partner points. Rounds are numbered g from 0 across the
whole transform, and round g uses buffer half g mod 2. Word n of a round, counted in arrival order, goes to
u_exch[n[0]] at address {g mod 2, n[6:1]}. A round stage reads word n in its cycle n, so the lanes read one
exchange macro while the receiver writes the other. Splitting by round alone would make the lanes and the
receiver meet on one single-port macro every cycle (review finding R4).

The macros are single-port and a read and a write can't share a cycle. Every wrapper asserts that its read and
write requests never meet (review finding R2). Roles never overlap, so the load writes and drain reads never meet
the lanes' accesses.


Issue order and flits
=====================

Groups
------

The sequencer issues one group a cycle, four points and two butterflies. For a stage whose pair bit is index bit
t with T = 1 << t, a group is:

- for t not x0 or x1: {b, b^3, b|T, (b^3)|T}, where the base b has bits t and 1 clear. Lane 0 takes (b, b|T) and
  lane 1 takes (b^3, (b^3)|T).
- for t = x0: the x-quad 4q to 4q+3, with lane 0 on (4q, 4q+1) and lane 1 on (4q+2, 4q+3).
- for t = x1: the same quad, with lane 0 on (4q, 4q+2) and lane 1 on (4q+1, 4q+3).

Each group reads at most one word from each macro and writes exactly one full word to each macro of the write
pair. In a round, group n is partner word n (lo, hi). Lane 0 takes the butterfly of lo and lane 1 that of hi,
each with the own point at the same index, and the results go to the two indices that differ in the round's slot
bit.

Issue order
-----------

A 7-bit group counter runs from 0 to 127, and each counter bit drives one index bit of the base. The free bits
are index bits 2 to 8 for t = x0 or x1, and otherwise bits 0 and 2 to 8 without t. Counter bits 0 to 6 take them
in this order:

- x axis: ascending. A round whose pair bit is x2 also inverts index bit 0 of every base.
- y and z axes, in the local stage just before the first round: counter bit 0 drives that round's slot bit,
  counter bit 1 the axis's third bit (neither t nor that slot bit), and the rest ascending.
- y and z axes, in a round: counter bit 0 drives the previous stage's pair bit, counter bit 1 the axis's third bit,
  and the rest ascending.
- y and z axes, other local stages: ascending.

model/schedule.py (counter_map, stage_bases) is the reference. With this order a round stage takes its partner
words exactly in the order in which the partner sends them, and every stage before a round sends evenly, one word
a group on average and never more than two words behind. The model check shows both for every stage of every size
and direction. Where the butterflies of a stage are all kept or all sent, counter bit 0 alternates the two kinds.

Flit packing
------------

In the stage before a round, an output point is sent when its bit in the next round's slot is not the node's kept
value for that round. Sent points pair into words of the next round: for slot bit x0 the word is (i with x1 = 0,
i with x1 = 1), for x1 it is (i with x0 = 0, i with x0 = 1), and otherwise (i, i^3) with the point whose x1 is 0
low. A word is complete when both of its points have left the lanes, taking each group's outputs in the order
lane 0 A', lane 0 B', lane 1 A', lane 1 B', and words are numbered in that completion order. Flit f carries words
2f (bits 63:0) and 2f+1 (bits 127:64), each with its low point in the lower 32 bits. A round has 128 words in 64
flits. model/schedule.py (sent_words) is the reference.

For example, on y with 8 nodes and order x y z, the node at cy = 2 (c2 = 0) keeps y2 = 0 in the first y round and
sends y2 = 1 to the node at cy = 6. In its last local y stage (t = y0, counter bits driving y2, y1, x0, x2, z0,
z1, z2) group 0 is (0, 8), (3, 11), all kept, and group 1 is (32, 40), (35, 43), all sent, which completes words
(32, 35) and (40, 43). Flit 0 therefore has point 32 in bits 31:0, 35 in 63:32, 40 in 95:64 and 43 in 127:96.
Node cy = 6 sends (0, 3) and (8, 11) as its flit 0. In the round, node 2 takes word 0 = (0, 3) in its cycle 0,
with lane 0 on own point 0 as a and the partner's point 0 as b, writing A' to 0 and B' to 32. The y rounds are
g = 3 to 5, so word 0 goes to u_exch0 and word 1 to u_exch1, both at address 64.


Lane pipeline
=============

Cycles count from the one in which a group sits in the sequencer's issue register.

=====  ==================================================================================================
cycle  work
=====  ==================================================================================================
0      issue register drives the macro address and enable pins, the twiddle exponents enter fft_twiddle
1      macro read (output after the edge that starts cycle 1), crossbar select, operand registers in fft_xbar
2      partial products of the 16x16 multiplies, twiddle arrives from fft_twiddle
3      compression
4      products
5      complex combine
6      a 2^15 + p and a 2^15 - p at full width
7      shift, round half to even, saturate, lane output register
8      write crossbar, write registers and transmitter input
9      write registers drive the macro, which writes at the edge that ends cycle 9
=====  ==================================================================================================

The macro reads at the edge that ends cycle 0 and writes at the edge that ends cycle 9, so read to write is nine
cycles, or ten counted from the issue register. That meets the requirement's limit of ten. The lanes never stall.
Valid bits travel with the data, and each stage's clock gate and the isolation of each multiplier input come from
the valid bit of the stage before, registered once a lane so that no flop drives both lanes.


Issue stops
===========

Issue is the only place that stops. The sequencer holds its next group for these reasons and no others.

Stage turn
   The write pair of a stage is the read pair of the next, and the last group of a stage writes every macro of
   it. The first group of a stage therefore issues no earlier than ten cycles after the last group of the stage
   before, leaving nine idle issue slots. A read of a word still in the lanes can only happen at a stage turn,
   since within a stage the reads and writes go to different pairs, so this stop is also the whole hazard window.
   It sizes directly from the ten-cycle read-to-write latency (review finding R2).

Round wait
   Group n of a round stage issues only while the receiver counts more than n words of its round in the
   exchange macros (see Exchange link for when a word is counted).

Transmit room
   In a stage that sends, a group issues only while at least 12 of the 16 transmit FIFO slots are free. Up to 12
   groups are between the sequencer's decision and the FIFO (eleven in flight and the one deciding), and each
   completes at most one flit. The FIFO then never overflows, and withheld router credits stop issue instead.


Exchange link
=============

The port rules are in the fft_engine interface (Exchange link). Inside, the receiver follows the transform's round
list: for each axis in order, rounds r = 0 to p-1 with k = p-1-r forward or k = r inverse, numbered g from 0 across
the transform. At the start rounds 0 and 1 own the two buffer halves. When the lanes issue the last group of round
g, its half is released and round g + 2 takes it. Flits of a round that has no half yet wait in the router on their
own channel.

A flit that the receiver takes waits in the receive FIFO until its two words are in the macros, word 0 in u_exch0
and word 1 in u_exch1. The receiver writes a word only in a cycle in which the lanes don't read its macro, so the
lanes win that conflict and the receiver waits. In a round stage the lanes alternate between the two macros, so
each macro is free only every other cycle. The receiver therefore keeps two pointers into the FIFO, and word 0
of a later flit may be written in the same cycle as word 1 of the head flit. The word-0 pointer can run up to the
whole FIFO ahead, and the receiver gains ground whenever the lanes pause. A flit leaves the FIFO, frees its credit
and adds two to its round's count of words in the macros in the cycle in which its word-1 write is decided. Word 0
is written no later than word 1, which lands at the next edge, and a group that the new count lets issue reads its
macro one edge after that.

A round stage consumes one partner word a cycle, so the link carries one flit every two cycles, half its rate.
The 8-flit receive FIFO allows 8 credits in flight, which sustains that rate as long as each credit comes back
within 16 cycles. From a flit's arrival at our port to the credit that its write frees takes about 6 cycles, so
the router must turn a credit into a flit at our port within about 10 cycles (estimate). A slower router stretches
the rounds and loses nothing. On the transmit side, 4 of the 16 slots can hold flits that wait for credit before
issue stops, which covers about 8 cycles of credit delay at the send rate.

Credit overflow
---------------

``fft_exch_tx`` counts each channel's transmit credits in 5 bits, and the router may hold at most 31 credits given
and not yet used on a channel. A registered credit pulse (``credit_q``) on a channel whose count is 31 is not
added, whatever ``sent_q`` holds, so the count becomes 31 or, with a flit taken off in the same cycle, 30. The
router then holds 32 credits, so the pulse sets the channel's overflow term, also when a flit leaves in the same
cycle (review finding R14). The OR of the twelve terms is registered once in ``credit_overflow``. That register
puts the event as far from the port as the receiver's ``header_error``, so both flags set at the second core_clk
edge after the edge that samples the port, and a W1C clear treats both alike (review finding R15).

The sticky flag ``credit_overflow_flag`` sits with the other sticky flags behind the status clock gate, whose
enable includes the event and the clear. ``fft_regs`` holds the clear register ``clear_credit_overflow`` (a STATUS
write with bit 11 set), which joins the other clears in ``clear_pulse`` and in its own clock gate's enable, and
drives bit 11 of the STATUS read. The RTL's assertion checks that no count wraps either way.


Throughput and latency
======================

End to end is what the CYCLES register counts, from the cycle in which the first group of a transform is in the
issue register to the cycle just after its last result word is written (the fft_engine interface, Registers, gives
the exact rule). The requirement limits it to 2,800 cycles for a forward transform on 8 nodes an axis when the
router returns every partner flit at most 150 cycles after ours. Back-to-back transforms repeat at that count plus
five cycles of sequencer start-up, because the previous result drains and the next brick loads in the third pair
meanwhile (review finding R5).

Round wait. A flit is at the port 12 cycles after the group that completes it issued (nine to the write registers,
then the transmitter's input register, FIFO and output register). The partner's matching flit arrives at most 150
cycles later, and the group that needs it can be in the issue register 4 cycles after that (input register, write
decision in the FIFO, issue decision, issue register). The first flit of a round is completed by group 0 or 1 of
the stage before, so the round's first group issues at most 1 + 12 + 150 + 4 = 167 cycles after that stage started,
where a plain stage turn would allow 137. The round therefore costs about 40 idle issue slots, the turn included,
and then runs in step with the arriving flits, which come one every two cycles as the lanes use them. The sending
order can run a word or two behind (see Issue order), which may add a cycle here and there.

=====================================================  ============
part (forward, 8 nodes an axis, flits at 150 cycles)    cycles
=====================================================  ============
18 stages of 128 groups                                 2,304
9 rounds, about 40 idle slots each                      360
8 stage turns that follow no round, 9 idle slots each   72
last group's issue to the cycle after its write         10
end to end, estimate                                    2,746
=====================================================  ============

The measured figures come from the workload run of the testbench in ``signoff run --only bench``, which prints
them as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - figure
     - what it counts
     - workload run
     - limit
   * - ``cycles``
     - the CYCLES register after the last of the four transforms
     - 2,762
     - 2,800
   * - ``transform_cycles``
     - the longest interval between back-to-back results at the output, start to start and end to end
     - 2,767
     - 2,800
   * - ``latency_cycles``
     - the first brick beat in to the last result beat out of the first transform
     - 3,032
     - none (reported)

The measured count leaves 2,762 - 2,304 - 10 = 448 idle issue slots, 16 more than the estimate. The interval is the
count plus the start-up, and the latency is the count plus the two 128-beat transfers and 14 cycles of port and
start-up delay.

With one lane, a stage takes 256 cycles, partner data arrive before they are needed, and all 17 turns cost nine
slots: 4,608 + 153 + 10, about 4,770 cycles against 5,200 (estimate).


Power plan
==========

Every register group sits behind a ``clock_gate`` (ICGx1 cell) whose enable is the valid bit of the stage before,
and every multiplier input is ANDed with a registered valid, so idle lanes neither clock nor toggle. The flow must
keep at least 90% of the flops behind gates. A macro is enabled only in the cycles in which it is read or written.
At full load about four macros are busy in an average cycle (about 11,100 accesses per transform), which at 2 mW
per macro accessed every cycle is about 8 mW of SRAM power (estimate).

Energy per transform is fixed, so power follows the transform rate. The loads are defined as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - load
     - workload
     - target (standard cells, of full load)
   * - full
     - back-to-back forward transforms, 8 nodes an axis, every partner flit 150 cycles after ours
       (``test=workload``)
     - reference
   * - partial
     - the same transforms started at about half that rate, so bricks and partner data both arrive at half rate
       and the engine waits gated in between (``test=idle_partial``)
     - at most 60%
   * - idle
     - clocks running, CTRL.enable set, no brick offered (the idle window of ``test=idle_partial``)
     - at most 15%
   * - stretched rounds
     - bricks back to back with partner flits at half rate, so only the rounds slow down (``test=stretched``)
     - reported, no target

Partial load at half the work gives at most 0.5 + 0.5 x 0.15 = 57.5% when idle meets its 15%. Reading partial load
as partner data at half rate with bricks back to back instead stretches every round to 256 cycles and a transform
to about 2,762 + 9 x 128, or 3,900 cycles, and then power is about 0.70 x 0.85 + 0.15, or 75% of full load, for any
design (review finding R10, estimate). That case is reported as stretched rounds, and ``test=stretched`` gives its
activity: the transforms of ``test=workload`` with bricks back to back, while the router model sends each round's
partner flits at most one every four cycles. On release 2.0 (run 38) transforms then repeat every 3,655 cycles, and
standard-cell power is 81.6% of full load. The loads are computed at the typical corner from the final netlist with
parasitics, using the activity of those runs, by the project's power-load script. signoff's power check gives full
load from ``test=workload``.


Clock plan
==========

``core_clk`` runs at 889 ps. ``cfg_clk`` (1,778 ps) comes from the chip's clock controller as core_clk divided by
two with rising edges aligned, so the AXI4-Lite port gets its own clock at the boundary. The SDC declares it as a
generated clock of the core_clk port, divided by two. The two clock ports may arrive up to 40 ps apart in either
direction. The SDC carries that skew as 40 ps of extra uncertainty on every path between the two clocks, 65 ps for
setup and 48 ps for hold, and not as a source latency on cfg_clk, because the sign-off tool refuses a source
latency on a generated clock. The two trees end at the same mean insertion delay (below), so the crossings between
the domains are ordinary single-cycle paths with no synchronizer. A crossing has 889 - 40 - 25 = 824 ps for setup
in the worst phase and needs at least 40 + 8 = 48 ps of minimum delay for hold.

The eight macros are clocked about 60 ps before the registers that drive their address, enable and data pins.
The macro holds its inputs for about 50 ps after its edge. With the macros 60 ps late instead, hold at a macro pin
would need 60 + 50 + 8 = 118 ps after the register's edge, against about 44 ps from a DFFHQNx1 at the fast corner,
which needs five or more hold buffers on each of 584 macro inputs (review finding R6). Early, new data reach the
pins well after the hold window with no buffer, and the read path gains the same 60 ps. Both clocks enter on the
south edge below the brick channel.

The flow's clock-tree hooks build this in the following steps.

1. Before the tree is built, the macros' clock pins are taken off it. Left on, they would get a tree of their own
   from the builder that arrives over 200 ps late.
2. The builder makes the register trees of both clocks, with no timing repair.
3. Buffers at the root of cfg_clk (BUFx4 while more than 25 ps is missing, then BUFx2), beside the tree's root
   buffer, bring its mean insertion delay to core_clk's. Run 13 used delay cells (HB4, HB1) there, which matched
   at SS but left cfg_clk 24 ps early at FF, because a delay cell speeds up more from SS to FF than the buffers of
   core_clk's tree.
4. Gated branches are balanced. The builder feeds each clock gate from the top of its tree and builds a tree of
   its own below the gate, and on run 14 the branches' mean arrivals spread from 52 ps before to 37 ps after the
   clock's mean at SS (18.5 ps rms over the gated registers). The offset of a branch follows the arrival at its
   gate's clock pin, not the depth of the tree below the gate. A gate whose registers arrive more than 12 ps off
   the mean therefore moves to the free-running net within 60 um that corrects the offset, or gets buffers in
   front of its clock pin when it is early and no net arrives late enough. Each pass puts at most two gates on
   one net, since a net slows with every gate that it takes, and a pass that leaves the registers further from
   the mean is taken back.
5. Each macro's clock pin gets a BUFx8 of its own beside it, because the pin is 25 fF and a shared tree net left
   the macros with up to 106 ps of clock slew on run 11. The buffer is fed from the free-running core_clk tree,
   which runs from the port through buffers and inverters and never past a clock gate. Among the nets of that
   tree whose driver lies within 60 um of the pin, the hook takes the one that brings the pin nearest 60 ps
   before the mean arrival at the registers, allowing about 37 ps for the buffer, and corrects the choice once
   from the measured arrival. The tree has only so many nets, so a macro lands near the target rather than on
   it, and the hook logs the arrival it took.
6. Every clock pin is held to 50 ps of slew at the slow corner. Sign-off allows 60 ps at the typical corner, which
   reads about 0.87 times the slow one, and routed wires come out slower than the placement estimate. A clock
   gate or a nearby driver whose every load is late is upsized, and late pins among other loads get a BUFx8 of
   their own.
7. Registers on port paths are brought near their clock's mean arrival, since the port budgets count from that
   mean and sign-off holds these registers to it. A port register behind a clock gate moves to the net below
   the same gate that arrives nearest the mean, and the gate stays where step 4 put it. Moving the gate for a few
   of its registers, as run 14's tree did, put the whole 95 um branch of u_sequencer.u_walk_gate 35 ps early. A
   port register on the free-running tree moves to the free net nearest the mean, behind delay cells when it is
   early and no net arrives late enough, or behind a buffer of its own from an earlier net when no net within
   reach is early enough. The port registers are those that the timer finds on the paths from the data inputs
   and into the outputs, scan_in and scan_out included, so that each chain's first and last flops count.
8. The slew is repaired again, since moved pins may have long wires. A buffer that this repair puts in front of
   late pins also delays any port register among them (run 13: from +27.9 to +45.9 ps), so the registers are
   aligned once more and the slew is checked a last time.
9. The SDC is then read again, so that the port budgets count from the registers' mean arrival on the finished
   tree, and setup and hold are repaired at both corners.

In scan shift both clock ports carry the tester's 100 MHz clock, and the shift SDC declares cfg_clk as core_clk
divided by one with the same 40 ps skew. Every clock gate's test enable is scan_en.

Scan chains
===========

Eight chains of 1,081 or 1,082 flops are stitched after global placement. Each chain is a vertical slice of the
flops. It runs north along the west half of the slice and back south along the east half, so both of its ends lie
near the scan pins on the south edge. Within a half the flops are grouped by the clock net that reaches them, so
that few hops cross between gated branches, and the core_clk flops come before the cfg_clk flops going north and
after them going south. A chain therefore changes clock at most twice, at its turn. At each change a lockup latch
(DLLx1, open while the launching flop's clock is low) is placed beside the launching flop and clocked from its
net, so the next flop samples data that changed half a cycle earlier and the skew between the clock ports can't
break the shift. The reset synchronizers' flops keep their asynchronous clear and are not in the chains.


Reset plan
==========

Each domain has its own active-low reset port, ``core_rst_n`` and ``cfg_rst_n``. A ``reset_sync`` of two flops
with asynchronous clear asserts the domain's reset at once and releases it at the second rising edge of its clock
after the port rises. test_mode holds both synchronizer outputs released so that the chains shift. Every other flop
has a synchronous reset from its domain's synchronized reset or no reset at all (datapath), because the ASAP7 scan
flops have no asynchronous clear. The port behaviour during and after each reset is in the fft_engine interface
(Resets), and the software sequence after a core reset in the Integration notes (Resets). The four-state reset
simulation shows that no control output is unknown after reset.


Floorplan
=========

Outline and utilization
-----------------------

The outline is a square of side S with its northeast quarter removed for the torus router. The core is inset by
1.08 um on every side and ends at the notch, so the L-shaped core has an area of 0.75 (S - 2.16)^2. Utilization
is the area of standard cells, taps and macros over that L, as the project's floorplan check measures it
(``make check-floorplan`` in CI), and it starts at 53%. The estimate is 8 macros of 16.72 x 21.60 um (2,889 um2)
and about 6,055 um2 of cells for 45,000 placed instances, 8,944 um2 in all, which gives::

   S = 2.16 + sqrt(8944 / (0.75 x 0.53)) = 152 um      (estimate)

The first placement at S = 150 um measured 9,648 um2 of cells, taps and macros, 58.9% of the L, well above the
estimate, so the side went to S = 2.16 + sqrt(18,200 / 0.75) = 158 um, where the second placement measured 53.1%
(runs 1 and 2 in the table of runs). signoff's utilisation_pct divides by the bounding square, so it reads about
40% for the same design (review finding R9). The brick block sets a floor on S. It needs 73.44 x 72.80 um in the
southwest quadrant, whose core part is S/2 - 1.08 on a side, so S can't go below 149.1 um whatever the cell area.

RTL freeze
----------

The RTL is frozen from the commit that records this section. The outline is fixed with it and never grows:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - side S of the bounding square
     - 158 um
   * - die (bounding square)
     - 158 x 158 um, 24,964 um2, held by sign-off as the goal die_area_um2 of at most 24,964 um2
   * - core (L-shaped, inset 1.08 um, notch S/2 on a side)
     - 0.75 x 155.84^2 = 18,214 um2
   * - utilization over the L at the freeze's placement
     - 53.1% (run 5 of the table of runs)

A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded in the table
of runs. Release 1.2 is the first such change (see Releases). It takes the credit-overflow logic into the RTL and
keeps the outline. The figures below the placement list are at S = 150 where they say so.

Placement
---------

- The six brick macros stand in the southwest quadrant in two columns of three, one pair per row, with their pins
  facing a channel between the columns. The west column (mirrored) is flush with the core's west edge. Stacked
  macros are 2 um halos apart, so the column is 3 x 21.6 + 2 x 4 = 72.8 um tall.
- The channel is 40 um wide. The quadrant's core part is 73.92 um wide, and two macros take 33.44 um, which
  leaves 40.48 um. It holds the bank address and write registers, the read crossbar and the operand
  registers, about 800 um2 of cells (estimate) in 2,912 um2, and keeps every macro pin within 20 um of the
  crossbar.
- Lane 0 lies north of the channel in the west arm and lane 1 east of it in the south arm, both against the inside
  corner, with the twiddle generator and the sequencer at the corner between them.
- The exchange macros lie in the south arm under the notch's horizontal edge, 20 um apart, the eastern one flush
  with the core's east edge, pins facing west to the lanes. The receiver takes the 14 um band between them and the
  exchange-in pins, and the transmitter sits behind the exchange-out pins on the notch's vertical edge.
- The stream logic lies along the west edge of the west arm, north of the brick macros.
- Nothing is placed or routed in the notch, on any layer.

Pins
----

The 695 signal pins are spread evenly along their stretch of edge, on every other track of the edge's layer.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - stretch
     - room (every other track)
   * - west, north of the brick macros
     - brick_in, result_out
     - 262
     - M4
     - 71 um
     - 738
   * - notch, vertical edge
     - exch_out_valid, exch_out_head, exch_out_data, exch_out_credit
     - 149
     - M4
     - 71 um
     - 738
   * - notch, horizontal edge, over the exchange macros
     - exch_in_valid, exch_in_head, exch_in_data, exch_in_credit, exch_ready
     - 150
     - M5
     - 52.5 um
     - 547
   * - south, under the brick channel
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en, test_mode, scan_in, scan_out
     - 22
     - M5
     - 36 um
     - 375
   * - south, under the south arm
     - axil_*
     - 112
     - M5
     - 71 um
     - 739

Layers and power grid
---------------------

Signals route on M2 to M7, with M1 left to the cells' own pins. M8 and M9 carry only power, and the block's supply
pins are its M9 straps (1.6 um wide at a 21.6 um pitch). M1 and M2 follow the rows, M5 and M6 carry the
standard-cell straps at a 5.4 um pitch, and because M6 and M8 are both horizontal, M7 straps at 10.8 um join them.
Each macro's supply pins are horizontal M4 bars, which M5 straps at 2.7 um cross and join to M6. Static IR drop is
held to 3% per rail from the M9 pins, with every SRAM counted at 2 mW when accessed every cycle. signoff's ir check
measures it at the workload's power.


Timing budget
=============

Ports
-----

Port registers sit next to their pins. The requirements set the delay outside the block, and the rest of the
period, less 25 ps of setup uncertainty, is the block's.

==========  =========  =======  =======  ======
interface   clock      period   outside  inside
==========  =========  =======  =======  ======
exchange    core_clk   889      310      554
streams     core_clk   889      445      419
AXI4-Lite   cfg_clk    1,778    800      953
==========  =========  =======  =======  ======

scan_in, scan_out, scan_en and test_mode are timed like the streams. Cell and wire delays carry a 5% derate each
way for on-chip variation, and the SRAM, which has only a typical view, 10%.

Read path
---------

The bank-to-lane read is the path at risk, since it crosses the inside corner of the L.

=================================================================  ======
part                                                               ps
=================================================================  ======
macro clock to output, 218 ps typical plus the 10% derate           240
16-to-1 select, about 20 um of wire, operand register setup         130
setup uncertainty                                                   25
total                                                               395
period plus the 60 ps earlier macro clock                           949
margin                                                              554
=================================================================  ======

The macro figure rests on a typical-only view and the crossbar figure is a pre-layout estimate, so the margin is
an estimate until signoff's slack check on the routed design. The 16x16 multiplies are spread over three cycles
and every other stage is pipelined to about 20 to 25 simple gates. Flops, clock buffers and most logic are LVT,
with SLVT only where a path needs it and under 25% of cells.


Verification
============

The bit-exact model (model/fft_model.py) runs the whole distributed transform on every node, and the model check
(model/check_model.py) holds it to exact rational arithmetic, to a floating-point 3D DFT of the whole grid in both
directions, to the block order above, and to the issue-order and send-rate rules. model/gen_cases.py writes one
node's vectors for each case into tests/cases/, including the partner flits, and model/test_cases.py holds the
files to the model.

The self-checking testbench (tb/fft_engine_tb.sv) replays those vectors against a router model. Every run passes
only if every result beat and every flit we send, header and data, match the vectors, and the runs are these.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - run
     - vectors
     - what it does
   * - ``test=workload``
     - workload
     - four back-to-back forward transforms, 8 nodes an axis, order x y z, every partner flit 150 cycles after
       ours and router credits back 2 to 12 cycles after each of our flits, giving the full-load activity and
       the cycle figures under Throughput and latency
   * - ``test=inverse``
     - inverse
     - two inverse transforms, order y z x, partner flits 40 cycles after ours, meeting +j with a part above
       16,384
   * - ``test=mixed``
     - mixed, mixed_inverse
     - forward on 4 x 16 x 8 nodes (order z x y, which uses the k = 3 channel), then the inverse on 16 x 4 x 8
       nodes with a new configuration written at idle and partner flits 90 cycles after ours
   * - ``test=saturation``
     - saturation
     - scale 0 on every stage, dense limits and ties, -j against parts above 16,384, and butterfly parts just
       below -32,768 that round up onto it in both lanes
   * - ``test=line``
     - line
     - the line x[0] = +1, x[1] = -1, then an impulse on the same node
   * - ``test=stalls``
     - workload, transforms 1 to 3
     - router credits back 1 to 40 cycles after each of our flits at random and withheld for 600 cycles in the
       first transform, result_out_tready low 40% of the time and then for 3,200 cycles so that a brick waits
       for a free pair, brick_in_tvalid low half the time
   * - ``test=partners``
     - workload, transforms 2 and 3
     - the partner of round 1 300 cycles late while the partners of rounds 2 and 3 run one and two rounds ahead,
       so that the late flits arrive back to back, then three flits with a wrong header (sequence, then
       direction, then sequence again), each dropped and its credit granted again, with STATUS.header_error and
       BAD_HEADER read back and W1C checked against other writes
   * - ``test=core_reset``
     - channels
     - 16 nodes on every axis, so that one transform uses all twelve channels, with junk on exch_in_head and
       exch_in_data in every cycle without a flit. Core reset alone in mid-round with flits and credits in flight
       both ways and the cfg registers read back during it, a flit and a credit on the first round's channel at
       the first two edges after core_rst_n rises, which must be ignored, then a fresh transform whose router
       credits come back only 60 cycles after each of our flits
   * - ``test=cfg_reset``
     - inverse
     - cfg reset alone while a transform runs and read data wait for rready, a write and a read in the first
       cfg_clk cycle after release, reset values read back, the running transform finishing on its own
       configuration, and a loaded brick held for 300 cycles while enable is clear
   * - ``test=regs``
     - line, inverse
     - reset values, ID and unmapped addresses, writes with partial and empty strobes to NODE, SCALE, AXIS_SIZE,
       AXIS_ORDER and CTRL, write address and data in either order, a read and a write of SCALE in one cycle,
       config_error holding a loaded brick whose tlast is on beat 63, the next configuration written during a
       transform with enable clear, W1C with and without the strobe of byte 1, a W1C clear of header_error met
       by a dropped flit sampled from four edges before to two after the edge that raises BVALID, and CYCLES
       after an inverse. Then the same sweep for a credit overflow and bit 11, a core reset and a cfg reset
       alone with the flag set, and a forward transform with overflows before it, on two channels in one cycle,
       in the cycle in which a flit leaves (R14) and in mid-traffic, the check that exactly 31 flits leave on a
       channel after its overflow, and the bit-exact result
   * - ``test=idle_partial``
     - workload, transforms 0 and 1
     - 1,000 idle cycles (enable set, no brick), then two transforms started 5,460 cycles apart, about half the
       full-load rate, printing the window of each load
   * - ``test=stretched``
     - workload
     - the transforms of ``test=workload`` with bricks back to back and the partner flits of each round at most
       one every four cycles, half our sending rate, giving the stretched-rounds activity and the cycles between
       transforms. It fails if transforms still repeat within 2,800 cycles.

signoff checks the bench on RTL and netlists, coverage, mutants, equivalence, crossings, timing at the slow and
fast corners in the modes func and shift, the layout and the power grid. The project's own scripts cover the scan
shift through all eight chains, the four-state reset simulation, the clock-gated flop share, the SLVT share,
utilization and pin sides, and the power loads. Each release's cycle counts, timing margins, utilization and
power ratios are measured by those checks, the cycle counts on the bench and the rest on its final layout.
Release 2.0's are run 38's, listed in the README (Targets and results) and the record of runs 37 and 38.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - release
     - commit
     - what it is
   * - 1.0
     - 0af8de1 (tag v1.0)
     - the design as frozen at RTL freeze, routed and closed by the flow and signed off in run 16, without the
       credit-overflow logic
   * - 1.1
     - 12afd4a
     - release 1.0 with the credit-overflow logic added as an ECO on its final database
   * - 1.2
     - c6d9973
     - the block built again from RTL, with the credit-overflow logic in the RTL
   * - 1.3
     - c7806b1
     - release 1.2 with STATUS.transform_done added as a metal-only ECO on its final database, from its spare cells
   * - 2.0
     - 9509bd8
     - the 1.2 GHz grade: release 1.3's function built again from RTL with core_clk at 833 ps, signed off in
       run 38

Releases 1.0 to 1.3 are built from clones of their commits, and ``make`` on main builds release 2.0. The sections
before Release 2.0 give the design at 889 ps, and the section Release 2.0 what the faster grade changes.

Release 1.1
-----------

Release 1.1 added the credit-overflow logic (Exchange link, Credit overflow) to release 1.0's final database, so
that the frozen RTL and flow still rebuilt release 1.0 exactly. The block had no spare cells, so the ECO put 62 new
cells on free sites, removed, resized and moved none, stitched each of its three new scan flops in right after a
flop of its own clock net, and routed the 150 changed nets again incrementally (run 18). The incremental routes
before it stalled at 660 spacing markers at the pin-access vias of clock-tree nets with a non-default rule, because
the detailed router judges the kept wiring of such a net under that rule (the ECO route trial and run 17). With the
rule taken off every net that kept its wiring during the route and put back after, the route was clean (runs 17b
and 18). The flow's own ECO route step (flow/scripts/eco_route.tcl) now does the same. Release 1.1's patches, ECO
session and sign-off configuration stay at its commit.

Release 1.2
-----------

Release 1.2 is the block built again from RTL, the first full rebuild since the freeze. The RTL is release 1.0's
with the credit-overflow logic and nothing else, and the bench is release 1.1's. The lock holds both, and a further
change to either needs a reason from a report, a review finding or a failing test. The outline, the pins and their
order stay as in release 1.0, so the block drops into the chip's floorplan unchanged. We use the rebuild to take
back the cells that hold repair spent, to mend the clock tree's outliers, to leave spare cells for later metal-only
fixes, and to make synthesis keep the RTL's register names. Review findings R16 to R18 shaped the plan below.

Hold repair
   Release 1.0 spent 3,452 cells on hold, 3,279 buffers after the clock tree and 173 after global route (run 15,
   repeated by run 16). Run 15's record sorts run 14's 3,333 hold buffers by what they served: 1,175 the input
   ports, whose minimum input delay is 0 at the mean clock arrival (about 3.6 buffers a bit), 652 scan SI pins, and
   1,407 data pins between branches of the tree. Each was a buffer added to reach the flow's margin of 12 ps at FF.
   That margin has to stay, because the flow reads hold at FF about 8.6 ps kinder than sign-off does (run 15) and
   sign-off must still see +3.5 ps (review finding R16). It is measured again on every closing run. We cut the
   count at its causes instead.

   Hold repair uses the kit's hold buffers (the HB cells), each of which gives several times the delay of the small
   buffers used before, so a path needs fewer cells. The input registers' need is cut where it arises. Each input
   already has a buffer of its own at its pin, and where that buffer's output misses hold, it becomes an HB4xp67,
   which gives the delay without a further cell. We did not clock the input registers early within their port
   window, because an early register also launches early into its own fanout, whose hold would then take the
   cells instead. The scan chains are ordered by clock leaf after the tree, so most shift hops stay within one
   leaf, where Q to SI sees no skew.

Clock tree
   In release 1.0 the range of sink arrivals, which sign-off reports as clock_skew_ns, was 158 ps at SS (run 15),
   set by u_core_reset.stage1 at 461 ps and u_twiddle.valid_fold at 456 ps, with the next register at 418 ps. Both
   hang behind two slew-repair buffers in series on one leaf of ungated registers that the tree gathered from
   across the die. The tree now clusters each leaf by place (at most 20 sinks within 25 um), balances the ungated
   registers' tree as a whole as it balances a gated branch, moves a register that lies far from its leaf or
   arrives late to a nearer net, and lets the slew repair upsize its own buffers rather than add a second one in
   series. Run 14's tree had a range of 116 ps. cfg_clk's root buffers stopped 16 ps
   past core_clk's mean arrival at SS (run 15), because the last BUFx4 added more than was missing, and the root is
   to land within 10 ps.

Slew and fanout
   The flow repairs slew to 10% under the Liberty limit (0.32 ns) on its placement estimate. On nets of many loads
   the routed slew came out about twice that estimate: run 25's one electrical miss was a placement buffer of 108
   loads that read 0.158 ns estimated and 0.328 ns routed at FF, the five highest routed slews were all on nets of
   95 to 108 loads, and no net of 64 loads or fewer came above 0.208 ns. The flow's constraints therefore
   bound fanout at 64 loads, so that repair splits such nets before the tree. The bound is the flow's alone;
   sign-off judges slew as before. Setup is repaired to 15 ps rather than 5, since run 25 closed at +6 ps in the
   flow's view after global route and read +15.3 ps at sign-off, on the edge of the target below.

Spare cells
   About 300 spare cells, some 0.6% of the placed cells, stand in clusters over the L near the logic that a late
   fix would touch. Release 1.1 had none and had to place new cells on the base layers. The spare flops are scan
   flops on the chains, clocked from the nearest ungated leaf, so that the tree, the scan check and the gating
   share see them as ordinary flops (review finding R18). The kinds and how a fix uses them are in the Integration
   notes (Spare cells). Every sign-off and own check judges the spares as design cells. A kind that a check rightly
   objects to leaves the set, and the run's record says why.

Register names
   Release 1.0's synthesis names the registers of an unpacked array as one flat vector (the lanes' ``difference``,
   for example), so the rtl check can pair them with the RTL only through its random simulation. On release 1.1 its
   default draw failed on these registers in the lanes, crossbar, sequencer and stream ports, while ``--seed 2``
   proved every item on the same files (runs 19 to 21). Release 1.2's synthesis keeps the RTL's register names bit
   by bit, so that the check pairs every register by name.

Power
   Idle and partial load keep their limits as shares of full load. Full load gets no target. Release 1.0's standard
   cells drew 19.46 mW at TT on test=workload (run 16), 5.17 mW of it in the clock network, and the hold cells that
   this release removes are a small part of that (review finding R17). Release 1.2 reports full-load power by group
   beside release 1.0's, and a group that rises needs a reason in the run's record.

Sign-off
   ``make signoff`` from a clean checkout builds release 1.2 and signs it off with an empty pending list. The
   hand-off LEF keeps release 1.0's size and every pin's shapes: ``make compare-pins`` compares the final database's
   die, core and pins, and ``make compare-lef`` the hand-off LEF's size and pins, with release 1.1's floorplan built
   from its commit (release 1.1's ECO kept release 1.0's floorplan). Release 1.1's own LEF file comes only from its
   full ECO run, which these checks do not repeat. Releases 1.0 and 1.1 are built from their commits.

The targets of release 1.2 are below. Every target of the requirements holds as before. The hold-cell target is
about half of release 1.0's count, and the placed-cell target follows from it (50,280 less the 1,752 hold cells
saved is 48,528). Setup may give up part of release 1.0's margin to the slower hold cells, but not below +15 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - target
     - release 1.0 (run 16)
     - release 1.2
   * - cells spent on hold, after the tree and after global route
     - 3,452
     - at most 1,700
   * - placed cells, counted as release 1.0 counts its 50,280, spares aside
     - 50,280
     - at most 48,600
   * - setup at SS, both modes
     - +22.9 ps
     - at least +15 ps
   * - hold at FF, both modes
     - +3.5 ps
     - at least +3.5 ps
   * - clock_skew_ns (range of sink arrivals)
     - 158 ps
     - at most 120 ps
   * - cfg_clk mean arrival against core_clk's at SS
     - 16 ps
     - at most 10 ps
   * - spare cells
     - none
     - about 300, spare flops on the chains
   * - rtl check, default draw
     - open on release 1.1
     - pass
   * - full-load standard-cell power at TT, test=workload
     - 19.46 mW
     - reported by group beside release 1.0's, and a group that rises has a reason

Release 1.3
-----------

Release 1.3 adds STATUS.transform_done (fft_engine interface, Registers), a sticky flag that software can poll and
clear as it clears the other flags, instead of keeping DONE_COUNT's last value. It is made as a chip team makes a
fix after the base layers are cut: in the metal and via layers alone, from release 1.2's spare cells, on a copy of
release 1.2's final database. No cell is added, removed, moved, resized or swapped in threshold voltage, and the
fill stays. rtl/, tb/, the flow and release 1.2's sign-off configuration stay as they are, so ``make`` still builds
release 1.2 and the lock holds. The RTL and bench changes are patches in eco/transform_done, applied to copies.

Logic
   The flag and a helper register are the two spare flops of the register block's cluster (regs_0). Both are on
   ungated core_clk leaves without a reset, so the core reset goes into the flag's next state, and each is read from
   QN, which also drives the next scan input of its chain. No cfg_clk register can be made, so the clear comes into
   the core domain from the cfg domain's write decode. That decode (STATUS address, byte 1's strobe, data bit 12 and
   cfg_rst_n) is high in the cfg_clk cycle before the write commits. Clearing on it directly would let a read accepted
   before BVALID return 0, and a write that a cfg reset drops would still clear the flag (review findings R20 and
   R21). The helper holds the decode for one core edge, and the flag clears where the held decode meets the write's
   response, at the first core edge after the commit, where bits 8 to 11 clear too::

      armed <= cfg_rst_n & status_write & write_data[12]
      flag  <= core_rst_sync_n & (finish | (flag & ~(armed & write_response)))
      axil_rdata[12] <= ... | (read address is STATUS) & flag

   The set term is the sequencer's finish, the same term that counts DONE_COUNT, so the finish wins over a clear at
   the same edge. The read path ORs the flag into the data term of axil_rdata[12], whose other term already holds
   the cfg reset and the address ranges that read 0. The cluster gives three NOR2, an AO22, an OR2 and an AND2 for
   this. The three hops between the clocks (the decode into the helper, the response into the flag and the flag
   into axil_rdata[12]) missed hold at FF when first routed (run 30), because paths between the clocks carry 48 ps
   of hold uncertainty, so eight more of the cluster's spares stand in front of those endpoints as delays. The
   ECO uses 16 spares, and the other 284 stay as they are.

Nets
   Every net is found from the RTL names of the registers around it: the decode from the gate in front of
   clear_credit_overflow, the finish and the core reset from the gate in front of DONE_COUNT bit 0, the STATUS read
   select beside credit_overflow_flag in the read mux, and the read data term of axil_rdata[12]. Where a signal is
   buffered, the copy driven nearest the cluster is used, so that the nets routed again stay small. The script
   stops if a gate it expects is of another kind or a cone lacks the register that it should hold.

Route
   Release 1.2's ECO route can't serve, because it takes the fill out, repairs with new and resized cells,
   legalizes and fills again (review finding R19). The ECO has a route session of its own: the edits go between
   the start and end of an incremental global route, only the edited nets (the cluster's tie net among them) are
   routed again, the kept nets' non-default rules are held off during the route as in release 1.2, and nothing is
   repaired, legalized or filled. When the route stops on markers it writes its database beside the marker report.
   A timing miss that the change causes is mended with spare cells (a spare BUFx2 or an inverter pair as a delay)
   or with routing.

Sign-off
   signoff/fft_engine_transform_done.toml has release 1.2's limits and goals, goals of 0 on added, removed, moved
   and resized cells, and a [frozen] table against the copy of release 1.2's final database (base layers, clock
   tree, ports, pins, pin order and outline kept). ``make signoff`` builds release 1.2 from RTL and signs it off,
   then makes the ECO and signs that off with every own check. The record lists each changed metal and via layer
   with its count of changed shapes (``eco/transform_done/masks.py`` on the two GDS files) and the nets routed
   again, and the hand-off LEF is compared with release 1.2's LEF written in the same run.

The targets of release 1.3 are those of release 1.2, with these added.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - target
     - release 1.2 (run 26)
     - release 1.3
   * - cells added, removed, moved, resized
     - (a rebuild)
     - 0, 0, 0, 0
   * - base layers, clock tree, ports, pins, pin order, outline
     - (a rebuild)
     - kept
   * - spare cells used
     - none
     - as few as the function needs, each named in the change list
   * - masks changed
     - all
     - metal and via layers only, each listed with its count of changed shapes
   * - hand-off LEF
     - size and pins of release 1.1
     - size and pins equal to release 1.2's LEF of the same run


Release 2.0
-----------

Release 2.0 is a faster grade of the same engine. core_clk runs at 1.2 GHz (833 ps) and cfg_clk at 600 MHz
(1,666 ps), still core_clk divided by two with rising edges aligned, and scan shift stays at 100 MHz. The function
is release 1.3's, with transform_done in the RTL, and the outline, the pins and their order are release 1.2's, so
the block drops into the chip's floorplan unchanged. A transform keeps its 2,767 cycles and takes 2.31 us instead of
2.46 us. The grade is built again from RTL, as release 1.2 was. ``make`` on main builds it, and releases 1.0 to 1.3
are built from clones of their commits.

Limits
   Every limit of the requirements holds except the two periods. The port delays outside the block stay in
   picoseconds (exchange 310 ps, streams 445 ps, AXI4-Lite 800 ps), because they are the router's and the
   neighbours' own delays, which a faster grade of this block does not shorten. Inside, that leaves about 498 ps
   for the exchange ports, 363 ps for the streams and 841 ps for AXI4-Lite, spent on the port registers beside
   their pins. The partner's return is stated in cycles, so this grade needs partner flits within 150 cycles of
   833 ps, which is 125 ns (review finding R23).

Names
   The sign-off level is fft_engine_1g2, configured in signoff/fft_engine_1g2.toml with the grade's locked limits.
   Its design description, designs/fft_engine_1g2.json, names rtl/ and tb/ and gives both periods. The constraints
   are in constraints/ (block.sdc, func.sdc, shift.sdc, flow.sdc and derate.sdc), and periods.tcl reads both
   periods from the design description for them. The shift mode's SDC is release 1.2's, since scan shift keeps its
   period. The flow settings are in flow/config.mk. Release 1.2's sign-off configuration and release 1.3's ECO
   folder and configuration have left main. signoff/fft_engine.limits.toml stays, because it is a locked copy. The
   metal-only ECO session stays as eco/metal_only.tcl, with its masks comparison eco/masks.py. The top module,
   clocks, resets, modes and ports keep their names.

Periods
   The bench makes core_clk at the period that each run is given (``+period_ns``), low for the longer half of an
   odd count of picoseconds, so 445 and 444 ps at 889 ps and 417 and 416 ps at 833 ps. cfg_clk toggles at each
   rising edge of core_clk. Every run keeps its cycles at both periods (review finding R22). The constraints, the
   flow settings and the power script read the periods from the design description and stop without them.

RTL and bench
   The RTL is release 1.3's with the transform_done patch folded in, and tb/ is release 1.3's patched bench with
   the period change, the bench locked for this release. An RTL change needs a report at 833 ps that shows its
   path, and keeps what the bench checks: read to write in at most ten cycles, the same issue rules and at most
   2,800 cycles for the workload.

   The one RTL change is a second copy of the brick-pair states in fft_sequencer. In run 36 the placer put the
   nine pair_state flops in the brick channel beside the crossbar that they steer, about 230 um of wire from the
   sequencer's clock gates at the corner, and 38 of the 74 paths that failed before the tree's repair started
   there. Now pair_state decodes only load_pair and load_allow, the crossbar's load side in the brick channel,
   and issue_pair_state serves every other decision of the sequencer at the corner. Both are written from the
   same next state on the same gated clock, so no cycle changes. The bench's figures at 833 ps are unchanged,
   with 2,767 cycles between transforms and CYCLES 2,762 in test=workload.

   Yosys's opt_merge merges equal flops unless both carry keep, so the synthesis script
   (flow/scripts/synth_names.tcl) marks both copies keep. The netlist has nine flops of each
   (u_sequencer.pair_state[0..8] and u_sequencer.issue_pair_state[0..8]), with the synchronous reset as logic in
   front of D. The copies are proved equal in every state reachable from reset by k-induction over 4 steps
   (``make pair-state-proof``, in CI), and the proof fails at step 9 on a copy with one next state broken. The
   RTL asserts them equal (``make bench-assertions``). Eight mutants of the copies were made by hand
   (``make pair-state-mutants``). Five are caught by the top bench built without assertions. The other three
   widen a copy's enable or clock, which only rewrites the value that it already holds, and are proved to change
   no port of fft_sequencer.

   The unit benches run again on rtl/ in CI (``make unit-benches`` and ``make test-unit-benches``). All eight
   pass, and each fails on a hand-made mutant of its unit. fft_regs's bench now also drives an fft_engine
   instance to check STATUS.transform_done: set, W1C clear, a clear and a finish in the same cycle, and each
   domain's reset.

Timing
   Run 37, the grade's first full run, placed the new RTL at WNS -24.1 ps with ideal clocks, with 3 failing
   endpoints, all in lane 0 and all of threshold voltage. Run 36 had -21.8 ps there, with 25 failing endpoints,
   all in the sequencer. The tree's repair in run 37 worked on 58 setup endpoints with 13 buffers and 26 resized
   cells (17 of them by threshold voltage), where run 36's used 43 buffers and 47 resized cells. Global route
   had no overflow (M2 49.6%, M3 44.0% used). Its repair worked on 102 setup endpoints with 35 buffers and 33
   resized cells, and the flow's worst setup slack was then +14.87 ps, with 51,337 standard-cell instances.

Floorplan
   The lanes are placed by the flow without bounds, as in release 1.2. We planned to place each lane as one
   region on its data path, and run 37's trial (runs/37_bounds.tcl and runs/37_bounds_trial.tcl) tried the
   bounds below. A gate without a unit's name joins a unit when all that it reaches belongs to that unit.

   .. list-table:: Unit bounds of run 37's trial, and the cells of its global placement inside and outside them
      :header-rows: 1
      :widths: 40 30 15 15

      * - unit
        - bound, x by y (um)
        - inside
        - outside
      * - lane 0, north of the brick macros
        - 17.8 to 79.0 by 75.9 to 109.9
        - 6,144
        - 2,070
      * - lane 1, east of the east brick column
        - 76.5 to 130.5 by 1.1 to 39.5
        - 6,294
        - 1,934
      * - sequencer and twiddle generator, at the corner
        - 76.5 to 103.4 by 39.5 to 79.1
        - 604
        - 2,839

   The first attempt gave the bounds to the global placer. With inclusive, exclusive or suggested regions alike,
   OpenROAD's global placer computed a negative target density for each region (GPL-0302, -0.33 for lane 0 and
   -0.12 for the corner, and -1.2 with a larger lane 0 box) and then diverged (GPL-0305). It counts the movable
   cells of the other regions and of the top level against each region's free area. The second attempt set the
   bounds after global placement, so that detailed placement would move the strays in. The detailed placer
   stopped with DPL-0017 (it cannot place ``u_twiddle.valid_fold$_DFF_P_``), because the strays lie beyond its
   reach of 500 sites and 100 rows.

   So the bounds are dropped. In run 37 lane 0 stands in one region around (53, 78) um, and lane 1 still in two,
   619 named cells around (105, 19) um and 372 around (42, 22) um. No failing path crossed between lane 1's
   regions in run 36.

Hold repair
   The kit's hold buffers (HB*xp67) serve hold repair at every stage. After the tree they do so as in release
   1.2. Global route's step sets the flow's cell list again before it repairs setup and hold in one call, so
   release 1.2 inserted 91 BUFx2 there and run 36 inserted 76. flow/scripts/grt_pre.tcl splits that repair into
   setup on the flow's cell list and then hold with the hold buffers freed. The final ECO stage's route
   (flow/scripts/eco_route.tcl) frees them for its hold repair too. In run 37 the tree's repair turned 322 input
   port buffers into hold buffers and inserted 318 hold buffers (run 36: 1,155), and global route's repair
   inserted 121, all of them the kit's hold buffers.

Clock tree
   The tree is built as in release 1.2, with one change to the port alignment after it (review finding R28). A
   gated port register used to move only to another net below its own gate, and at 833 ps every net below
   u_exch_tx.u_gate_output, whose 136 registers all drive output ports, arrived late: run 37's routed block read
   78.0 ps against the window of 41.65 ps. A gate whose registers are all port registers now moves as a whole to
   the free-running net that corrects their mean, and run 38 signed off at 37.1 ps with a clock range of
   107.5 ps. The final stage's check holds setup to the flow's +15 ps margin and mends it to +17 ps (R29).

Spare cells
   Each of the 12 clusters gains an HB1xp67 and an HB4xp67, a short and a long hold delay, so that a metal-only
   fix has delay cells. Release 1.3 had to build its hold delays from logic spares, because its cluster held one
   BUFx2. That makes 324 spare cells, against release 1.2's 300. ``make metal-eco ECO_EDITS=script`` runs a
   metal-only fix on a copy of the final database, and ``make test-masks`` shows the masks comparison failing on
   a copy of the final GDS with one cell moved by a site. No metal-only fix is due in this release.

Constraints
   The flow's SDC leaves scan_en and test_mode free, where sign-off's two modes hold them constant. Sign-off's
   functional mode still times scan_in to SI and every hop from a flop to SI at core_clk, because the scan flops'
   SI checks do not depend on SE (release 1.2's sign-off timing lists scan_in[1] to u_lane0.slice_sum[3][14]/SI
   at +121 ps). The only paths that the flow times beyond sign-off's two modes are therefore those from scan_en
   and test_mode themselves, which it times as multicycle paths. We keep them so that the SE pins and the
   synchronizers' bypass get repaired at all.

The grade keeps release 1.2's own targets: at most 1,700 hold cells, setup at least +15 ps at SS and hold at least
+3.5 ps at FF in both modes, clock_skew_ns at most 120 ps, and cfg_clk's mean arrival within 10 ps of core_clk's at
SS. It is signed off when ``make signoff`` from a clean checkout builds it from RTL and ends in SIGNOFF PASS with an
empty pending list.
