Release 1.1: make signoff from a fresh clone (runs 20 and 21)
=============================================================

Run 20 is ``make signoff`` in a fresh clone of this repository, made beside the locked limits into an empty
folder, with an empty HOME and the Makefile's default of 12 threads (the ECO at its own 8). It builds and signs off
release 1.0 from RTL and then release 1.1, the credit-overflow ECO on release 1.0's final database, and runs every
own check on both databases. No build folder, stamp or cached result of runs 16 to 19 was left on the machine.

The first attempt stopped, and the Makefile was mended
------------------------------------------------------

The clone was first made of commit 6f6aba3. Synthesis, floorplan, placement, the clock tree, global and detailed
routing ran, and then release 1.0's final stage stopped at once::

    make[1]: *** No rule to make target '.../build/credit_overflow/flow/results/asap7/fft_engine/base/6_1_fill.odb'.  Stop.
    make: *** [Makefile:86: final] Error 2

The Makefile gave ``eco_steps`` a value twice: once for release 1.0's final stage (the flow's finish step, the ECO
timing stage and the GDS) and again, further down, for release 1.1's ECO session. A recipe reads its variables
when it runs, after the whole Makefile has been read, so release 1.0's final stage read the second value and
started the ECO's steps, which want a database that does not exist yet. No earlier run showed it: since the ECO's
lines were added, every build folder already held release 1.0's final stage, whose stamp does not hash the
Makefile, and CI stops after placement. Commit 699a522 gives the ECO's steps a name of their own
(``eco_session_steps``); nothing else changed. ``make make-vars-check`` (scripts/make_vars_check.py, in CI since
the next commit) now fails when any variable of the Makefile is given a value twice, and fails on a copy with a
second assignment appended; it also fails on 6f6aba3's Makefile (``eco_steps is assigned on lines 83, 335``).

The clone was then moved to 699a522 (``git pull``) and ``make signoff`` was started again in it. Synthesis to
detailed routing were up to date by their stamps, which hash the stages' input files and settings, none of which
differ between the two commits, and the run went on from release 1.0's final stage. What ran is one clone whose
flow stages up to routing were made under 6f6aba3 with the same inputs. Run 21, below, is the same command without
a stop, in a second fresh clone, of commit 12afd4a (699a522 with make-vars-check added to CI), and 12afd4a is
release 1.1's commit.

Stages
------

Times are UTC. The machine was otherwise idle, except for one CI clone (``.ci/run``, 12 minutes) beside the clock
tree, global route and the first ten minutes of detailed routing, and the two ``signoff run --release`` runs named
below beside release 1.0's own checks and the ECO (18:29 to 18:55) and beside release 1.1's own checks (from
19:34).

========================================================  ============  =====================
stage                                                     wall time     end
========================================================  ============  =====================
synthesis                                                 2 min         16:49
floorplan                                                 2 min         16:51
placement                                                 9 min         17:00
clock tree                                                14 min        17:14
global route with repair                                  7 min         17:21
detailed route and fill                                   38 min        17:59
(stop on the Makefile fault, mended, make started again)                18:08
release 1.0: final database, ECO timing stage, GDS        6 min         18:14
release 1.0: hand-off views                               3 min         18:17
release 1.0: signoff run --record                         12 min        18:29
release 1.0: own checks                                   15 min        18:44
release 1.1: ECO session with its incremental route       18 min        19:02
release 1.1: final report, ECO timing stage, GDS          9 min         19:11
release 1.1: synthesis of the patched RTL, views          6 min         19:17
release 1.1: signoff run --record                         13 min        19:30
release 1.1: own checks                                   14 min        19:43, exit 0
whole run of work (1 h 12 min, then 1 h 35 min)           2 h 47 min
========================================================  ============  =====================

Repeatability
-------------

Release 1.0 repeats runs 15 and 16. The detailed router counted the same violations pass by pass (11,984,
1,077, 444, 10 and 0), the ECO timing stage found nothing to fix, ``signoff run --record`` wrote its 25 figures and
runs/signoff.csv equals the committed file, and every own check printed run 16's figures. One sign-off figure
that --record does not write differs: the mutants check (signoff 1.6d) set mutant 15 aside by its own rule, as one
that changes only a RAM's idle pins, unused reads, the order of words or scan mode, and drew another, so release
1.0 gave 29 of 30 where run 16 gave 28 of 30, with survivors 13 and 109 as in run 16. The power script's summary
equals run 16's to the last digit::

    window     run                begin        end  internal  switching  leakage   clock   cells   SRAM   pins
    full       workload        2754.567  10134.156    12.044      7.357    0.063   5.174  19.463   7.87  100.0
    idle       idle_partial     146.341   1035.341     0.817      0.627    0.080   1.243   1.524   0.00  100.0
    partial    idle_partial    1038.897  10746.777     6.727      4.153    0.066   3.272  10.945   4.08  100.0
    stretched  stretched       3543.999  13291.884     9.723      6.111    0.064   4.303  15.897   5.96  100.0

Release 1.1 repeats run 18, now that the ECO runs at a fixed 8 threads. The ECO session logged::

    [INFO FLW-1012] netlist change: 62 cells added, 47 pins rewired
    [INFO FLW-1022] 62 new cells placed, 71 fill cells removed under them

and its incremental detailed route counted 308, 24, 20 and 0 violations, as run 18 did. The ECO timing stage found
the same single hold miss and made the same swap::

    [INFO FLW-0977] fail func BC setup 198.88 ps (0 ends) hold -1.41 ps (1 ends) port 15.1 ps (...)
    swapped credit_overflow_flag$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R hold at u_regs.axil_rdata[11]$_SDFF_PN0_/D
    [INFO FLW-0977] pass func BC setup 198.88 ps (0 ends) hold 3.33 ps (0 ends) port 15.1 ps (...)
    [INFO FLW-0977] pass func WC setup 22.96 ps (0 ends) hold 17.37 ps (0 ends) port 26.4 ps (...)

Release 1.1's ``signoff run --record`` also left runs/signoff.csv equal to the committed file.
eco/credit_overflow/picture.py on run 20's ECO database and change list drew runs/eco_1_1.png again, and the new
file equals the committed one (run 18's) byte for byte: the 62 new cells stand where run 18 put them.

Sign-off
--------

Release 1.0, in ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  rtl          6 of 6 items passed, 716 s
    SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1, in ``make signoff``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 194 s
    PASS  slack        42 of 42 items passed, 143 s
    OPEN  rtl          4 of 6 items passed, 761 s
            fail registers: 2280 of 8306 registers' next states differ from the RTL: u_lane0.slice_carry[0][10], ...
            fail macros: 246 of 592 macro inputs differ from the RTL: u_brick2_ram1.u_macro/ce_in, ...
            note: 507 registers of the RTL have no partner: u_lane0.difference[1][17], ...
            note: 439 registers of the final netlist have no partner: scan_lockup_0, ...
    PASS  equiv        6 of 6 items passed, 766 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN fft_engine_credit_overflow (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The rtl check fails on release 1.1 exactly as in runs 19, 19a and 19c, now on a machine that
kept none of the earlier builds: the same counts and the same unpaired names. It stays on signoff/pending as a fault of the check ('tool:'); equivalence
with the resynthesized patched RTL (6 of 6) and the bench on the final netlist (gatesim, 24 of 24) stand in for it.
The frozen check and the figures of release 1.1 equal run 19's: cells added 62, removed 0, resized 0, moved 0,
nets rerouted 367, 50,342 placed cells, setup +22.97 ps at SS, hold +3.33 ps at FF, port skew 26.4 ps, clock-pin
slew 37.5 ps, 60.60 mW at TT, IR drop 1.64%.

``signoff run --release``
-------------------------

Each ran on run 20's build from the clone, with an output folder of its own and an empty HOME.

Release 1.0 (-j 4, 26 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 1545 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 (-j 6, 20 min), which fails on the open item alone, as run 19b did::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 186 s
    FAIL  rtl          4 of 6 items passed, 1206 s
            fail registers: 2280 of 8306 registers' next states differ from the RTL: ... [open: tool: ...]
            fail macros: 246 of 592 macro inputs differ from the RTL: ... [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL fft_engine_credit_overflow (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Under the release bars an open item fails, so release 1.1 is not signed off while the rtl check stays open.

Own checks on release 1.1
-------------------------

Every own check passed on release 1.1's database in the same make, each as in run 19:

- the four-state reset check on the patched RTL: all 14 control outputs known after reset; its copy without the
  reset fails;
- gating 98.2% of flip-flops behind clock gates, in the patched synthesis and in the final netlist;
- SLVT 7.0% of standard cells in the patched synthesis and 4.5% in the final netlist;
- scan shift: 8 chains holding all 8,657 scan flops, 6 lockup latches;
- power at the loads (19.467 mW of standard-cell power at full load): idle 7.8%, partial 56.2%; the copy with the
  windows swapped fails::

      window     run                begin        end  internal  switching  leakage   clock   cells   SRAM   pins
      full       workload        2754.567  10134.156    12.045      7.359    0.063   5.175  19.467   7.87  100.0
      idle       idle_partial     146.341   1035.341     0.818      0.628    0.080   1.244   1.526   0.00  100.0
      partial    idle_partial    1038.897  10746.777     6.728      4.154    0.066   3.273  10.948   4.08  100.0
      stretched  stretched       3543.999  13291.884     9.725      6.113    0.064   4.304  15.901   5.96  100.0

- the read-back of release 1.1's views as a macro and as a netlist in both modes; the LEF without exch_in_valid
  fails;
- the final floorplan check (56.7% over the L, no bound, every other item passed) and its failing copy.

CI beside the run
-----------------

``.ci/run`` on a clean clone of 6f6aba3, with ``env -i`` leaving only PATH and an empty HOME, exited 0 after 736 s
while this run built the clock tree and routed beside it.

Run 21: the same, without a stop
--------------------------------

Run 21 is ``make signoff`` in a second fresh clone, of commit 12afd4a (699a522 with make-vars-check added to CI),
beside the locked limits, into an empty folder, with an empty HOME, at the same thread counts. Run 20's
``--release`` run of release 1.1 shared the machine for its first 11 minutes, and run 21's own two ``--release``
runs, named below, ran beside its later stages. It exited 0 after 2 h 14 min (8,070 s)::

    synthesis 2 min, floorplan 2 min, placement 10 min, clock tree 15 min, global route 6 min,
    detailed route and fill 35 min (11,984, 1,077, 444, 10 and 0 violations), final stage 3 min, views 2 min,
    release 1.0 signoff run --record 8 min, own checks 10 min,
    ECO session 13 min (308, 24, 20 and 0 violations), final report, ECO timing stage and GDS 7 min,
    patched synthesis and views 4 min, release 1.1 signoff run --record 9 min, own checks 9 min

    SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fft_engine_credit_overflow (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Run 21 repeats run 20. Every verdict line of both sign-offs and every result line of the own checks (PASS and
pass lines, the power summaries, the read-back's delay lines) equal run 20's once the seconds are left out (209
lines each, compared with diff). The clock-tree database and both final netlists are the same files as run 20's,
both ``--record`` runs left runs/signoff.csv equal to the committed file, and the figures in both report.json
files equal run 20's but one: the mutants check settled mutant 13 (rtl/fft_lane.sv:272) as equivalent in run 21,
where it gave 30 of 30, and as a survivor in run 20 and the earlier runs, where it gave 29 of 30; the bar passes
either way, and ``make mutant-proofs`` proves that this mutant changes no port. The same mutant was settled as
equivalent in run 20's ``--release`` run of release 1.1 as well, so the check's verdict on it varies between runs
of the same files; that figure is not among those that ``--record`` writes.

``signoff run --release`` on run 21's build, each with its own output folder and an empty HOME::

    release 1.0:  SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.1:  SIGNOFF FAIL fft_engine_credit_overflow (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Release 1.1's fails on the open rtl item alone, with the same counts as in run 20.

Not checked
-----------

- The rtl check of release 1.1 (open, 'tool:'): equivalence and the bench on the final netlist stand in for it.
- What runs 16 to 19 left on the machine: none of it was there to compare with byte for byte, so run 20 is compared
  with the committed figures, run records and pictures, and run 21 with run 20.
