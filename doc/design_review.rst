=============
Design review
=============

Before design work the plan was reviewed against the requirements alone. The review worked concrete cases through
it, recomputed its budgets and reported only faults that it could show.
The fft_engine specification and the fft_engine interface carry every fix below. The first review found the parity
bank map, the receive rate against the send rate, the lane latency, the port budgets, the read path, the pin counts
on every edge and the one-lane cycle count sound. A second review of the revised plan found six more cases.

Runs named ``test=...`` are runs of the testbench listed in the fft_engine specification (Verification).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A contiguous brick (node c holding points 8c to 8c + 7) can't start with three local stages. For the line
       x[0] = 1, x[1] = -1 and zeros elsewhere, node 0's local stages give X[0] = 0 at the head of that output's
       exchange network, so its other seven outputs come out 0 where the true values are 1 - W64^k.
     - high
     - The brick is the node's cyclic share. The forward runs natural order in with the local stages first and ends
       in blocks of bit-reversed frequencies, the inverse is decimation in time from there, and the rounds' kept
       bits make both hold.
     - model check (float 3D DFT both ways, the line on both shares), ``test=line``, ``test=inverse``
   * - R2
     - The last group of a stage writes every macro of the next stage's read pair nine cycles after it issues,
       while the next stage reads those macros from its first cycle. For nine cycles a single-port macro gets a
       read and a write at once, and the hazard window, which looks only within a stage, doesn't fire.
     - high
     - Issue stops at every stage turn until the last write has reached its macro, nine idle issue slots. Turns
       that follow no round cost 72 cycles a transform.
     - assertion in ``sram_128x64`` (every run), ``test=workload``
   * - R3
     - A partner two rounds ahead, 16 nodes an axis. Node 0 on x waits on node 4's round-1 flits, held up in the
       router, while node 1's round-3 flits arrive. Rounds 1 and 3 share a buffer half, so the early flits either
       overwrite data or, held, block node 4's flits behind them on the one link, and the transform never ends.
     - high
     - Separate channels with their own credits each way. A round's credits are granted only when its buffer half
       is free, and the header identifies the round (refined by S1 and S2).
     - ``test=partners``
   * - R4
     - Partner words split between the exchange macros by line parity. The first y round's word {a, a^3} holds
       points of lines 0 and 3, of different parity, so with no write mask the lanes read both macros every cycle
       and y and z rounds stretch to about 192 cycles, about 2,990 a transform.
     - medium
     - Split by a bit that is constant within a word and alternates in issue order. Word n of a round goes to
       u_exch[n[0]].
     - ``test=workload`` (transform_cycles), assertion in ``sram_128x64``
   * - R5
     - End to end read as first beat in to last beat out adds two 128-beat transfers to the transform and goes
       over 2,800 cycles.
     - medium
     - End to end runs from the first issue to the last write, and load and drain overlap the neighbouring
       transforms in the third pair. Latency is reported and is no target.
     - ``test=workload`` (transform_cycles, latency_cycles), CYCLES register
   * - R6
     - With the macros clocked 60 ps after their input registers, hold at a macro pin needs 60 + 50 + 8 = 118 ps
       against about 44 ps from a DFFHQNx1 at the fast corner, about -77 ps on all 584 macro inputs, or five to
       ten hold buffers each.
     - high
     - Clock the macros about 60 ps before their address and write registers. Hold passes with no buffer and the
       read path gains 60 ps.
     - clock tree script and its run records. Run 13 clocks the macros 295 to 303 ps after the edge against
       a target of 295 ps, with the registers' mean at 356 ps, in the flow's estimate at SS. The sign-off slack
       and clocks checks at the fast and slow corners judge it (runs/signoff.csv, run 15): both pass, with hold at
       least +3.5 ps at every corner and port skew 26.4 ps against 44.45, and no ECO change.
   * - R7
     - Core reset alone in mid-round, with 5 of our flits in the router and 6 partner flits in our buffer. The
       reset loses 8 credits and restarts our count at 8 while the router still holds 5, so 13 flits can be sent
       into 8 slots, and the exchange input is dead after the reset.
     - high
     - ``exch_ready`` is low through the core reset. While it is low the router sends nothing and clears its
       counts, and after it rises both sides count credits from zero.
     - ``test=core_reset`` (mid-round reset, a flit and a credit as the reset ends)
   * - R8
     - Twiddles of exactly +1 and -1. Forward W = -j needs -32,768 in its imaginary part, and an octant map from
       cos 0 = 32,767 gives -32,767, so b = (0, 30,000) gives 29,999 instead of 30,000. Holding -32,768 instead
       breaks the inverse, whose 16-bit negation of it is -32,768 again.
     - medium
     - The specification gives the exact values (+1 is 32,767, -1 is -32,768). The generator signs magnitudes
       and saturates.
     - ``test=saturation`` (-j), ``test=inverse`` (+j), fft_twiddle unit vectors, model check
   * - R9
     - 53% read in signoff's terms. The L is three quarters of its bounding square, so 53% of the L is about 40%
       of the square. Holding the square to 53% shrinks the side to about 130 um, where the brick block (73.4 um
       wide) no longer fits its 63.9 um quadrant.
     - medium
     - Utilization is cells, taps and macros over the L-shaped core, measured by the project's floorplan check.
       signoff's utilisation_pct will read about 40%.
     - ``make check-floorplan`` in CI, which must be seen to fail once on a wrong outline (and on a cut scan
       chain), and ``make signoff`` runs it on the final database too, with utilization reported there without a
       bound. Run 15's placement reads 53.3% over the L, and signoff read 42.5% of the square on runs 12 to 15.
   * - R10
     - Partial load read as partner data at half rate with bricks back to back. Every round takes 256 cycles and
       a transform about 3,900, so power is about 75% of full load for any design, since the energy of a
       transform is fixed.
     - medium
     - Partial load is half the full-load work, with bricks and partner data both at half rate. The stretched
       case is reported beside it, with no target.
     - power-load script on the final netlist (``test=workload``, ``test=idle_partial``, ``test=stretched``).
       On run 15 with the flow's SPEF: idle 7.8%, partial 56.2%, stretched 81.7% of
       full-load cell power (build/power/, one report a load).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Channels shared by two partners. With one channel for each value of the round count modulo 4, transform
       t's round 8 (z, partner c ^ 1) and transform t + 1's round 0 (x, partner c ^ 4) share channel 0 on 8 nodes
       an axis. If the x partner starts t + 1 first, its flit takes the credit granted for round 8 and heads the
       channel in the router, the z partner's flits wait behind it, and round 8 never completes.
     - high
     - Twelve channels, axis x 4 + k, each with exactly one sender at each receiver, with credits on each channel
       both ways.
     - ``test=partners`` (partners one and two rounds ahead), ``test=workload``, ``test=mixed`` (k = 3),
       ``test=core_reset`` (all twelve channels)
   * - S2
     - The header carried axis, round and channel but not the destination. The partner c ^ (1 << k) follows from
       the round only with the direction and the axis's node count, which the router doesn't have. Round 0 on an
       8-node axis is k = 2 forward and k = 0 inverse, so an inverse flit would go to c ^ 4 instead of c ^ 1.
     - high
     - Header [1:0] k, [3:2] axis, [4] inverse, [7:5] sequence. The router sends to c ^ (1 << k) on that axis, and
       the receiver checks every field.
     - ``test=workload``, ``test=inverse`` (every header against the vectors), ``test=partners`` (three wrong
       headers)
   * - S3
     - Credits at twice the macro write rate. A round's credits were granted whenever its half was free, so all
       64 could be out at once and the router could deliver a flit, four points, every cycle. In a round stage the
       lanes leave one exchange macro a cycle to the receiver, two points, and the excess had nowhere to wait.
     - high
     - An 8-flit receive FIFO. Credits are granted only while credits outstanding plus queued flits fit in it, and
       come back one by one as flits are written into the macros, never into the macro that the lanes read.
     - ``test=partners`` (late flits delivered back to back), ``test=stalls``, FIFO assertion in ``fft_exch_rx``
   * - S4
     - Port clock skew. cfg_clk comes from the chip's clock controller and the plan bounded only the skew inside
       the block. A core_clk to cfg_clk path with 30 ps of minimum delay holds with 22 ps to spare at zero skew and
       fails by 18 ps when cfg_clk arrives 40 ps late, and no check sees it.
     - medium
     - The two clock ports may differ by up to 40 ps either way. The SDC adds the 40 ps to the setup and hold
       uncertainty of every path between the two clocks, so every crossing is timed with it. A source latency on
       cfg_clk would say the same, but the sign-off tool refuses one on a generated clock.
     - signoff sdc, clocks and slack checks at the fast and slow corners
   * - S5
     - Stale flits after a core reset. Node A resets in round 4 while its partner carries on, and the router
       still holds the partner's round-4 flits for A. After release A opens round 4 again on the same channel
       with the same header and takes the old flits as new data, with no error.
     - high
     - The router discards the flits queued for and from a node while its exch_ready is low, and that is what
       guarantees the case. The header also carries a sequence number, checked by the receiver, but it restarts
       at 0 after a core reset, so it catches a flit from before the reset only when the transform counts
       differ modulo 8. With the reset in the first transform, both read 0. Software stops and resets every
       engine that takes part, so the sequence numbers agree again.
     - ``test=partners`` (a wrong sequence is dropped and flagged), ``test=core_reset`` (restart at sequence 0)
   * - S6
     - Multiply-first lanes against decimation in frequency. The plan's forward was DIF, whose butterfly is
       (a + b, (a - b) w), but the lanes compute a + w b and a - w b. On an 8-point line with x[5] = 1, stage 0
       then puts W8^1 at position 1 where DIF needs 1, and every even frequency comes out turned by 45 degrees.
     - high
     - The forward takes natural order in and gives bit-reversed order out with multiply-first butterflies.
       Stage s pairs position bit n-1-s and takes its twiddle from the bit-reversed block number. The inverse is
       decimation in time from that order. The same line then gives X[k] = W8^(5k) at position bitrev3(k).
     - model check (exact arithmetic, float DFT both ways), fft_lane unit vectors, ``test=workload``,
       ``test=inverse``

Model checking of the exchange link
===================================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Four engines on one axis, rounds credited oldest first. An engine whose ready round-stage group waits for
       transmit room kept its exchange macros marked as read next, so its receiver could neither drain its FIFO
       nor grant credit. Two engines that each wait for the other's next-round credits then stop for good once a
       round holds more flits than the transmit wait, the router queue and the FIFO together (64 against at most
       46). The bench's router model never waited on our credits, so no run showed it.
     - high
     - The macros are marked as read next only for a group that issues in that cycle, so the receiver writes
       whenever issue stops.
     - Murphi link and receive-pipeline models (pass on the fix, fail on the old rule), ``test=stalls`` (receive
       credits must keep coming while transmit credit is withheld; fails on the old RTL)
