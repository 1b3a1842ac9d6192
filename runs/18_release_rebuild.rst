Release 1.5 rebuilt on every build machine, and 1.5.1 on it
============================================================

This record covers why the 1.5 flow gave two final databases on two kinds
of build machine, the change that makes it give the 1.5 release's, release
1.5.1 laid out again as the ECO on that database (run 52), and the sign-off
of all eight configurations from a fresh clone with the release run of
1.5.1 (runs 53 and 54).

What was seen
-------------

Releases 1.5.1 and 1.4.1 were made on a build machine (15 cores, Intel
with AVX-512) on which the 1.5 flow gave the final DEF e1fbd4a2... (62,993
cells), while the 1.5 release runs 43, 45 and 47 had given b752409f...
(62,988 cells); 1.0 to 1.4 rebuilt to their release DEFs there
(``17_reset_fix.rst``, The build machine). 1.5.1 was the ECO on
e1fbd4a2..., and its ``[frozen]`` exceptions, figures and DEF record came
from it. A clean rebuild of 263be0b on another build machine (8 cores,
23 GB) gave b752409f... for 1.5 and eae177f8... for 1.5.1, and the 1.5.1
sign-off failed its frozen check alone: 43 of the 72 removed cells were
hold cells whose names in that database were not those on the except list
(``hold19038`` and 42 more against ``hold18983`` and 42 more). Its DEFs of
1.5 and 1.5.1 failed the record of ``check-release-defs``; 1.4 and 1.4.1
matched.

Cause
-----

Read stage by stage on the AVX-512 machine, against the figures of the
1.5 release record:

- Synthesis gives the same netlist in every build here, and the sign-off's
  synthesized cell count (52,022) is run 43's. The placement's fill
  (57.8%) and the clock tree pin count (9,154) are run 43's too; the clock
  tree's worst pin slew is not (0.197 ns against 0.176 ns).
- Thread and processor counts: a run of the whole 1.5 flow under
  ``taskset`` on eight processors gave every stage database and the final
  DEF of the normal build (e1fbd4a2...). The layout tool runs at the fixed
  thread count of the Makefile already.
- The spare plan between placement and the clock tree is the one stage in
  Python with numpy. numpy picks each kernel by the processor (2.4.6 here,
  with the kernel groups X86_V3, X86_V4, AVX512_ICL and AVX512_SPR found),
  and the plan orders the core rows by their distance from a cluster
  centre with ``np.argsort``, whose default sort is not stable. Rows at
  equal distance above and below a centre come out in an order that
  depends on the kernel, and the first row that gives the least distance
  takes the cluster. With numpy's groups switched off by
  ``NPY_DISABLE_CPU_FEATURES``, the plans of the three releases that make
  one are:

  ==================  ================  ================  ================
  Kernels             1.2 plan          1.4 plan          1.5 plan
  ==================  ================  ================  ================
  AVX-512 (all on)    889ee52b...       23af08d8...       2fca85bc...
  x86-64-v3           889ee52b...       23af08d8...       14f16144...
  baseline            889ee52b...       bebcfcc4...       ce04c6e8...
  stable sort         -                 342527e4...       2fca85bc...
  ==================  ================  ================  ================

  The AVX-512 and x86-64-v3 plans of 1.5 differ in eleven cells of cluster
  c128, mirrored between two rows. The 1.2 and 1.4 plans do not depend on
  the AVX-512 kernels, which is why those releases rebuilt everywhere.
- Two whole 1.5 flows with numpy's kernels limited for every step: at
  x86-64-v3 the final DEF is b752409f..., the 1.5 release's; at the
  baseline it is 4de7db45.... So the 1.5 release runs and the failing
  rebuild gave what numpy's x86-64-v3 kernels give, and nothing else in
  the flow was seen to depend on the processor.

A stable sort does not help: it gives the AVX-512 order for 1.5 and yet
another plan for 1.4, so it would move both releases.

Mend
----

``scripts/spare_plan.py`` sets ``NPY_ENABLE_CPU_FEATURES=X86_V3`` (and
drops ``NPY_DISABLE_CPU_FEATURES``) before it imports numpy, and stops
unless numpy then reports X86_V3 on and X86_V4, AVX512_ICL and AVX512_SPR
off. Synthesis and the layout tool already need an x86-64-v3 processor.
With it, the AVX-512 machine gives the 1.5 plan 14f16144... and the 1.5
final DEF b752409f...; the 1.2 and 1.4 plans are unchanged.

``make check-spare-plans`` (in CI after the 1.4 and 1.5 placements)
compares both plans with ``runs/release_spare_plans.sha256`` (written by
``make release-spare-plans``) and checks that the kernel check refuses a
set of kernels with X86_V4 on. With the earlier ``spare_plan.py`` it fails
on the AVX-512 machine::

  build/spume_msd_low_power/spare_plan/spares.tcl: FAILED
  check-spare-plans: FAIL, a spare plan differs from runs/release_spare_plans.sha256

1.5.1 on the released 1.5 database (run 52)
-------------------------------------------

The 1.5.1 ECO on b752409f... gives the final DEF eae177f8..., that of the
failing rebuild. The patch is the same (65 changed endpoints, 81 copied
gates, 72 cells of 1.5 freed: 11 gates, 60 hold cells of which 51 delay
cells, and one rebuffer), so the goals stay; the except list of
``signoff/spume_msd_reset_fix.toml`` now names the 72 removed cells of the
functional stage's report on that database. The stage's own figures:

=====================================  ======================
Start                                  62,994 cells without fill
Start global route overflow            6 tracks on 6 gcell edges
Tap buffers                            21
Nets routed                            185 (then 16 in repair)
Global route overflow added            0
Setup and hold after extraction        +0.130 ns, +0.097 ns
=====================================  ======================

Run 52 is the working build's ``make reset-fix-signoff
SIGNOFF_FLAGS=--record`` and ``make low-power-signoff`` of 96875ab:

::

  PASS  frozen       10 of 10 items passed, 241 s
          note: placement: frozen.except allows 72 changes
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 37 s
  SIGNOFF PASS spume_msd_reset_fix: 31 passed; not applicable: rebuilt, levels, record
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_low_power: 31 passed; not applicable: rebuilt, levels, faults

1.5.1: 112 cells added (81 gates, 21 tap buffers, 10 repair), 72 removed,
none moved or resized, 329 nets routed again; setup +0.159 ns (slow),
hold +0.054 ns (shift, fast; +0.094 ns functional), 42.33 mW, IR drop
0.059% VDD and 0.073% VSS, port register skew 0.061 ns functional and
0.081 ns shift, clock tree pins within 0.176 ns (slow), spare reach 112.4
to 118.4 um, coverage 100% and 99.9%, mutants 30 of 30 and 17 of 20. The
record's rows of 1.5.1 moved by under 0.1% (``runs/signoff.csv``). 1.5 in
the same build matched run 43's record on all 22 items: +0.159 ns,
+0.055 ns, 42.33 mW. Against 1.5, the worst slack moves by at most
0.026 ns (``17_reset_fix_timing.rst``), the outputs come at most 0.068 ns
later and no input setup need grows (integration notes, Reset-order fix).
``make release-defs-1.5.1`` then wrote the record of all eight final DEFs
with b752409f... and eae177f8....

Release 1.4.1 is untouched: 1.4 and the 1.4.1 ECO rebuild to their
recorded DEFs on both machines.

Fresh clone (runs 53 and 54)
----------------------------

Run 53: a fresh clone of 9039cb2 (under ``/var/cache``, with the build
folder empty), ``make -j3 signoff``, 99.6 minutes, part of them beside a
CI run. SIGNOFF PASS on all eight configurations (1.0: 30 checks, 1.1,
1.2, 1.3, 1.4.1 and 1.5.1: 32, 1.4 and 1.5: 31), with the record checks
matching the rows of runs 43 (1.5), 49 (1.4.1) and 52 (1.5.1), and::

  check-release-defs: PASS, the final DEFs match runs/release_1.3_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.4_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.5.1_defs.sha256

The 1.5.1 figures equal run 52's (setup +0.159 ns, hold +0.054 ns,
42.33 mW, 112 added, 72 removed, 329 nets), and its fault (the copy
without the RTL patch) failed the bench as it must.

Run 54: ``signoff run signoff/spume_msd_reset_fix.toml --release -j 8``
in that clone, 9.9 minutes::

  PASS  frozen       10 of 10 items passed, 218 s
  PASS  drc          3 of 3 items passed, 549 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 28 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_reset_fix: 32 passed; not applicable: rebuilt, levels

Release 1.5.1 is the design, flow and configurations of 9039cb2.

CI: ``.ci/run`` on a clean clone of 9039cb2 with an empty HOME, beside run
53: ``ci: 32 passed, 0 failed`` in 19.6 minutes, ``check-spare-plans``
among them.

Not done or not checked
-----------------------

- The flow's result rests on numpy 2.4.6's x86-64-v3 kernels, the numpy of
  the build machines. Another numpy may sort equal keys otherwise; then
  ``check-spare-plans`` fails in CI, and so does the plan itself where
  numpy lacks the X86_V3 group.
- Only the AVX-512 machine here and two machines without AVX-512 were
  compared; no other processor was tried.
- The runs 49 to 51 of 1.5.1 on e1fbd4a2... stay in the runs table as
  what they were; their layout is not a release.
