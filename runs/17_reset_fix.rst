Reset-order fix of releases 1.4.1 and 1.5.1
===========================================

This record covers the fault in the commit state across the two reset
domains, its RTL fix, the new test, the functional ECOs on the final
databases of 1.5 and 1.4 (runs 48 and 49), and the sign-off of all eight
configurations from a fresh clone with the release runs of 1.5.1 and
1.4.1 (runs 50 and 51).

Fault
-----

Two reset orders that the interface allows left the core with a set other
than the defaults, and ``COMMIT_PENDING`` set, after both resets. Both were
present from release 1.0 on.

- Resets that overlap by one ``core_clk`` edge. With the core reset ending
  on edge R and the fabric reset taking effect on R - 1, the register file
  wrote the defaults only on the fabric reset's first ``fabric_clk`` edge
  (R + 1). The core's last load at the end of its reset (R + 1) took the
  old committed set on that same edge. The commit sequence samples the
  core reset only on fabric edges, and on R + 1 the core reset had already
  ended, so it was handled as a fabric reset alone and ``COMMIT_PENDING``
  was set.
- Power-up with the core reset first. The core loads the committed set
  during its reset from registers that only the fabric reset initializes,
  and the fabric reset that followed was again a fabric reset alone: the
  power-up value of the committed registers stayed in force, with
  ``COMMIT_PENDING`` set, until the next frame start.

Fix
---

``eco/reset_order/rtl.patch`` (on the 1.3 and 1.5 sources alike):

- the input stage loads ``fabric_rst_n_s ? cfg_* : *_DEFAULT``, so every
  load while the core sees the fabric reset takes the defaults, also on
  the edges before the register file has written them;
- ``core_unused`` (the input stage in ``MODE_SYNC``: no data sample since
  the core reset) makes the input stage load on every edge of a fabric
  reset, and makes the register file hold the commit sequence, and note
  the pair as it does a core reset seen during the fabric reset.

A fabric reset after the first data sample is unchanged. The interface's
Resets section and the specification's Configuration and Resets give the
outcome of each order; the edge at which the pair ends (a first data
sample on F, the edge on which the fabric reset takes effect, gives the
defaults with ``COMMIT_PENDING`` set) is listed there and among the
weaknesses.

Tests
-----

The test of the bench (``eco/reset_order/tests.patch``, cases in
``tests/cases/reset_order``) was written from the interface and
specification by a separate verification pass. The bench allows twelve
runs, all taken, so it runs after the resets-together run
(``+test=resets_together +next=reset_order``). Every scenario starts from
a core reset, commits a set X that differs from the defaults in every field
and loads it at a frame start:

==============================  ===========================================
Scenario                        Edges (R: the core reset ends; F: the
                                fabric reset takes effect)
==============================  ===========================================
together                        F = R - 6 and R - 7
case 1, overlapping             F = R + 1 down to R - 30
case 2, core reset first        gaps of 2 to 12 cycles between the pins
fabric reset first              F = R - 16 to R - 26
first data sample around F      on F - 2, F - 1, F, F + 1, F + 2, F + 6
guard, fabric reset alone       after data samples, and after only the
                                first one: X kept, STATUS 1, commit refused
==============================  ===========================================

Each scenario then sends one data sample and blocks of 256 and 60 data
samples and checks every word, ``SPACING_MISMATCH`` and STATUS, and that a
commit right after the resets is answered OKAY. On the 1.5 and 1.3 RTL the
run fails on case 1 at R + 1, R and R - 1 and on every case 2 gap, for
example::

  case 1, overlapping resets, the fabric reset taking effect on edge R-1, R the edge
  on which the core reset ends: STATUS reads 00000001 on core edge ..., after both
  resets, expected 00000000 (COMMIT_PENDING set)

Both configurations carry the fault ``reset_fix_rtl``, which builds the
copy without the RTL patch and must fail the bench.

``eco/reset_order/units.patch`` connects the new ports in the unit benches,
adds to ``regs_tb`` a fabric reset with ``core_unused`` set (seen to fail
with that term taken out of the register file), and adds
``commit_edges_tb``, which puts a frame start's load on each edge from
F - 2 to F + 10 around a fabric reset that ends on F + 8: loads up to F
take X, later ones the defaults, and ``COMMIT_PENDING`` reads 1 after the
reset for loads up to F + 7 and 0 from F + 8 on. With the defaults taken
out of the ring ratio's load, it fails on F + 1 and F + 2. The interface's
row on a frame start during a fabric reset states these edges.

Proofs
------

``make reset-fix-formal`` and ``make grade-reset-fix-formal`` prove every
unit proof that fits the 1.5.1 and 1.4.1 sources (34 and 31 tasks, 149 and
160 s). The five harnesses around the input stage take its new
``fabric_rst_n_s`` as a free input under a define that ``formal_run.py``
sets for those releases, and a task whose model leaves an input port open
now ends in ERROR (seen on the unchanged harnesses, one of which would
otherwise have passed). ``reset_pair`` joins the register file and the input
stage: ``fabric_clk`` divides ``core_clk`` by two, each reset is a register
of its own clock with at least 7 core or 3 fabric cycles, the AXI4-Lite
valids hold until their handshake, and the start state is free. It proves by
k-induction (20 steps, with invariants that are themselves proved):

- pair: after a core reset and a fabric reset that pairs with it, once
  both have ended, the active set is the defaults and nothing is pending,
  until the next commit;
- alone: a fabric reset after the first data sample keeps the active set
  until the next frame-start load or core reset, and COMMIT_PENDING is set
  after it;
- whole: every load takes the whole committed set or the whole defaults.

Ten broken copies fail on both releases, among them each half of the fix
taken out and the 1.5 logic as a whole (``pending`` at step 25). ``make
formal`` (24 tasks on 1.3) and ``make low-power-formal`` (25 on 1.5) prove
what they proved before. Not covered: ``test_mode`` and scan, the fabric
synchronizer's own length (taken from the core_reset proof's argument), and
STATUS through an AXI4-Lite read (the properties read the units' ports).

ECO
---

``scripts/eco_patch.py`` on the fixed synthesis against each release's
final netlist (``eco_patch.rpt``):

=====================================  =========  =========
                                       1.5.1      1.4.1
=====================================  =========  =========
changed endpoints                      65         65
copied gates                           81         78
cells of the release freed             72         68
of them hold delay cells               51         41
=====================================  =========  =========

The 65 endpoints are the active set's 62 bits, the active set's clock
gate, the commit sequence and ``core_reset_seen``. The freed cells are the
hold delay cells and buffers on the committed set's old path into the core
and the old enable and sequence logic.

Run 48, the working build's ECO stages:

- First stage on 1.5: it stopped in its first repair round with global
  route overflow 17. All of it lay in the east column of gcells (x 1922 to
  1933 um), on five long nets of 1.5 that the ECO never touched: the
  start's own global routes, which its detailed routes resolve. The stage
  now notes the start's congestion by gcell edge (11 tracks on 7 edges for
  1.5, none for 1.4) and counts only tracks above it (``ECO_ROUTE_BASELINE``),
  and the relief rounds no longer reroute nets of the release for it.
- Second stage: both ECOs routed with no added overflow and kept their
  release's slack, but the port timing moved: the synchronized fabric
  reset gained 63 loads and repair placed two fanout buffers in front of
  its old ones, and the core reset's decode gained a long wire. At the
  slow corner the output need grew by up to 0.71 ns (``s_axil_*``) and
  0.40 ns (``s_axis_tready``, ``m_axis_tvalid``) on 1.5.1, and by up to
  0.32 ns on 1.4.1.
- Third stage: new loads on a net of the release that keeps functional
  loads take a buffer beside the net's driver (``ECO_TAP_BUFFER``; 21 on
  1.5.1, 23 on 1.4.1). The port timing is within 0.06 ns of 1.5's and
  0.03 ns of 1.4's.

Both variables are set only by ``reset_fix.mk``; the 1.1 and 1.2 ECO
stages run as before, and their final DEFs still equal the release records.

Sign-off
--------

Run 49: ``make reset-fix-signoff SIGNOFF_FLAGS=--record`` and ``make
grade-reset-fix-signoff SIGNOFF_FLAGS=--record`` on the working build
(design, flow and configurations of commit e3d9168), with ``make
low-power-signoff`` and ``make grade-signoff`` of the releases before the
fix in the same build::

  SIGNOFF PASS spume_msd_reset_fix: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS spume_msd_160_reset_fix: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS spume_msd_low_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults

The first 1.4.1 run was killed by the kernel's out-of-memory killer while
three sign-offs and the proofs ran together, and was run again.

==============================  ==========  ==========  ==========  ==========
Figure (run 49)                 1.5         1.5.1       1.4         1.4.1
==============================  ==========  ==========  ==========  ==========
synthesized cells               52,022      52,267      51,677      52,512
cells added                     -           111         -           109
cells removed, moved, resized   -           72, 0, 0    -           68, 0, 0
nets routed again               -           343         -           324
setup slack, slow (ns)          +0.160      +0.160      +0.114      +0.114
hold slack, fast (ns)           +0.054      +0.054      +0.075      +0.075
power (mW)                      42.33       42.34       53.35       53.35
static drop, VDD (%)            0.066       0.066       0.088       0.088
port skew, core_clk func (ns)   0.055       0.055       0.256       0.256
coverage, lines and branches    100, 99.9   100, 99.9   100, 99.9   100, 99.9
mutants                         30, 17      30, 17      30, 17      30, 17
==============================  ==========  ==========  ==========  ==========

``runs/17_reset_fix_timing.rst`` and ``runs/17_grade_reset_fix_timing.rst``
give the worst slack by mode and corner before and after each ECO. The
mutant draw's three control survivors are those of every release
(``runs/14_test_update.rst``); no mutant of the draw falls in the fix's
logic.

Run 50, a fresh clone of 83dad0c with ``make -j3 signoff`` (97 minutes,
part of them beside a CI run), rebuilt all eight configurations::

  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_reset_fix: 32 passed; not applicable: rebuilt, levels
  check-release-defs: PASS, the final DEFs match runs/release_1.3_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.4_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.5.1_defs.sha256
  SIGNOFF PASS spume_msd_spares: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160_reset_fix: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_revision: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spume_msd_low_power: 31 passed; not applicable: rebuilt, levels, faults

The 1.5.1 and 1.4.1 figures equal run 49's, their record checks matched its
rows, and both faults (the copy without the RTL patch) failed the bench as
they must. Run 51, the ``--release`` runs in that clone (12 minutes each)::

  PASS  frozen       10 of 10 items passed, 298 s
  PASS  drc          3 of 3 items passed, 642 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 40 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_reset_fix: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160_reset_fix: 32 passed; not applicable: rebuilt, levels

(the first five lines are 1.5.1's; 1.4.1 passed the same checks, with 7
goals). ``.ci/run`` on a clean clone of 20986f0 with an empty HOME gave
``ci: 31 passed, 0 failed`` in 18.4 minutes, beside run 50.

The build machine
-----------------

These runs were made on a replaced build machine. From the same commit,
the 1.0 to 1.4 final DEFs equal those of the release records
(``check-release-defs``), but the 1.5 flow gives a final DEF of sha256
e1fbd4a2... with 62,993 cells, where runs 43, 45 and 47 gave b752409f...
with 62,988 cells; two builds here agree with each other. Its sign-off
here passes with the record check (figures within 2% of run 43's), with
setup +0.160 ns against +0.159 ns, and a clock tree pin slew of 0.197 ns at
the slow corner against 0.176 ns. The cause was not found. 1.5.1 is the ECO
on the 1.5 database as built here, and ``runs/release_1.5.1_defs.sha256``
records all eight final DEFs of this machine.

Later: the cause was found and mended, and 1.5.1 was laid out again on
the 1.5 release database (``18_release_rebuild.rst``, runs 52 to 54). The
1.5.1 layout of runs 49 to 51 is not a release.

Not done or not checked
-----------------------

- No mutant of the sign-off's draw lies in the fix's logic, so the draw
  says nothing of the new test; the test is seen to fail only on the
  unfixed RTL and the unit benches' broken copies.
- The pair's edge is one-sided: a first data sample accepted on F gives
  the core the defaults on F + 1 but leaves ``COMMIT_PENDING`` set.
- Coverage and mutants of 1.4.1 come from its sign-off only; no separate
  draw was made.
