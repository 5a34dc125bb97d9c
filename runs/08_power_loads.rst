Power at idle, partial and full load, estimated on run 7
========================================================

``scripts/power_loads.py`` simulated the bench's windows on the gate-level netlist of run 7 after the clock tree
(``4_1_cts.odb``), with parasitics estimated from placement, since no routed database exists yet. Activity came from
SAIF files of each window, every pin annotated, and power is read at the typical corner (TT, 0.7 V, 25 C). The
netlist predates the exch_read_next change; the gate-level runs still print the same window times as the RTL.

=========  ======  ===========  ============  =========  =====  ==========  ========
window     cycles  internal mW  switching mW  leakage    clock  cells mW    SRAM mW
=========  ======  ===========  ============  =========  =====  ==========  ========
full       8,301   12.43        7.55          0.063      5.30   20.04       7.87
idle       1,000   0.76         0.56          0.080      1.11   1.40        0.00
partial    10,920  6.90         4.23          0.066      3.28   11.20       4.08
stretched  10,965  9.99         6.23          0.064      4.36   16.29       5.96
=========  ======  ===========  ============  =========  =====  ==========  ========

Idle is 7.0% of full-load standard-cell power (limit 15%), partial load 55.9% (limit 60%), and stretched rounds
81.3% (no target). SRAM power counts each macro at 2 mW times the share of cycles it is enabled and is not in the
ratios. These are estimates: the final figures need the routed database and its extracted parasitics
(``make power``). The fakeram Liberty itself gives about 25 mW of macro power whatever the activity, which the
sign-off command's power figure will include.
