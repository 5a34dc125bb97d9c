Power reports at each load on run 14
====================================

``make power`` now writes one report a load into ``build/power/`` (``full.rpt``, ``idle.rpt``, ``partial.rpt``
and ``stretched.rpt``) and takes the specification's ratios from those files. The reports below were made on run
14's database, its final netlist and the extracted SPEF of the final stage, with commit 0334f87's flow and bench.
The changed ``scripts/power_loads.py`` was pointed at the run's folder with ``--build`` and wrote into a folder
of its own (``--work``), since ``make power`` would have rebuilt ``build/``.

Each report names the database, the SPEF, the corner (TT, 0.7 V, 25 C, read from the kit's Liberty), the bench
run and its window in ns, and splits the power by group (clock network, registers, combinational, macros) and by
kind (internal, switching, leakage). Each macro is counted at 2 mW when accessed every cycle, as the
specification says, scaled by the share of the window in which its ``ce_in`` is high. That figure and every
total that includes it rest on the typical-only fakeram7_128x64 model, so they are estimates. The ratios use
standard-cell power only.

Results
-------

The full-load report (``full.rpt``, test=workload)::

    activity     bench run +test=workload on the netlist, window 2754.567 to 10134.156 ns (7379.589 ns, 8301 cycles of 889 ps)
    annotation   100.0% of the pins from the window's SAIF

    group                   internal  switching   leakage     total
                                  mW         mW        mW        mW
    clock network              2.917      2.358     0.011     5.286
    registers                  5.547      1.121     0.025     6.692
    combinational              3.673      3.917     0.028     7.619
    standard cells            12.137      7.396     0.063    19.596
    macros (estimate)          7.868          -         -     7.868
    total (estimate)          20.005      7.396     0.063    27.464

The four loads side by side, in mW:

=========  ==========================  =======  =========  =========  =============  ===========  ========
load       window (ns)                 clock    registers  combina-   standard       macros       share of
                                       network             tional     cells          (estimate)   full
=========  ==========================  =======  =========  =========  =============  ===========  ========
full       2,754.567 to 10,134.156     5.286    6.692      7.619      19.596         7.868        100%
idle       146.341 to 1,035.341        1.128    0.238      0.044      1.411          0.000        7.2%
partial    1,038.897 to 10,746.777     3.275    3.664      4.040      10.979         4.079        56.0%
stretched  3,543.999 to 13,291.884     4.372    5.267      6.327      15.966         5.956        81.5%
=========  ==========================  =======  =========  =========  =============  ===========  ========

The ratio lines, read back from the reports::

    full load: 19.596 mW of standard-cell power (full.rpt, 2754.567 to 10134.156 ns)
    PASS: power_idle: 7.2% of full-load standard-cell power (1.411 mW in idle.rpt), limit 15%
    PASS: power_partial: 56.0% of full-load standard-cell power (10.979 mW in partial.rpt), limit 60%
    INFO: power_stretched: 81.5% of full-load standard-cell power (15.966 mW in stretched.rpt), no target

The figures equal those of run 14's earlier power run, as they should, since the database, the SPEF and the
windows are the same. Idle power is almost all clock network (1.128 of 1.411 mW). The kit's fakeram7_128x64
Liberty gives about 25.2 mW for the eight macros in every window whatever their activity; the reports name it
and leave it out.

Failing case
------------

With ``--swap-windows`` the full and idle windows change places. Measured that way on run 14 (409 s), the
reports carry the idle window under ``full.rpt`` and the check fails::

    full load: 1.411 mW of standard-cell power (full.rpt, 146.341 to 1035.341 ns)
    FAIL: power_idle: 1388.8% of full-load standard-cell power (19.596 mW in idle.rpt), limit 15%
    FAIL: power_partial: 778.1% of full-load standard-cell power (10.979 mW in partial.rpt), limit 60%

Its first try passed, because the ratio step exchanged the two reports a second time. The exchange now applies
to reading only with ``--reports-only``, which is how ``make power`` runs the failing case on the reports it has
just written, with the same two FAIL lines.

What was not run
----------------

``make power`` itself was not run, because it depends on ``final`` and writes into ``build/``. A measurement
took 12 minutes at four threads, or about 7 once the gate-level bench was built. 759 of the 50,245 drivers have
no parasitics in the SPEF, as in the earlier run (under the script's limit of 5%). That the clock group of
``report_power`` holds the clock gates as well as the clock buffers rests on OpenSTA's grouping and was not
checked cell by cell.
