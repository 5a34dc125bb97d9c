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

Release 1.1 review
==================

The plan's credit-overflow ECO (the fft_engine specification, Release 1.1) was reviewed in the same way before its
RTL patch and scripts were written. The review found the hold rule at 31, overflows on several channels at once,
a core reset at the edge of an overflow, a cfg reset alone, a clear at either edge of its pulse, a STATUS read at the
edge where the flag sets, the credit counts' clock gate, the frozen placement check against fill and taps, new clock
sinks without a kept clock tree and the setup of the new logic at 889 ps sound, and found five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The only incremental route on this flow (18 nets) stalled at 660 M1 and M2 spacing violations after two and a
       half passes of 34 to 46 min, and the patch touches about 250 nets. With the route capped at pass 12, a route
       that doesn't converge runs about 7 h.
     - high
     - The same route session run on the unchanged database first (run 17) gave the same 660 violations, so the
       edits are not their cause. They lie on the clock tree's nets with a non-default rule (191 of the 218 nets
       named), against the rails and their neighbours: the router reads the kept wiring of such a net under the
       rule, pin-access vias included. The ECO session takes the rule off every net that keeps its wiring while the
       router runs and puts it back after. A full reroute of the patched placement stays the fallback.
     - run 17 (unchanged database, 660 violations), run 17b (the same with the rules held off, none after pass 0)
       and run 18 (the ECO, none after four passes), runs/17_eco_route.rst
   * - R12
     - The ECO stage writes into the flow's results folder and copies its result over 6_final.odb, and a change to
       eco_route.tcl reruns release 1.0's final stage. The frozen check would then compare release 1.1 with itself,
       and release 1.0's equivalence fails.
     - medium
     - The ECO runs in build/credit_overflow from build/credit_overflow/start.odb, a copy of release 1.0's final
       database that no stage writes. Its scripts are new files in eco/credit_overflow, and release 1.0's flow
       scripts are unchanged.
     - ``make signoff`` from a clean checkout, which builds and signs off release 1.0 and then release 1.1 against
       release 1.0's database (run 20, runs/20_release_1_1.rst: release 1.0 repeats run 16, and release 1.1's
       frozen check passes against the copy with cells added 62, removed 0 and moved 0)
   * - R13
     - A new flop stitched by location between two flops of another gated branch, 20 ps earlier at FF, has about
       12 - 20 = -8 ps of shift hold against +3.5 ps in release 1.0, and a cfg_clk flop among core_clk flops needs
       two lockup latches.
     - medium
     - Each new flop follows a flop of its own clock net on the chain and is clocked from that flop's leaf: the
       event register after ``u_exch_tx.credit_q[0]``, the flag after ``header_error_flag``, the clear register
       after ``clear_header_error``.
     - scan shift check on the ECO database (8 chains, 8,657 flops), hold at FF in shift mode at sign-off
   * - R14
     - At count 30, a credit pulse in the same cycle as a sent flit leaves count 31 with credit_q and sent_q both 1.
       The router held 32 unused credits for a cycle, yet a rule that ignores a pulse only when sent_q is 0 sets no
       flag, and would set it had the head flit been on another channel.
     - low
     - A pulse at count 31 sets the overflow whatever sent_q holds, and the count is held only when sent_q is 0.
     - ``test=regs`` in release 1.1's bench: a pulse on a channel at 31 credits in the cycle in which a flit is
       sent there, and pulses with no send (a variant without the fix fails)
   * - R15
     - Taken straight from credit_q, the flag sets one edge earlier than header_error for the same port cycle, so a
       W1C clear at the next edge removes an overflow that a dropped flit in that cycle would survive.
     - low
     - The event is registered once in ``fft_exch_tx``, and the fft_engine interface gives the latency from the
       pulse at the port to the flag.
     - ``test=regs`` in release 1.1's bench: an overflow swept across the edges of a W1C clear of bit 11 (a variant
       with the flag taken from credit_q fails)

Release 1.2 review
==================

The plan of the re-spin (the fft_engine specification, Release 1.2) met three findings before its flow changes
were made. The same findings hold the spare count (about 300, some 0.6% of 48,600 cells), the clock range of
158 ps (461 less 303 ps) and a placed-cell count that fits the hold count to be sound. The last column names the
run or check that covers each case, and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - A hold margin set to the measured gap between the flow and sign-off (8.6 ps on run 15) repairs to +8.6 ps
       in the flow's view, so sign-off reads about 0 ps at FF, and run 13's gap of 16 ps gives a negative slack.
       Holding +3.5 ps needs 8.6 + 3.5 = 12.1 ps, about today's 12 ps margin, so that lever saves nothing. An
       HB4xp67 does the work of about 2.8 BUFx2 at FF (estimate), not three or four, so the other levers land
       near 1,500 to 2,000 hold cells, and the first plan's 1,200 hold cells and 48,500 placed cells can't both
       be met.
     - high
     - The margin stays at the measured gap plus the +3.5 ps floor and is measured again on each closing run. The
       input registers' need is cut at its cause (early clocking within the port window, or placement). The
       targets become at most 1,700 hold cells and at most 48,600 placed cells, against release 1.0's 3,452 hold
       cells (run 15: 3,279 after the tree and 173 after global route).
     - Runs 22 to 23a (runs/22_release_1_2_tree.rst): hold cells counted by kind of endpoint after the tree and
       after global route by scripts/hold_cells.tcl (run 23a: 1,147, of them 297 input ports, 355 scan inputs and
       495 data pins; 47,801 placed cells), and sign-off hold at FF in both modes. Run 23a measured a gap of
       16.4 ps between the flow's view and the routed block on one core_clk to cfg_clk crossing. A margin of
       that gap plus the floor (20 ps) took 6,610 hold cells, 5,930 on scan hops (run 24), so the margin stays
       at 12 ps and the ECO stage mends hold on the routed block to the +3.5 ps floor (run 23d: +5.64 ps with
       four swaps). The input registers' need is cut at the port's own buffer rather than by early clocking (the
       plan, Release 1.2). Run 26, release 1.2's closing run (runs/26_release_1_2.rst), repeats it from a
       fresh clone: 1,117 hold cells (1,026 after the tree, 91 after global route; input ports 211, scan inputs
       332, data pins 574), 47,911 placed cells, a gap of 5.8 ps between the flow's view after global route
       (+12.0 ps) and the routed block (+6.18 ps) at FF, and +7.58 ps at sign-off after the ECO stage's swaps.
   * - R17
     - A full-load target of 18.5 mW rests on removing hold cells alone, which saves about 0.4 mW (about 2,000
       cells at about 0.19 uW each, estimate) of release 1.0's 19.46 mW (run 16), while the clock changes touch
       two registers and one root. The target would stay on the pending list, and the release could not sign
       off with that list empty.
     - medium
     - No target on full-load power. It is reported by group beside release 1.0's, and a group that rises needs a
       reason. Idle and partial load keep their limits as shares of full load.
     - Run 23a: scripts/power_loads.py at the three loads (idle 8.1%, partial 56.4%) and full load by group
       beside release 1.0's (clock network +0.21 mW for the spare flops, the free registers' own buffers and
       longer clock wires; combinational -0.22 mW with the hold cells), runs/22_release_1_2_tree.rst. Run 26
       (runs/26_release_1_2.rst): idle 8.2%, partial 56.4%, full load 19.60 mW against 19.46 mW (clock network
       +0.30 mW, registers +0.06 mW, combinational -0.22 mW).
   * - R18
     - Spare scan flops with clock, D, SI and SE tied lie on no chain, and the scan check counts every SDFH
       instance as a scan flop, so it fails. The kit has no 2:1 mux, so that spare kind can't be placed.
     - medium
     - Spare flops are clocked from the nearest ungated leaf, have D tied low and are stitched into that leaf's
       chain. The mux is an AO22x1 with an inverter, and the plan names the kit's cells (the Integration notes,
       Spare cells).
     - Run 23a: scripts/scan_shift_check.py shifts all eight chains with 8,681 flops, the 24 spare flops among
       them (a placed copy with one spare flop taken off its chain fails it: "the chains hold 8680 of 8681 scan
       flops"); the final floorplan check holds 8,681 of
       8,681 scan flops on the chains; sign-off's structure and size checks pass with the spares and need no
       [[allow]] row. Run 26 repeats every one of these on release 1.2's database.

Release 1.3 review
==================

The plan of the metal-only ECO (the fft_engine specification, Release 1.3) met three findings before its scripts
were written. The review found the rest sound: the register cluster's two spare flops hold the flag and the
helper, and its gates cover the reset, hold and read terms; back-to-back writes leave the decode low for at least
four core edges; byte 1's strobe is already in the decode; the core reset built into D clears the flag at its
first edge; the new hops have a full core_clk period; and the frozen table rightly leaves logic and netlist out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - Release 1.2's ECO route takes out the fill, runs repair_design and repair_timing (hold to an 8 ps margin,
       above the +7.58 ps of run 26, so it would add hold buffers as run 27 did), legalizes and fills again, and
       builds its list of nets from snapshots taken after the point where the edits would go, so rewired pins
       stay open. Frozen base layers and the zero goals on added and resized cells fail, or routing finds opens.
     - high
     - The ECO has a route session of its own (eco/transform_done/eco.tcl, now eco/metal_only.tcl): edits between the start and end of an
       incremental global route, only the edited nets (the tie net too) routed again, the kept nets'
       non-default rules held off, no repair, legalization or fill.
     - Runs 30 and 31 (runs/28_release_1_3.rst): 16 and 24 nets routed again to 0 violations, no
       antenna violation, the session's own comparison of every cell's master, place, orientation and status
       before and after, frozen with base layers, clock tree, ports, pins, pin order and outline kept (cells
       added, removed, resized and moved 0), and the masks comparison of the two GDS files (112,865 cell
       instances kept, only M1 to M6 and V1 to V5 changed). Run 33 (runs/33_release_1_3_repeat.rst) repeated
       it on a new machine with the same change list, router counts and masks.
   * - R20
     - With the clear taken from status_write and a helper flop that remembers the first edge, a W1C write whose
       address and data arrive at cfg edge E clears the flag at core edge E+1, before it commits at E+2. A
       STATUS read accepted in that cycle returns bit 12 as 0, where a read accepted before the write's response
       must return the old value; bits 8 to 11 clear at E+3.
     - medium
     - The clear acts at the edge at which bits 8 to 11 clear, the first after the commit: the helper flop holds
       the decode and is qualified by the write's response.
     - ``test=regs`` in release 1.3's bench: a STATUS read accepted at every cfg edge from before the handshake to
       eight edges after BVALID, for four W1C writes with two read phases and data with or after the address;
       five W1C writes swept so that the finish falls two and one edges before, at, and one and two edges after
       the clearing edge. A copy of the RTL that clears on the decode directly fails it (read at the BVALID edge:
       transform_done 0, expected 1), and one whose finish loses to the clear fails the sweep.
   * - R21
     - A cfg reset that falls during such a write leaves status_write high until the next cfg edge, so the
       first-edge clear acts while the write itself is dropped and no response follows. The flag clears on a
       cfg reset alone.
     - medium
     - Covered by R20's fix: a dropped write never raises the response, so it clears nothing.
     - ``test=regs`` in release 1.3's bench: a cfg reset asserted in each core cycle from the write's request to
       the edge before its commit (four positions, eight with the data late) raises no BVALID and leaves the flag
       set. A copy of the RTL whose clear takes the held decode without the response fails it.
       ``make eco-mutant-proofs`` (formal/mutants/transform_done_clear) proves by k-induction that the flag and
       every output of fft_regs stay the same with the cfg_rst_n term taken out of the decode, so the response
       alone keeps a dropped write from clearing the flag.

Release 2.0 review
==================

The plan of the 1.2 GHz grade (the fft_engine specification, Release 2.0) met two findings before its bench and
constraints were changed. The review found the rest sound: the inside port shares (498, 363 and 841 ps), the
port-register window of 41.65 ps against 19.2 ps measured in release 1.2, the crossings between the clocks, the
bank read (395 ps against 893 ps with the macros' earlier clock), the scan enable's multicycle within the 10 ns
shift cycle, shift mode and the resets, room for each lane's region in its arm, and the spare clusters placed among
their units' cells. The release's own trial runs then found six more cases in what it changes (R24 to R29).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The bench made core_clk with fixed delays of 445 and 444 ps and read no period argument, so no run applied a
       configured period of 833 ps and the grade's bench check would fail on its first landing. The power script
       also fixed the period at 889 ps, so the grade's power and IR figures would be those of the 1.125 GHz rate.
     - high
     - The bench takes core_clk's period from the run's ``+period_ns``, low for the longer half, and cfg_clk still
       toggles at every rising edge of core_clk. The power script, the grade's constraints and its flow settings
       take the period from the grade's design description and fail without it.
     - ``make bench-periods``: all twelve runs pass at 889 and 833 ps on release 1.2's design and on the grade's,
       with the same port traffic cycle by cycle, the same cycle figures (2,767 cycles between transforms, CYCLES
       register 2,762) and their times in ns scaling with the period; ``make test-bench-periods`` fails on a bench
       copy with the old fixed clock. ``signoff run signoff/fft_engine_1g2.toml --only lock,design,bench`` passes at
       833 ps. ``make test-period-sources`` shows the power script, the grade's SDC and its flow settings each
       failing without the period. Power at the three loads at 833 ps comes with the grade's first routed database.
   * - R23
     - The partner's return is a router and link delay. Held at release 1.2's 133 ns it is 160 cycles of 833 ps,
       and the nine round waits grow by about 10 cycles each, to about 2,857 cycles against 2,800. The bench
       can't show it, since its router model counts cycles.
     - low
     - The requirement stands in cycles, so the grade's bound on the partner's return is 150 cycles of 833 ps
       (125 ns), stated in the integration notes.
     - ``test=workload`` at 833 ps prints the same 2,767 cycles (``make bench-periods``); the integration notes,
       section Router, carry the grade's bound.
   * - R24
     - The sequencer's two copies of the brick-pair states are equal flops, written from the same next state on
       the same clock with the same reset. Yosys's opt_merge merges equal flops unless both carry keep, so
       synthesis leaves one set of nine flops for both the crossbar's load side in the brick channel and the
       sequencer's decisions at the corner, as run 36 had. Run 36's worst path before the tree's repair ran
       about 230 um from that set to the sequencer's clock gates (-177.0 ps).
     - medium
     - The synthesis script (flow/scripts/synth_names.tcl) marks both copies keep.
     - The netlist's count of nine flops of each copy (u_sequencer.pair_state[0..8] and
       u_sequencer.issue_pair_state[0..8], runs 37 and 38). ``make pair-state-proof`` (in CI) proves the copies equal in every
       state reachable from reset by k-induction and fails at step 9 on a copy with one next state broken.
   * - R25
     - Global route's step sets the flow's cell list again and then repairs setup and hold in one call, in which
       the kit's hold buffers are not allowed, so its hold repair inserts BUFx2. It inserted 91 in release 1.2
       (run 26) and 76 in run 36, where one HB4xp67 does the work of about 2.8 BUFx2 at FF (R16, estimate).
     - low
     - flow/scripts/grt_pre.tcl splits the stage's repair into setup on the flow's cell list and then hold with the
       kit's hold buffers (HB*xp67) freed. The final ECO stage's route (flow/scripts/eco_route.tcl) frees them
       for its hold repair too.
     - The hold cells by kind of cell after global route (scripts/hold_cells.tcl). Run 37's global-route repair
       inserted 121 hold buffers and run 38's 109, all of them HB*xp67; run 38's final count is 1,442 HB4xp67 and
       one BUFx4 that global route's setup repair resized from a hold buffer.
   * - R26
     - A metal-only hold fix finds no delay cell among the spares. Release 1.2's clusters hold one BUFx2 each and
       no hold buffer, so release 1.3's three hold misses between the clocks took eight of the register
       cluster's logic spares wired as delays (an XOR2 and an OR2 with their tied inputs, an AO22 fed on all four
       inputs, a NAND2 on both inputs, inverters). Hold at FF ended at +6.81 ps on the flag's read path, against
       release 1.2's +7.58 ps.
     - low
     - Each of the 12 clusters gains an HB1xp67 and an HB4xp67, a short and a long hold delay.
     - The spare count, 324 cells in 12 clusters of 27, against release 1.2's 300 (``make hold-cells``, run 38).
   * - R27
     - Unit bounds that the global placer can't honour. With lane 0, lane 1, and the sequencer and twiddle
       generator at the corner bounded as inclusive, exclusive or suggested regions, OpenROAD's global placer
       counts the other regions' and the top level's movable cells against each region's free area. It computes
       a negative target density (GPL-0302, -0.33 for lane 0 and -0.12 for the corner, and -1.2 with a larger
       lane 0 box) and diverges (GPL-0305). Set after global placement instead, the bounds leave 2,070, 1,934 and
       2,839 cells outside, beyond the detailed placer's reach of 500 sites and 100 rows, and it stops with
       DPL-0017.
     - medium
     - None. The bounds are dropped, and the flow places the lanes without bounds, as in release 1.2. In run 37
       lane 0 stands in one region and lane 1 still in two.
     - Run 37's trial (runs/37_bounds.tcl and runs/37_bounds_trial.tcl), with the placers' messages and each
       unit's cells inside and outside its bound.
   * - R28
     - The port alignment after the tree moves a gated port register only to another net below its own gate.
       When every net below the gate arrives late, as for the 136 exchange output registers behind
       u_exch_tx.u_gate_output at 833 ps, nothing can move: run 37's tree left them +92 ps from core_clk's mean,
       and its routed block read 78.0 ps against the 41.65 ps window, with a clock range of 132.1 ps.
     - high
     - A gate whose registers are all port registers moves as a whole, to the free-running net that corrects
       their mean (flow/scripts/port_clocks.tcl).
     - Run 38: the gate moved to a leaf at 243 ps, the tree's worst port register came out at +29.2 ps, and
       sign-off read 37.1 ps and a clock range of 107.5 ps.
   * - R29
     - The final stage's check passed setup at a floor of 0, where the release's goal is +15 ps, so a routed
       block at +13.52 ps (run 38's first final stage) went to sign-off unmended and failed the goal there.
     - medium
     - The check holds setup to the flow's setup margin (+15 ps), and the fix session mends it to +17 ps
       (flow/scripts/eco_check.tcl, eco_fix.tcl).
     - Run 38: one threshold-voltage swap took setup to +24.64 ps at SS; sign-off read the same.
