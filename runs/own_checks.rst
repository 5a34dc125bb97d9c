Own checks
==========

The ``signoff`` command does not measure the reset state of the ports, the
share of gated flip-flops, the Vt mix, the scan shift or the load power ratios,
so we check these with short scripts. The scan shift check
(``scripts/scan_shift_check.py``) and the power-load script
(``scripts/power_loads.py``) are described in their own help text; the
power figures are in the record of run 8, and the three below run in CI. Each one prints what it read and ends with a ``PASS`` or ``FAIL``
line. It exits with 1 on a miss, and also when it cannot run (a missing
file, a tool that is not installed, or a line that it cannot read).

Reset state of the control outputs
----------------------------------

``scripts/reset_x_check.py`` runs a four-state simulation of the RTL in
Icarus (``iverilog -g2012``) with its own bench, ``tests/reset_x_tb.sv``, and
the models of the SRAM and the ICG cell in ``tb/models``. The bench holds
both resets low for 8 core cycles with both clocks running and every input
at a known value, then releases them and samples the control outputs at
every falling edge of ``core_clk`` for 64 cycles. The control outputs are all
output ports except the data buses (``result_out_tdata``, ``exch_out_data``,
``exch_out_head`` and ``axil_rdata``). The script names them and fails when
the ports of ``fft_engine`` no longer match that list. The target is that
none of them is X or Z in any sampled cycle. Each signal is tested on its own
as ``(^signal) === 1'bx``, because Icarus 13 gets ``$isunknown`` of a
concatenation wrong. Run it from the top of the repository with
``python3 scripts/reset_x_check.py``. The option ``--skip-reset`` is the
failing case: the bench never asserts either reset, and the check fails with
five outputs unknown (``result_out_tlast``, ``exch_out_valid``,
``exch_in_credit``, ``axil_awready`` and ``axil_wready``).

Icarus 13 could not compile the first RTL (a part-select of a function's result, a function argument with an
unpacked dimension, and two signals used ahead of their declarations). Those were rewritten, and the check now
passes on the RTL with all 14 outputs known (make test on commit 3742452), while ``--skip-reset`` fails as
described above.

Clock-gated flip-flops
----------------------

``scripts/gating_share.py NETLIST`` reads a flat gate-level netlist and
counts the flip-flops (ASAP7 ``DFF*`` and ``SDF*`` cells) whose ``CLK`` pin is
driven by the ``GCLK`` pin of an ICG cell, either directly or through
buffers, inverters and ``assign`` statements only. It therefore reads the
netlist after clock tree synthesis as well as the synthesized one. A flop
behind an ICG cell whose enable is tied high counts as ungated. The target is
at least 90% of the flip-flops. The script lists every ungated flip-flop by
instance, with the start of its clock path (a port, a logic cell or a
constant). It reads escaped names, bit and part selects, concatenations and
``assign`` statements, and any other statement makes it fail. Run it as
``python3 scripts/gating_share.py build/fft_engine/synth.v``. The option
``--example`` runs it on a small built-in netlist written the way OpenROAD
writes one after CTS (a root buffer, leaf buffers, an inverter pair and
escaped names). There 8 of 12 flip-flops are gated, and the check fails at
66.7%.

Vt mix
------

``scripts/vt_share.py FILE`` reads a gate-level netlist or, when the name
ends in ``.def``, the ``COMPONENTS`` section of a DEF. It takes the threshold
of each ASAP7 cell from the end of its name (``_L``, ``_R`` or ``_SL``) and
prints the LVT, RVT and SLVT split. Fill, tap and decap cells are left out of
the count, as are the SRAM macros, and the script prints how many it left
out. The target is SLVT on at most 25% of the remaining standard cells. A
kit cell with another suffix fails the check, and so does a DEF whose number
of components differs from its header. Run it as
``python3 scripts/vt_share.py build/fft_engine/synth.v``, or on a DEF written
from the placed database. The option ``--example`` runs it on a small
built-in DEF with 3 SLVT cells among 10 logic cells, next to 10 tap, fill
and decap cells and one macro. It fails at 30%, where counting the physical
cells would have given 15%.

Scan shift and lockup latches
-----------------------------

``scripts/scan_shift_check.py DATABASE`` traces the eight chains from ``scan_in`` to ``scan_out`` through
buffers, inverters and lockup latches, writes the netlist and shifts a random pattern through every chain in
Verilator on the kit's cell models. Besides the shift, it fails a chain that changes between the clock ports
without exactly one lockup latch clocked from the launching flop's port, or that holds a latch where the clock
does not change. On run 11's database after the tree (``build/flow_r2``, stitched before lockup latches were
added) all eight chains shift, and the check fails as it should::

    chain 5 changes clock domain 1 times (core_clk:1072,cfg_clk:10), 0 lockup latches, 1 changes without one, ...
    chain 6 changes clock domain 3 times (core_clk:1013,cfg_clk:68), 0 lockup latches, 3 changes without one, ...
    chain 7 changes clock domain 2 times (cfg_clk:43,core_clk:1039), 0 lockup latches, 2 changes without one, ...
    FAIL: scan_shift_check: chains 5 6 7 change clock without a lockup latch or hold a latch where the clock does not change

``--break-chain N`` is the second failing case: it swaps the scan inputs of two flops of chain N in the
simulated copy, and the shift then loses the pattern.

Floorplan and scan structure
----------------------------

``scripts/check_floorplan.tcl`` (``make check-floorplan``, in CI) reads the placed database and checks the
outline, the notch, utilization over the L, the macros, pins, rails and routing layers, and the scan structure:
every flop but the reset synchronizers and the chains' lockup latches (``scan_lockup_*``, DLLx1) is a scan flop,
each of the eight chains runs from its ``scan_in`` to its ``scan_out`` through buffers and lockup latches and
holds every scan flop once, and the chains pass each lockup latch once. ``make test-check-floorplan`` writes a copy
of the placed database with a die 10 um wider and with the first lockup latch's input cut, and the check must fail
on both. On run 13's placement it passes (8 chains of 8,653 flops, 6 latches passed) and the copy fails::

    FAIL: die is the square of side 158 um (found 168.000 x 158.000)
    FAIL: 7 of 8 chains from scan_in to scan_out, holding 7571 of 8653 scan flops ({chain 5 stops after 541 flops})
    FAIL: the chains pass every lockup latch once (4 passes, 6 latches)

Before the latches were followed, the check counted them as plain flops and stopped chains 5 to 7 at them, and
the CI run of the landing with run 12 failed on it.

The check takes a stage (``CHECK_STAGE``). Starting utilization belongs to the first placement, so it holds
utilization to 53 +- 3% only on the placed database. On the final database (``make check-floorplan-final``, run by
``make signoff``) it reports utilization without a bound and holds everything else: the outline and the notch,
nothing in the notch on any layer, pins, macros, keep-outs, the routing layers and the chains with their lockup
latches. ``make test-check-floorplan-final`` moves a scan flop of a copy of the final database into the notch and
cuts the first lockup latch's input, and the check must fail there. On run 14's final database it passed every
line (utilization 56.6%, reported) and failed the copy::

    FAIL: no instance in the notch (1 found)
    FAIL: every shape and instance on VDD connects to its pins
    FAIL: every shape and instance on VSS connects to its pins
    FAIL: 7 of 8 chains from scan_in to scan_out, holding 7571 of 8653 scan flops ({chain 5 stops after 541 flops})
    FAIL: the chains pass every lockup latch once (4 passes, 6 latches)

Run 15 (``make signoff``) passes both stages: 53.3% over the L at placement and 56.7% on the final database.

Results
-------

===============================================  ==================  ==================================
input                                            gated flip-flops    LVT, RVT, SLVT share of cells
===============================================  ==================  ==================================
synthesized netlist (``synth.v``)                8,505 of 8,638      20.4%, 72.0%, 7.6%
placed database (written as Verilog and DEF)     8,505 of 8,638      25.6%, 60.6%, 13.8%
===============================================  ==================  ==================================

Both give 98.5% gated flip-flops. The ungated ones are the four flops of the
two reset synchronizers and 129 flops clocked straight from ``core_clk``:
93 in the exchange receiver and 27 in the exchange transmitter (credits,
FIFO pointers and counts, round counters), the five valid bits of lane 1,
three in the sequencer and one in the twiddle generator.
The placed database left out 2,426 tap cells and the 8 macros. The netlist
from the placed database was synthesized before the current ``synth.v``, so
the two rows come from different synthesis runs. The reset check did not run
on this RTL (see above).

Bench with assertions
---------------------

The sign-off bench check builds the top-level bench with Verilator without ``--assert``, so the RTL's eleven
immediate assertions (the exchange transmitter's and receiver's FIFO, header, staging and credit rules, and the
macro wrapper's single port) never ran in it. ``scripts/bench_assertions.py`` builds the same bench and RTL with
``--assert`` (``verilator --binary --timing``, the timescale and runs from the design description, the SRAM and
ICG models from ``tb/models``), runs all twelve bench runs four at a time, and passes only if each ends with
``BENCH PASS`` and no assertion fires. A build error, a crash, a time-out or a run without that last line fails.
``make bench-assertions`` runs it, and both targets run in CI beside the flow.

``make test-bench-assertions`` is its failing case. It builds a copy of the RTL in which the sequencer no longer
waits at a stage turn (``turn_wait`` tied to 0), and the check must fail on the macro wrapper's assertion::

    test=inverse  FAIL  0.0 s  assertion rtl/sram_128x64.sv:30 fired at 297.000 ns in fft_engine_tb.dut.u_brick1_ram0: sram_128x64: read and write of the single port in one cycle

On commit 9fceae6 the unchanged RTL passes all twelve runs with the assertions compiled in (about 70 s, nearly all
of it the build). Verilator names the line of the assertion's ``$error`` (30), one below the ``assert`` (29).

Surviving mutants
-----------------

``signoff run signoff/fft_engine.toml --only mutants`` on commit 9e43679 passes both bars, with 28 of 30
mutants caught over all modules and 19 of 20 in control logic. Three mutants survive. The command gives up on a
proof over the whole engine after about a minute, so we prove each one on its own module with Yosys and
SymbiYosys. ``make mutant-proofs`` runs these proofs from the checkout, with the scripts, miters and diffs in
``formal/mutants/``. It copies ``rtl/`` into ``build/mutant_proofs/``, applies each mutation as a one-line diff
to a renamed copy of its module and checks that copy against the original. The same check is run on the opposite
change (``wrong.diff``) and must fail there, so none of the proofs passes by construction. The target fails
unless all nine checks end as expected, and a time-out, a tool error or a diff that no longer applies is a
failure. It takes about four minutes on at most two cores (232 s here), half of it in the induction for
mutant 109.

None of the three mutants changes a port, so no test can catch them, and they stay as survivors that the bars
allow for. The mutant numbers belong to this draw and move when the RTL changes.

======  ============================  =========================================  ====================  ===============================
number  place                         change                                     folder                result
======  ============================  =========================================  ====================  ===============================
13      ``rtl/fft_lane.sv:272``,      ``quotient[16:15] == 2'b10 && carry_out``  ``lane_rounding``     equal on ``fft_lane``, all
        in ``u_lane0.out_a``          stuck at 0 in the ``below`` term of                              5,118 matched bits
                                      rounding                                                         (equiv_simple)
15      ``rtl/fft_exch_rx.sv:195``    enable of half 1's header clock gate       ``rx_header_gate``    equal on ``fft_exch_rx``
                                      stuck at 1                                                       (k-induction, depth 8)
109     ``rtl/fft_exch_tx.sv:71``,    ``asm_valid_q`` stuck at 1 in the          ``tx_point_staging``  equal on ``fft_exch_tx`` while
        in ``g_point[3]``             staging enable of point 3                                        every flit is whole
                                                                                                       (k-induction, depth 8)
======  ============================  =========================================  ====================  ===============================

For mutant 13, Yosys matches the registers and outputs of both copies by name and proves each bit equal, given
equal values one cycle before, with the ICG cell as a black box whose enable is compared. The miters of 15 and
109 run the original module and the mutated copy side by side from a start of zeros, with the same registered
inputs, ``scan_en`` low and a latch model of the ICG cell (``formal/mutants/icg_model.v``), and assert that
every output is equal in every cycle. Their ``proof`` task adds the induction lemmas, and their ``ports`` task is
a bounded check of the outputs alone, run on the wrong change to show that it differs at a port. Each solver step
is half a ``core_clk`` period. The run on the RTL of commit 9e43679 gives::

    ok    lane_rounding mutant equiv       pass   as expected    28 s  all 5118 matched bits proven
    ok    lane_rounding wrong equiv        fail   as expected    35 s  unproven: out_a out_b
    ok    rx_header_gate mutant proof      pass   as expected    35 s  successful proof by k-induction
    ok    rx_header_gate wrong ports       fail   as expected     4 s  exch_in_credit_equal, step 7
    ok    tx_point_staging mutant proof    pass   as expected   108 s  successful proof by k-induction
    ok    tx_point_staging wrong ports     fail   as expected     6 s  exch_out_data_equal, step 9
    PASS: mutant proofs, 9 of 9 checks as expected in 232 s

Mutant 13 drops the term that keeps ``below`` low for the one quotient that rounds up onto -32,768 (bits 17:15
at 110, bits 14:0 all ones and the round-up set). The rounded value there is 0x7fff + 1 = 0x8000, which is also
the saturated value, so the term is redundant for every input. The diff changes the function and therefore all
four of its calls in both lanes, which covers the one call that the command changed. With the term stuck at 1,
the 64 output bits of ``out_a`` and ``out_b`` stay unproven.

Mutant 15 makes half 1's header register follow its expected header in every cycle, where the original loads it
one cycle after its round starts. The expected header depends only on the round number and on the configuration
registered at ``xfer_start``. Both change only at a start or a release, which also close the round, and the
header is read only while its round is open. The lemmas are that all other registers are equal and that the
header of an open round equals its expected header. With the enable stuck at 0, the proof fails on that lemma,
and the bounded check finds ``exch_in_credit`` different at step 7.

Mutant 109 lets point 3's staging register load also in cycles without a beat, from input registers that still
hold the last beat. That beat was staged already, so the load writes the same value again. The exception is a
beat that arrives at the edge where the core reset asserts. The input registers take it while ``asm_valid_q`` is
cleared, so the original drops it and the mutant stages its point 3. The staged value reaches a port only in a
flit whose last beat lacks point 3 and whose earlier beats since the reset never staged it, which is a flit that
is not whole.

The proof of mutant 109 therefore assumes that every pushed flit is whole. This is the transmitter's own
assertion ("flit pushed with positions missing"), which the RTL checks at every edge out of reset, and the miter
takes it at the reset edge too. It holds because the crossbar builds whole flits. It sends each flit as one beat
of four points or as two beats of complementary halves (points 0 and 1 with 2 and 3, or 0 and 2 with 1 and 3),
from issue counts that restart at zero after a reset and at every stage. The lemmas are that all other registers
are equal, that point 3's staging differs only while no point 3 is staged for the flit in assembly, and that a
held beat which staged point 3 still matches the staging. The ``cover`` task shows that the two staging
registers do differ under the assumption, also while a flit leaves, so the assumption does not rule the case
out. With the assumption removed from the miter, the target fails, because the proof of the mutant finds FIFO
entry 0 different at step 7. With the enable stuck at 0, the bounded check finds ``exch_out_data``
different at step 9.

No proof covers the whole engine, and the proofs run on the RTL with a model of the ICG cell, not on the
netlist. The whole-flit rule at the reset edge rests on the crossbar's structure rather than on a proof, since
neither the crossbar nor the sequencer is in the miter. An earlier bench run with a bound checker of the same
rule at every edge found every pushed flit whole and no beat with point 3 at a reset edge, but that checker is
not kept in the repository.

Release 1.1
-----------

``make eco-signoff`` runs the same checks on release 1.1's patched RTL and database, each with the options
``--design eco/credit_overflow/design.json`` and a work folder under build/credit_overflow/, so that release 1.0's
results stay as they are. On run 18's database (with run 19's extracted parasitics for power):

===============================================  ====================================================
check                                            result
===============================================  ====================================================
reset state, patched RTL (and without reset)     PASS, 14 control outputs known (fails, 5 unknown)
gated flops, patched synthesis and final         98.2% and 98.2%
SLVT share, patched synthesis and final          7.0% and 4.5%
scan shift through all chains                    PASS, 8 chains, 8,657 flops
floorplan check, final database (bad copy)       all passed, 56.7% over the L (fails: notch, chain)
load power (swapped windows)                     idle 7.8%, partial 56.2%, stretched 81.7% (fails)
read-back of the views (damaged LEF)             PASS as macro and netlist, both modes (fails)
mutant proofs, patched RTL                       9 of 9 as expected
===============================================  ====================================================

Full load is 19.467 mW of standard-cell power, against 19.463 mW in the same script's report on release 1.0's
build, since the new logic idles while the router keeps its contract. The patched synthesis gives 7.0% SLVT where release 1.0's synthesis gave 8.4%; that netlist
is only equivalence's reference, and the layout keeps release 1.0's cells.
