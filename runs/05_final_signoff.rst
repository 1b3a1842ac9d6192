Final sign-off from a clean checkout
====================================

``make signoff`` was run on a fresh clone of commit b33b4ee with an empty
build folder, eight threads and ``--record``. It rebuilt the design from
synthesis through the clock trees, routing, ECO, fill, the GDS and the
hand-off views, ran the project's own checks (floorplan and scan targets,
slice report, scan shift through all eight chains on the final netlist,
four-state reset check) and then the full sign-off in both modes at the
slow, typical and fast corners. The flow took about four minutes and the
sign-off 31 minutes, most of it the DRC deck with the kit's extra rules.

The project's own checks::

  PASS   utilization            target 56%, placed 58.2%
  PASS   scan-balance           6875 of 6875 scan flops on 8 chains, lengths differ by 1
  PASS   slices                 0 of 1377 sliced registers outside their slice
  SCAN PASS
  XCHECK PASS

The sign-off's verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  bench        16 of 16 items passed, 11 s
  PASS  coverage     3 of 3 items passed, 14 s
  PASS  placement    3 of 3 items passed, 28 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  grid         7 of 7 items passed, 53 s
  PASS  antenna      1 of 1 items passed, 69 s
  PASS  crossings    4 of 4 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  parasitics   3 of 3 items passed, 126 s
  PASS  electrical   19 of 19 items passed, 127 s
  PASS  slack        30 of 30 items passed, 128 s
  PASS  corners      12 of 12 items passed, 130 s
  PASS  macros       11 of 11 items passed, 172 s
  PASS  constrained  19 of 19 items passed, 236 s
  PASS  clocks       16 of 16 items passed, 238 s
  PASS  exceptions   3 of 3 items passed, 238 s
  PASS  sdc          23 of 23 items passed, 238 s
  PASS  gatesim      24 of 24 items passed, 294 s
  PASS  power        4 of 4 items passed, 338 s
  PASS  rtl          7 of 7 items passed, 488 s
  PASS  routing      6 of 6 items passed, 497 s
  PASS  ir           2 of 2 items passed, 573 s
  PASS  mutants      2 of 2 items passed, 610 s
  PASS  lvs          11 of 11 items passed, 717 s
  PASS  drc          3 of 3 items passed, 1738 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spume_msd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv`` holds the recorded ones):

========================================  ==================================
Figure                                    Value
========================================  ==================================
setup slack, func, slow corner            +0.123 ns
hold slack, fast corner (func and shift)  +0.036 ns
hold slack, func, slow corner             +0.060 ns
mean clock arrival, slow, core / fabric   1.686 / 1.692 ns
port register skew                        0.372 ns (limit 0.5 ns)
clock slew at register pins (typical)     79 ps (limit 150 ps)
power on the sustained workload           59.6 mW
static drop                               0.087% (1.04 mV)
DRC markers, router violations            0, 0
synthesized cells, placed cells           70,349, 80,492
utilization of the final layout           59.4%
die                                       2,072.16 x 1,383.48 um
========================================  ==================================

Global route in this build ended 2 tracks over its reserve, within the
route stage's tolerance of 10, and detailed routing ended clean. That
tolerance stays an open item, as does the pre-stage's rate (design review
T5). The static drop is judged at the feed points that the integration notes
give; it rests on the SRAMs' Liberty power, which the kit gives at each
corner.
