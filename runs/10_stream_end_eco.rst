Stream-end ECO of release 1.1
=============================

This record covers the stream-end ECO from its RTL patch to a signed-off
1.1 layout on the final database of release 1.0: the working builds
(run 12), the first fresh-clone sign-off, which failed (run 13), the
fixes, the fresh-clone sign-off of both configurations (run 14), the
release run in its clone (run 15) and release 1.1 from a fresh clone of
commit c82adab (run 16).

Working builds (run 12)
-----------------------

First patch. The end first wrote the held sample through the buffer's own
pairing and free-count logic. Simulation of both netlists marked 31 changed
registers, among them the 11-bit free count, whose new adder cone (140
copied gates) sat in the buffer's reader logic. That logic was already at
the routing reserve in 1.0, and global route ended one or two tracks over it.
The RTL was changed so that the derotator sends one more symbol to complete
the word, which leaves the pairing and free count as in 1.0: 15 changed
registers and 15 new flops.

Patch check. The first working layout failed sign-off equivalence on the
reader's 13 registers. Random patterns seldom reach the new padded-word
compare, so the patch had reused 1.0 nets that only looked equal. The patch
script now marks every endpoint that reads a new register as changed, and
reuses a 1.0 net only where its support is the same. Sign-off equivalence
then passed.

Timing. The flow's timing ECO stage, run on the first layouts, resized 28
and moved 12 cells of 1.0. The functional stage now repairs on extracted
routes with every 1.0 cell held, and new cells go to the median of their
drivers and loads. Padding of two to eight sites pushed new cells across a
crowded gcell edge, so none is given.

First fresh-clone sign-off (run 13, commit 8e64841)
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone rebuilt 1.0 and
ended its sign-off with SIGNOFF PASS. The sign-off of 1.1 ended with
SIGNOFF FAIL, 25 passed; DRC, LVS, frozen, equivalence, goals and the
fault passed, and six checks failed::

  FAIL  parasitics   0 of 3 items passed, 162 s
          fail slow_1p08V_125C: 52 of 61695 loaded nets have no or partial parasitics (unrouted or open?):
          clknet_leaf_16_core_clk, clknet_leaf_246_core_clk, ... and 47 more
  FAIL  electrical   18 of 19 items passed, 164 s
          fail port_buffers: 11 ports meet logic with no buffer or pad between: s_axil_araddr[2], ...
  FAIL  slack        24 of 30 items passed, 165 s
          fail hold/func/fast_1p32V_m40C: -0.041658 ns (at least 0), u_ebuf.pad_word[7]$_DFFE_PP_/Q
          to u_search.lists_in_flight[2]$_DFF_P_/SCD; 6 of 13113 endpoints miss
  FAIL  clocks       15 of 16 items passed, 252 s
          fail port_skew/func/slow_1p08V_125C/core_clk: 0.70572 ns (at most 0.5),
          u_ebuf.end_armed$_DFF_P_/CLK at 0.8177, mean 1.523
  ERROR power        0 of 1 items passed, 379 s
          error run: the parasitics do not fit the layout (net u_ebuf.pad_word\[0\]$_DFFE_PP_ not found)
  ERROR ir           (the same)

Causes, read from the sign-off's logs and the 1.1 database:

- Names. The database keeps an escaped identifier's brackets escaped, as
  the netlist reader wrote them for every 1.0 register
  (``u_ebuf.head_word\[0\]$_DFFE_PP_``). The functional stage made the new
  flops as ``u_ebuf.pad_word[0]$_DFFE_PP_``, which the netlist and SPEF
  then print alike, so the sign-off timer, which reads the database, found
  no such cell for the SPEF's pins. Every net on a new flop (52) lost its
  parasitics, and power and IR stopped.
- Ports. The copied gates read the AXI4-Lite write and read addresses and
  ``s_axis_tvalid`` on the port's own net, ahead of the input buffer that
  1.0 puts on every input.
- Clock leaves. Three new flops sat on leaf nets whose other sink is a
  clock gate or a buffer of the tree. Such a leaf ends a gate and a subtree
  ahead of the registers, so ``end_armed`` was clocked 0.7 ns before the
  mean (port skew), and the early launch of ``pad_word[7]`` missed hold on
  its scan path.

Fixes (commit 63f81b4, ``flow/functional_eco.tcl``): new cells and nets are
named as the netlist reader names them; a reference to an input port is
taken behind its input buffer; a new register goes only on a leaf whose
sinks are all flip-flops. A working build with the fixes passed the
sign-off's parasitics, electrical, slack, clocks, power, IR and frozen
checks before the next fresh clone started.

Fresh-clone sign-off (run 14, commit 63f81b4)
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 63f81b4, in
63.6 minutes: synthesis and layout of 1.0, its views and own checks, its
sign-off; the patched copy, its synthesis, the patch, the functional ECO,
the finish stage, the 1.1 views and own checks, and the sign-off of
``signoff/spume_msd_flush.toml``. Both ended with SIGNOFF PASS and
nothing pending. The 1.1 rows of ``runs/signoff.csv`` come from this run.

The ECO against its goals (the ``[frozen]`` and ``goals`` checks of the
1.1 sign-off; the goals were set from the first patch of 140 gates, before
the layout first ran):

=====================  ============  ======================================
Figure                 Goal          Run 14
=====================  ============  ======================================
cells added            at most 250   181 (138 copied gates, 15 flops,
                                     15 ties, 13 repair cells)
cells removed          at most 73    52 gates of the old cones
cells moved            0             0
cells resized          (none set)    0
nets rerouted          at most 600   495
global route overflow  0             0 (functional stage)
frozen                 pass          pass: ports, pins, pin order, outline,
                                     placement and clock tree, 0 changes
                                     beyond the 52 removed gates and 15 new
                                     clock sinks listed under ``except``
=====================  ============  ======================================

.. include:: 10_stream_end_timing.rst

The table is written by ``scripts/timing_compare.py`` (``make
eco-timing``) from the worst lines of the two sign-off runs' timing
reports; it stops with an error on a run folder that lacks a mode, a corner
or a worst line, as it did once on a folder made without a hold figure.
Setup at the slow corner moved by 2 ps and hold at the fast corner by under
1 ps; the worst paths of both releases are the same (pre-stage distance at
setup, ``s_axis_tdata[18]`` and ``fabric_rst_n`` at hold).

Other figures of run 14, 1.0 and then 1.1: power on the workload 45.83 and
45.98 mW; static drop 0.077% and 0.077% (VDD), 0.073% and 0.074% (VSS);
port register skew 0.081 and 0.083 ns; clock slew at the typical corner
71 and 90 ps (the new ``pad_word[9]``, 355 um from its leaf buffer);
coverage 100% of lines and 99.9% of branches in both; mutants 30 of 30 and
17 of 20 in both; 0 of 1,253 sliced registers outside their slice in both.

The project's own checks on the 1.1 layout, from the same run::

  PASS   scan-balance           6298 of 6298 scan flops on 8 chains, lengths differ by 2
  PASS   slices                 0 of 1253 sliced registers outside their slice
  Floorplan check passed
  scan: chain 0 passes, 18 bits out after 786 cycles      (and the other seven chains)
  SCAN PASS
  XCHECK PASS
  units: 5 benches, 0 failed
  port timing: PASS, 0 interface corners over budget or unread
  pin edges: 188 signal pins read

Excerpt of the 1.1 sign-off report of run 14::

  PASS  bench        16 of 16 items passed, 27 s
  PASS  parasitics   3 of 3 items passed, 144 s
  PASS  electrical   19 of 19 items passed, 146 s
  PASS  slack        30 of 30 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  clocks       16 of 16 items passed, 235 s
  PASS  frozen       7 of 7 items passed, 246 s
          note: placement: frozen.except allows 52 changes
          note: clock_tree: frozen.except allows 15 changes
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  gatesim      24 of 24 items passed, 297 s
  PASS  power        4 of 4 items passed, 383 s
  PASS  mutants      2 of 2 items passed, 496 s
  PASS  rtl          7 of 7 items passed, 509 s
  PASS  ir           2 of 2 items passed, 537 s
  PASS  lvs          11 of 11 items passed, 642 s
  PASS  drc          3 of 3 items passed, 1736 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 18 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spume_msd_flush: 31 passed; not applicable: rebuilt, levels, record

  slack setup/func/slow_1p08V_125C   0.44829 ns, u_search.u_prestage.pair_distance[27]$_DFF_P_/Q
                                     to u_search.u_prestage.node_half_distance[2]$_DFF_P_/D
  slack hold/func/fast_1p32V_m40C    0.092732 ns, s_axis_tdata[18] to u_input.port_data[18]$_DFF_P_/D
  slack hold/shift/fast_1p32V_m40C   0.061368 ns, fabric_rst_n to u_fabric_reset.stage1$_DFF_P_/D

The fault listed in the 1.1 configuration builds the patched tests on the
1.0 RTL (``make flush-src ECO_RTL_PATCH=``); its bench failed as it must,
by the stream-end run's time-out.

The 1.1 abstract is that of 1.0 but for the antenna figures of one pin
(``test_mode``, whose net the router moved); the outline, every pin's
shape, layer and place, and the obstructions are the same (a comparison of
the two LEF files, pin by pin).

Release run (run 15, commit 63f81b4)
------------------------------------

In the clone of run 14, with the 1.1 rows that run 14 wrote into
``runs/signoff.csv``: ``signoff run signoff/spume_msd_flush.toml --release
-j 8 --out build/signoff/flush_release``, in 14.1 minutes::

  PASS  bench        16 of 16 items passed, 25 s
  PASS  slack        30 of 30 items passed, 156 s
  PASS  clocks       16 of 16 items passed, 271 s
  PASS  frozen       7 of 7 items passed, 308 s
  PASS  mutants      2 of 2 items passed, 661 s
  PASS  drc          3 of 3 items passed, 820 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 820 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 19 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels

As in release 1.0, the release run's DRC leaves out the kit's extra rules
for a design of over 10,000 cells; the ``make signoff`` run of the same
commit (run 14) ran them, clean.

Release 1.1 (run 16, commit c82adab)
------------------------------------

Commit c82adab has the design of 63f81b4 and the 1.1 rows of
``runs/signoff.csv`` from run 14. In a fresh clone of it, one after the
other:

- ``make signoff THREADS=8``: 1.0 and 1.1 rebuilt from the sources, the
  project's own checks on both layouts and both sign-off runs, in 68.1
  minutes;
- ``signoff run signoff/spume_msd_flush.toml --release -j 8 --out
  build/signoff/flush_release``, in 12.7 minutes.

Lines of the two runs::

  PASS  drc          3 of 3 items passed, 1864 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 268 s
  PASS  drc          3 of 3 items passed, 1976 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels

  (release run)
  PASS  frozen       7 of 7 items passed, 270 s
  PASS  lvs          11 of 11 items passed, 676 s
  PASS  drc          3 of 3 items passed, 741 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels

The record checks compared every recorded figure of both configurations
with ``runs/signoff.csv`` and found them within their bounds; the ECO's
figures were the same as in run 14 (181 added, 52 removed, 0 moved, 0
resized, 495 nets rerouted).

The layout picture with the cells that the ECO added marked,
``runs/spume_msd_flush_layout.png``, is drawn from run 14's database by
``make flush-picture``.

Not checked: the kit's density rules (no metal fill in the block, as in
1.0); the SRAMs inside (black boxes to DRC and LVS); the 272 compare points
of the derotator's products that the sign-off's RTL comparison settles by
20,000 random cycles rather than a proof, as in 1.0.

Weakness found later: the functional stage places a new flop by its data
pins alone and then hangs it on the nearest leaf with room, so two of the
15 new flops hang far from their leaf buffers, ``u_ebuf.pad_word[9]`` at
355 um from ``clknet_leaf_109_core_clk`` and ``u_regs.stream_end`` at
371 um from ``clknet_leaf_8_fabric_clk`` (the stage's report). The clock
slew, port skew and slack checks passed with them, but the long leaf wires
take routing and add to the clocks' spread. The release 1.2 stage draws a
new flop toward its leaf before it is legalized (``11_spares_eco.rst``).
