Hand-off documents and their figures
====================================

The README was cut to the current releases (1.5 and 1.4), and the history
of every release moved to ``doc/releases.rst`` with its figures. Both were
then read against the tree, the runs table, ``runs/signoff.csv``, the run
records and the integration notes. This record lists what that reading
found, what was corrected, and the figures that no committed record held
until run 47 read them. No RTL, constraint, flow script, sign-off
configuration or test changed. The only new make target is
``make low-power-unit-picture``, which draws the README's picture.

Run 47
------

A fresh clone of e710179 ran ``make -j3 signoff`` in 68 minutes. Every
configuration was rebuilt from synthesis or its ECO and signed off:

::

  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check-release-defs: PASS, the final DEFs match runs/release_1.3_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.4_defs.sha256
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_spares: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spume_msd_revision: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_low_power: 31 passed; not applicable: rebuilt, levels, faults

The 1.5 final DEF has the same sha256 as that of run 43 (b752409f...), and
the 1.0 to 1.4 final DEFs are those of release 1.4, so every figure below
belongs to the layouts that the releases name.

Corrections
-----------

=================================  ===================  ===================================
Figure                             Was                  Now, and its source
=================================  ===================  ===================================
1.5 hold at the slow corner        +0.337 ns (the       +0.193 ns, the shift mode, as the
(all-release targets table)        functional mode)     other columns give
                                                        (``15_low_power_timing.rst``)
1.5 port register skew             0.083 ns, limit      0.061 ns functional (limit 0.5),
                                   0.5 ns               0.083 ns shift (limit 1.2), run 47
1.5 port timing change             "a few tens of       up to 1.15 ns, the configuration
(integration notes)                picoseconds"         outputs (the notes' own table)
1.1 standard cells                 61,335               61,329 (spare plan log, and the
(specification, Spare cells)                            area report of run 47)
Share of spares, 1.4 and 1.5       3.3% and 3.2%,       3.3% of the 59,984 cells placed
                                   bases not given      when 1.4's spares were added
                                                        (3.0% of the final 65,852); 3.2%
                                                        of 1.5's final 62,988
=================================  ===================  ===================================

For 1.0 to 1.4 the port register skew that the tables give is that of
``core_clk`` in the functional mode, which equals the shift mode's. For 1.5
the sign-off's single figure (``port_skew_ns``) is the shift mode's: the
worst shift-mode port register is the input stage's ``data_count[12]``,
whose clock arrives 0.083 ns before the mean. The table now gives both.

The README also states the causes of 1.4's two weaknesses apart (the
6.8 ns synthesis aim gives the small setup margin, the late capture clocks
of five memories give the 0.256 ns skew), gives the end-of-stream figure
that the requirement bounds (a single held word out in 94 cycles), names
the base of the spare reach (logic cells, each function's nearest spare),
and says that a release's commit can add documents to the commit of its
runs.

Figures read in run 47
----------------------

These figures were in the documents with no committed record behind them.
Each is read from run 47's sign-off reports or the project's own checks,
and each equals the documents' figure.

======================================  ==============  ==========================================
Figure                                  Documents       Run 47
======================================  ==============  ==========================================
1.0 cells, buffers and ties aside       51,263          size: ``51263 cells (at most 93000),
                                                        buffers and ties aside``
1.2 port register skew                  0.083 ns        0.083111 ns, both modes
1.2 clock slew, typical corner          90 ps           89.697 ps
1.4 placed utilization                  58.6%           ``placed 58.6%`` (placement check)
1.4 final cells                         65,852          ``cells 65852`` (area report)
1.4 scan chains                         787 and 788     two of 787 and six of 788 flops
1.4 clock slew, typical corner          88 ps           88.225 ps
1.4 fabric_clk port register skew       0.033 ns        0.033167 ns
1.4 and 1.5 slices                      0 of 1,253      0 of 1253 registers outside their slice
1.5 static drop                         0.059% VDD,     0.059% and 0.073%
                                        0.073% VSS
1.5 mean clock arrivals, slow corner    1.488 and       fabric_clk mean 1.488, core_clk mean
                                        1.543 ns        1.543
1.5 placed utilization                  57.8%           ``placed 57.8%``
1.5 final cells                         62,988          ``cells 62988``
1.5 clock tree pins                     9,154           9154 at each corner and mode
======================================  ==============  ==========================================

Not checked
-----------

Run 14's "29 passed" for 1.0 is in no record, and run 47 gives 30 with
the record check that came later, so it stands as the README gave it.
Figures of runs before run 10 are taken from their records as they are.
No figure of the superseded releases' reports was compared beyond those
above.
