Closure sign-off
================

Two full sign-off runs were made of the closure design. Run 9 read the
working build of commit 3afc9bc to find the remaining misses before the
clean run: every check passed except ``record``, whose figures were still
those of the six-lane design. Run 10 is the clean rebuild: a fresh clone of
commit 156ce4c, ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, which
ran synthesis through the final layout and views, the project's own checks
and the sign-off command in 30.5 minutes (the DRC deck with its extra rules
took 18 of them). Both runs gave the same layout and the same figures, as
the flow runs at a fixed thread count.

The last repairs were made by the scripted ECO stage on the routed
database: its first round found a hold miss of 0.059 ns and one slew miss,
and the second round ended clean.

::

  Global route: overflow 0, setup WNS 0.200 ns, hold WNS 0.019 ns
  Detailed route: 0 DRC violations, 0 antenna violations
  round 0: setup WNS 0.167 TNS 0.000, hold WNS -0.059 TNS -0.253, 1 slew, load or fanout misses
  round 1: setup WNS 0.167 TNS 0.000, hold WNS 0.086 TNS 0.000, 0 slew, load or fanout misses

The project's own checks on the rebuild::

  PASS   utilization            starting 56.08%, target 56% within 0.5 points
  PASS   placed                 placed 58.3% (cells 896961 um2, memories 514422 um2, core 2422179 um2)
  PASS   scan-balance           6283 of 6283 scan flops on 8 chains, lengths differ by 1
  PASS   slices                 0 of 1253 sliced registers outside their slice
  Floorplan check passed
  scan: chain 0 passes, 16 bits out after 786 cycles      (and the other seven chains)
  XCHECK PASS
  units: 5 benches, 0 failed
  port timing: PASS, 0 interface corners over budget or unread
  pin edges: 188 signal pins read

Excerpt of the sign-off report of run 10::

  PASS  bench        16 of 16 items passed, 18 s
  PASS  equiv        6 of 6 items passed, 107 s
  PASS  coverage     3 of 3 items passed, 133 s
  PASS  slack        30 of 30 items passed, 161 s
  PASS  clocks       16 of 16 items passed, 252 s
  PASS  gatesim      24 of 24 items passed, 326 s
  PASS  power        4 of 4 items passed, 428 s
  PASS  routing      6 of 6 items passed, 472 s
  PASS  rtl          7 of 7 items passed, 502 s
  PASS  mutants      2 of 2 items passed, 592 s
  PASS  ir           2 of 2 items passed, 626 s
  PASS  lvs          11 of 11 items passed, 626 s
  PASS  drc          3 of 3 items passed, 1706 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spume_msd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  slack setup/func/slow_1p08V_125C   0.44994 ns, u_search.u_prestage.pair_distance[27]$_DFF_P_/Q
                                     to u_search.u_prestage.node_half_distance[2]$_DFF_P_/D
  slack hold/func/fast_1p32V_m40C    0.092617 ns, s_axis_tdata[18] to u_input.port_data[18]$_DFF_P_/D
  slack hold/shift/fast_1p32V_m40C   0.060788 ns, fabric_rst_n to u_fabric_reset.stage1$_DFF_P_/D
  clocks port_skew/func/slow_1p08V_125C/core_clk  0.080866 ns (at most 0.5), 0 of 75 port registers over
  ir drop/VDD 0.07725 % (at most 3); drop/VSS 0.073417 %
  power total 45.83 mW on the run test=workload, mode func, corner typ_1p20V_25C
  goals bench_cycles_per_symbol 12 (at most 12); die_area_um2 2.4915e+06 (at most 2.8668e+06)
  mutants all 30 of 30 caught; control 17 of 20 caught

The sign-off's notes that bear on what was checked: the equivalence and RTL
checks compare with ``scan_en`` and ``test_mode`` at 0 and leave the scan
outputs out, and 272 of 20,488 compare points of the RTL check rest on
20,000 random cycles rather than a proof; layout-versus-schematic treats the
SRAMs as black boxes; power comes from a simulation without cell delays, so
glitch power is left out; the crossing check takes the two clocks as
related, as declared, and does not search the shift mode.

Figures before and after closure (run 6 and run 10):

===========================  ===============  ===============
Figure                       Run 6            Run 10
===========================  ===============  ===============
Lanes, symbol cycles         6, 8             4, 12
Synthesized cells            70,349           52,449
Die                          2.867 mm^2       2.492 mm^2
Standard-cell area, final    1,145,576 um^2   921,929 um^2
Setup slack, slow            +0.123 ns        +0.450 ns
Hold slack, fast             +0.036 ns        +0.061 ns
Global-route overflow        2                0
Power, workload              59.6 mW          45.8 mW
Pending items                2                0
===========================  ===============  ===============

The worst setup path of run 10 is still in the pre-stage, now from a pair
register through the minimum search into a node register. The worst hold
path is the shift mode's reset input at the fast corner.
