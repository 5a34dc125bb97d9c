Early check of the constraints
==============================

We ran ``signoff run --early`` on the first full-size netlist
(``build/fft_engine/synth.v``) with the two mode files,
``constraints/func.sdc`` and ``constraints/shift.sdc``.

What failed
-----------

The first version declared the allowed skew of 40 ps between the two clock
ports as a source latency on ``cfg_clk``, with ``-early -40`` and
``-late 40``. The sdc check refused it in both modes::

    FAIL  sdc          19 of 21 items passed, 81 s
            fail no_help/func: cfg_clk: a source latency on a generated clock replaces the measured one
            fail no_help/shift: cfg_clk: a source latency on a generated clock replaces the measured one

``cfg_clk`` is a generated clock on its own port, so STA finds no path from
``core_clk`` to measure (OpenSTA also warns STA-1062), and a source latency
would stand in its place. The early and late values also put 80 ps of
pessimism on paths inside the cfg_clk domain while the clocks are ideal.

Fix
---

``cfg_clk`` stays a generated clock, core_clk divided by two. The skew is now
added to the uncertainty of the crossings only, in both directions:
65 ps for setup (25 + 40) and 48 ps for hold (8 + 40). Paths inside either
domain keep 25 and 8 ps.

A second early run on the placed design, with the chains stitched, then
failed on the scan ports in functional mode::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The limits give the scan ports a budget only in shift mode. Without a delay
in functional mode, ``check_setup`` reports ``scan_out`` as unconstrained
endpoints, which the constrained check does not allow either. The SDC keeps
the stream budget of 445 ps on the scan ports in functional mode, and the
block's own signoff configuration needs a ``[[timing.port]]`` entry for
``scan_in*`` and ``scan_out*`` in mode ``func`` with that budget. With such an
entry in a trial configuration the check passes (see the placement runs).

Results
-------

======================  ==============  ===============================
run                     sdc             constrained, exceptions
======================  ==============  ===============================
source latency          fail (2 items)  pass
crossing uncertainty    pass            pass
======================  ==============  ===============================
