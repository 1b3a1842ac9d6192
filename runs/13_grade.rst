160 MHz speed grade, release 1.4
================================

This record covers the 160 MHz grade from its trial to a signed-off
layout: the trial at 6.25 ns and its failing ends by unit (run 28), the
synthesis aim that fits the outline's area, the placement and clock tree of
the first attempt (run 29), the memory reads and the fix that closed them,
the spare plan, the pins, and the sign-offs (runs 30 onward). Slack is at
the slow corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty; placed figures use ideal clocks and estimated
wires. Areas count every flip-flop as its scan twin, as the floorplan check
does, unless a row says otherwise.

Trial: the 1.3 RTL synthesized for 6.25 ns (run 28)
----------------------------------------------------

The 1.3 RTL was synthesized with the 140 MHz script, medium effort, for a
6.25 ns core clock, and laid out on the 1.3 floorplan through placement with
scan flops, clock gates, OCV and uncertainty in::

  make grade-place GRADE=build/spume_msd_160_trial \
    GRADE_SYNTH_CLOCKS=constraints/spume_msd_160_clocks.sdc GRADE_EFFORT=

- synthesized: 55,362 cells, 783,866 um^2 of standard cells, 875,553 um^2
  with scan twins: 57.39% at the start, over the range of 829,887 to
  854,109 um^2 (56% +- 0.5 points), so the floorplan check fails
- placed: WNS -0.151 ns, TNS -1.494 ns, 25 failing ends; hold -0.324 ns
  before the tree (repaired after it)

=======================  =====  ==========  ==========
Unit                     Ends   Worst (ns)  Total (ns)
=======================  =====  ==========  ==========
pre-stage                24     -0.151      -1.490
lanes                    1      -0.005      -0.005
issue                    0      -           -
list insertion           0      -           -
derotator and tracker    0      -           -
gain estimator           0      -           -
LLR unit                 0      -           -
register file            0      -           -
SRAM reads               0      -           -
ports                    0      -           -
=======================  =====  ==========  ==========

(``scripts/timing_groups.py`` on ``place/reports/setup_ends.tsv``.) The
worst ends are ``u_search.u_prestage.pair_distance[156]`` and its
neighbours, from ``own_select[2]``: the pre-stage's distance selection,
the 1.3 worst path. Timing is nearly met; area is not.

Synthesis aim within the area
-----------------------------

Each build below is the 1.3 RTL at four lanes, synthesized once by the
project's script with the named effort and core-clock aim; areas are
without scan twins, from the synthesis report (which is what the sweep
read). The range without twins is about 738,000 to 759,000 um^2 (the
twins add 91,690 um^2 to this netlist).

===========  ========  ============  ===========  =====================
Aim (ns)     Effort    Cells         Area (um^2)  Placed WNS (ns)
===========  ========  ============  ===========  =====================
6.25         medium    55,362        783,866      -0.151 (run 28)
6.25         high      53,918        772,064      -
6.25         area      55,174        782,524      -
6.6          medium    54,764        777,806      -
6.8          medium    53,811        767,700      -
6.9          medium    52,809        756,725      -
6.7          high      53,086        758,784      -0.467 (56.35%)
6.8          high      51,683        748,317      -0.350 (55.92%)
6.9          high      51,521        744,415      -
6.8 + 0.4    high      53,057        762,401      -
6.8 + 0.55   high      53,622        770,792      -
===========  ========  ============  ===========  =====================

"6.8 + x" adds a setup margin of x ns on the ends of the pre-stage and
the tracker, to map those units alone for delay; both left the range.
6.8 ns at high effort is the chosen aim
(``constraints/spume_msd_160_synth.sdc``): 840,007 um^2, 55.92% at the
start, 14,100 um^2 under the range's top. Its placed failing ends:

=======================  =====  ==========  ==========
Unit                     Ends   Worst (ns)  Total (ns)
=======================  =====  ==========  ==========
pre-stage                71     -0.350      -8.839
derotator and tracker    53     -0.184      -3.616
SRAM reads               2      -0.026      -0.028
=======================  =====  ==========  ==========

The worst path, ``pair_distance[170]`` to ``node_half_distance[43]``,
runs 34 gates, nearly all at drive 1, and ends in a buffer that drives
54 fF to a scan flop with 0.435 ns of setup: sizing and placement have
room, and the clock tree's repair took the stage to -0.041 ns (run 29).

Memory reads (run 29)
---------------------

After the tree and its repair, the only failing ends were five reads of
``u_lstore.u_ram_0`` and ``u_ram_1`` (WNS -0.041 ns, TNS -0.165 ns). The
worst, before the fix::

  clock network delay (propagated)   1.622   u_lstore.u_ram_1.u_macro/A_CLK
  A_CLK to A_DOUT[17]                5.499
  rebuffer8686, rebuffer8687         0.205
  data arrival                       7.326
  capture clock, early derate        1.485   odd_kept[17]/CLK
  uncertainty, pessimism            -0.210, +0.081
  library setup (sdfrbpq_1)         -0.322
  slack                             -0.041

The memory and its capture registers share the tree down to the last
levels, and the late derate on the memory's branch against the early one on
the registers' costs about 0.14 ns, so a memory clock that arrives with its
registers' is not enough (K5). Three fixes were tried on that database:

- the tree builder's useful-skew option (0.15 ns): slack unchanged;
- moving each memory's clock pin one to three levels up its tree, dropping
  the buffer left behind: worse (``u_lstore.u_ram_0`` from -0.100 to -0.347
  ns before repair), since the upper nets then drove long wires to both
  memories of a pair;
- a buffer of their own on each leaf for the capture registers of a memory
  whose reads keep under 0.1 ns, one stage at a time, at most two, before
  timing repair (``flow/memory_clock.tcl``): taken.

After the fix, on the signed-off layout (run 31), the worst path of the
whole design is still a read, now with room::

  memory clock, late derate           1.547   u_lstore.u_ram_1.u_macro/A_CLK
  A_CLK to A_DOUT[2]                  5.466
  rebuffer17577                       0.278
  data arrival                        7.291
  capture clock, early derate         1.647   odd_kept[2]/CLK, behind the
                                              capture gate and two
                                              capture_delay buffers
  uncertainty, pessimism             -0.210, +0.078
  library setup (sdfrbpq_1)          -0.359
  slack                              +0.114

The stage's report (``cts/reports/memory_clock.rpt``, run 31) gives, by
memory, the buffers a leaf, the read slack before and after, the worst
slack of what the capture registers launch before and after, and the
worst hold into them before hold repair:

=========================  =======  ===========  ===========  ========
Memory                     Stages   Read (ns)    Launched     Hold in
                                                 (ns)         (ns)
=========================  =======  ===========  ===========  ========
``u_ebuf.u_ram_0``         0        +0.176       +2.386       +0.089
``u_ebuf.u_ram_1``         1        +0.030 to    +2.752 to    +0.062
                                    +0.168       +2.578
``u_lstore.u_ram_0``       2        -0.103 to    +0.616 to    -0.525
                                    +0.118       +0.357
``u_lstore.u_ram_1``       2        -0.037 to    +0.855 to    -0.024
                                    +0.180       +0.583
``u_lstore.u_ram_2``       1        +0.025 to    +0.563 to    +0.057
                                    +0.167       +0.416
``u_lstore.u_ram_3``       1        +0.043 to    +0.921 to    +0.042
                                    +0.195       +0.732
=========================  =======  ===========  ===========  ========

The hold misses into the delayed registers of ``u_lstore.u_ram_0`` and
``u_ram_1`` are their scan inputs from the previous chain flop; hold
repair after the stage mends them, and the sign-off's hold is +0.075 ns in
shift and +0.101 ns in the functional mode at the fast corner. The
core_clk port register skew rises to 0.256 ns (limit 0.5 ns with memories;
1.3: 0.083 ns), since the list store's capture registers count as port
registers.

Spare plan
----------

The first plan took only free sites, as 1.2's did: at a pitch of 120 um
and 130 um from a centre it could not place enough clusters (a cell 130.6
um from any after 10 added), and at 100 um and 120 um the final layout's
flip-flop spares reached only within 155.8 um (9 cells over 150 um): in
the dense derotator band the free sites laid a flip-flop up to 115 um off
its grid point. The plan now takes the sites round each grid point over
movable cells, which legalization moves aside (0.2 um on average, 18.5 um
at most), and adds clusters until every placed cell lies within 120 um of
a spare of each function (``--over-placed --by-function``), at a pitch of
110 um.

On run 31: 132 clusters (8 with the mix twice), 1,960 spare cells,
3.3% of the cells; farthest placed cell 119.8 um from a spare of some
function. The report by function on the final layout
(``make grade-spare-report``)::

  sdfrbpq       140     116.0      0
  nand2         280     113.4      0
  nor2          280     113.9      0
  inv           280     116.6      0
  mux2          140     115.4      0
  xnor2         140     117.4      0
  a21oi         140     116.8      0
  tielo         420     112.4      0
  antennanp     140     119.9      0

(function, unused spares, reach in um, logic cells over 150 um).
``make check-grade-spare-report`` marks the flip-flop spares within
150 um of the register file as used, and the report then fails.

Pins
----

The first full sign-off of the grade failed ``frozen``: 171 pins and the
order of 76 differed from 1.3, because the floorplan's pin placer follows
the netlist. The grade now places the 188 signal pins of the 1.3 final
DEF (``flow/spume_msd_160_pins.tcl``, written by ``make grade-pins``);
``check-grade-pins`` fails when the file differs from the 1.3 layout, and
was seen to fail with ``core_clk`` moved by 0.48 um.

Sign-off
--------

Run 30 (commit 657224e, working build): the first full sign-off of the
grade, ``make grade-signoff``, failed ``frozen`` on pins and pin order
(above) and was stopped in DRC; every other check that had run passed.

Run 31 (commit 6b3d804, working build, the 1.3 pins):
``make grade-signoff SIGNOFF_FLAGS=--record`` ended with SIGNOFF PASS, 30
checks passed (rebuilt, levels, faults and record not applicable, record
writing its first 20 rows into ``runs/signoff.csv``, commit e6f0cc5)::

  PASS  slack        30 of 30 items passed
  PASS  frozen       7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 1937 s
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS spume_msd_160: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after against 1.3 (runs 25 and 31):

============================  ==================  ==================
Figure                        1.3, 140 MHz        1.4, 160 MHz
============================  ==================  ==================
setup slack, slow corner      +0.447 ns           +0.114 ns
worst path                    6.70 ns             6.14 ns
hold slack, fast, func/shift  +0.093 / +0.062 ns  +0.101 / +0.075 ns
synthesized cells             52,195 (1.2's       51,677
                              layout)
cell area, final              942,272 um^2        987,825 um^2
utilization, final            60.1%               62.0%
wire length                   3.59 m              3.53 m
power on the workload         45.7 mW             53.3 mW
IR drop VDD / VSS             0.077% / 0.074%     0.088% / 0.074%
port register skew            0.083 ns            0.256 ns
spares, reach by function     1,391; up to        1,960; up to
                              184.4 um            119.9 um
word latency                  97 cycles           97 cycles
coverage, mutants             100%, 99.9%;        the same
                              30/30, 17/20
============================  ==================  ==================

``runs/13_grade_timing.rst`` gives the worst slack of both by mode and
corner (``make grade-timing``). The 1.4 final DEF of run 31 is
bit-identical with that of the build before the review fixes (the same
sha256, 041b39f5...).

The four-state reset check on the final 1.4 netlist (``make
grade-xcheck-netlist``, added after run 31) passes on the layout of run
31, and fails with ``s_axis_tready`` cut from its driver in a copy of the
netlist (``XCHECK FAIL cycle 41: tready z``).

Release 1.4 (runs 32 and 33, commit 74052fc): in a fresh clone, ``make
-j3 signoff`` rebuilt 1.0 to 1.4 from the committed files in about 80
minutes; all five sign-off runs and the check of the 1.0 to 1.3 final DEFs
passed, and the 1.4 final DEF has the sha256 of run 31 (041b39f5...)::

  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check-release-defs: PASS, the final DEFs of 1.0 to 1.3 are those of release 1.3
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_spares: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_revision: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults

The record check of the 1.4 run compared its figures with run 31's rows
(``PASS  record  22 of 22 items passed``): setup_slack_ns=0.11421,
hold_slack_ns=0.075303, power_mw=53.35, synth_cells=51677,
bench_word_latency_cycles=97. Then, in the same clone,
``signoff run signoff/spume_msd_160.toml --release -j 8``::

  PASS  frozen       7 of 7 items passed, 274 s
  PASS  lvs          11 of 11 items passed, 717 s
  PASS  drc          3 of 3 items passed, 730 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults
