Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty; placed figures use ideal clocks and estimated
wires. Area is the standard-cell area without fill; the memories add
514,422 um^2 to every row.

====  ========  =====================  =========  ========  =========  ========  =====  ==========  ============================
Run   Commit    Stage reached          WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
====  ========  =====================  =========  ========  =========  ========  =====  ==========  ============================
1     5798e74   synthesis              -          -         -          -         -      939,041     ``01_trial_synthesis.rst``
2     5798e74   global route           -0.764     -29.19    -0.233     3,743     -      1,032,506   ``02_placement_timing.rst``
3     87e3cd5   placement              +0.085     0         -0.179     -         -      949,784     ``02_placement_timing.rst``
4     8e8d5b3   routed, ECO, GDS       +0.067     0         +0.066     9         0      1,147,719   ``03_back_end.rst``
5     8e8d5b3   full sign-off          +0.142     0         +0.050     9         0      1,147,719   ``03_back_end.rst``
6     b33b4ee   clean make signoff     +0.123     0         +0.036     2         0      1,145,576   ``05_final_signoff.rst``
7     4d04c4d   trial layout, routed,  +0.051     0         +0.082     1         0      925,422     ``06_closure_rtl.rst``
                ECO
8     4b3ef9e   global route, mouth    +0.058     0         -          0         -      896,961     ``07_closure_back_end.rst``
                try 2
9     3afc9bc   full sign-off of the   +0.450     0         +0.061     0         0      921,929     ``08_closure_signoff.rst``
                working build
10    156ce4c   clean make signoff     +0.450     0         +0.061     0         0      921,929     ``08_closure_signoff.rst``
                with --record
11    a58223e   release: make          +0.450     0         +0.061     0         0      921,929     ``09_release.rst``
                signoff, then
                --release
12    1b2367a   1.1 functional ECO,    +0.167     0         +0.074     0         0      -           ``10_stream_end_eco.rst``
                fill (flow figures)
13    8e64841   clean make signoff     +0.449     0         -0.042     0         0      923,996     ``10_stream_end_eco.rst``
                of 1.0 and 1.1; 1.1
                failed (names, ports,
                clock leaves)
14    63f81b4   clean make signoff     +0.448     0         +0.061     0         0      923,996     ``10_stream_end_eco.rst``
                of 1.0 and 1.1 with
                --record
15    63f81b4   release 1.1:           +0.448     0         +0.061     0         0      923,996     ``10_stream_end_eco.rst``
                --release of the ECO
                configuration
16    c82adab   release 1.1: fresh     +0.448     0         +0.061     0         0      923,996     ``10_stream_end_eco.rst``
                clone, make signoff,
                then --release
17    5d016a5   working build, 1.2     +0.441     0         +0.063     0         0      942,272     ``11_spares_eco.rst``
                sign-off failed one
                goal (nets rerouted
                1,032 over 600)
18    ca8cab1   working build, 1.2     +0.447     0         +0.062     0         0      942,272     ``11_spares_eco.rst``
                sign-off with
                --record
19    ac5ccac   fresh clone, make -j3  +0.447     0         +0.062     0         0      942,272     ``11_spares_eco.rst``
                signoff of 1.0, 1.1
                and 1.2
20    ac5ccac   release 1.2:           +0.447     0         +0.062     0         0      942,272     ``11_spares_eco.rst``
                --release of the 1.2
                configuration
21    ec828d0   release 1.2: fresh     +0.447     0         +0.062     0         0      942,272     ``11_spares_eco.rst``
                clone, make -j3
                signoff, then
                --release
22    5ced328   working build, 1.3     +0.447     0         +0.062     0         0      942,272     ``12_revision_eco.rst``
                sign-off failed
                electrical (fanout 9
                of 8), stopped
23    82ec04a   working build, 1.3     +0.447     0         +0.062     0         0      942,272     ``12_revision_eco.rst``
                sign-off with
                --record
24    b0ac96a   working build, 1.3     +0.447     0         +0.062     0         0      942,272     ``12_revision_eco.rst``
                sign-off with
                --record, new bench
                figures
25    a8dc477   fresh clone, make -j4  +0.447     0         +0.062     0         0      942,272     ``12_revision_eco.rst``
                signoff of 1.0 to
                1.3; 1.2 run again
                after it ran out of
                memory
26    a8dc477   release 1.3:           +0.447     0         +0.062     0         0      942,272     ``12_revision_eco.rst``
                --release of the 1.3
                configuration
27    783854b   release 1.3: fresh     +0.447     0         +0.062     0         0      942,272     ``12_revision_eco.rst``
                clone, make -j3
                signoff, then
                --release
28    95d175e   1.4 trial: 6.25 ns     -0.151     -1.49     -          -         -      783,866     ``13_grade.rst``
                synthesis, placement
29    95d175e   1.4 attempt: 6.8 ns    +0.052     0         +0.089     0         0      987,553     ``13_grade.rst``
                aim, capture clocks,
                routed; spare reach
                155.8 um
30    657224e   1.4 working build,     +0.058     0         +0.084     0         0      993,092     ``13_grade.rst``
                sign-off failed
                frozen (pins),
                stopped
31    6b3d804   1.4 working build,     +0.114     0         +0.075     0         0      987,825     ``13_grade.rst``
                1.3 pins, sign-off
                with --record
32    74052fc   fresh clone, make -j3  +0.114     0         +0.075     0         0      987,825     ``13_grade.rst``
                signoff of 1.0 to 1.4
33    74052fc   release 1.4:           +0.114     0         +0.075     0         0      987,825     ``13_grade.rst``
                --release of the 1.4
                configuration
34    5e2bb8c   mutant draws of the    -          -         -          -         -      -           ``14_test_update.rst``
                1.3 bench, own draw
                and seeds 2 and 3
35    929f78d   mutant draw with seed  -          -         -          -         -      -           ``14_test_update.rst``
                4, run once
36    594e21c   mutant draws of the    -          -         -          -         -      -           ``14_test_update.rst``
                new bench, own draw
                and seeds 2 and 3
37    e65a0e5   mutant draws of the    -          -         -          -         -      -           ``14_test_update.rst``
                final bench, all four
38    e65a0e5   make formal and make   -          -         -          -         -      -           ``14_test_update.rst``
                formal-broken
39    e65a0e5   fresh clone, make -j3  +0.114     0         +0.075     0         0      987,825     ``14_test_update.rst``
                signoff of 1.0 to 1.4
                with the new bench
40    d3fb964   power breakdown of     -          -         -          -         -      -           ``15_low_power.rst``
                1.3, clock slew of
                the 1.3 tree
41    d40d201   1.5 trial layouts B    +0.131     0         +0.096     0         0      939,790     ``15_low_power.rst``
                to K2, power check of
                each; J1 shown
42    866cefa   1.5 trial with the     +0.131     0         +0.097     0         0      937,221     ``15_low_power.rst``
                RTL patch, power
                check
43    80595fa   1.5 working build,     +0.159     0         +0.055     0         0      937,221     ``15_low_power.rst``
                sign-off with
                --record
44    d40d201   fresh clone, make -j3  -          -         -          -         -      -           ``15_low_power.rst``
                signoff, stopped
45    6703d0f   fresh clone, make -j3  +0.159     0         +0.055     0         0      937,221     ``15_low_power.rst``
                signoff of 1.0 to 1.5
46    6703d0f   release 1.5:           +0.159     0         +0.055     0         0      937,221     ``15_low_power.rst``
                --release of the 1.5
                configuration
47    e710179   fresh clone, make -j3  +0.159     0         +0.055     0         0      937,221     ``16_documents.rst``
                signoff of 1.0 to
                1.5, figures for the
                documents
48    9f5bcfb   1.5.1 and 1.4.1 ECO    +0.131     0         +0.100     0         0      -           ``17_reset_fix.rst``
                stages, three tries
                (flow figures)
49    e3d9168   1.5.1 and 1.4.1        +0.160     0         +0.054     0         0      937,346     ``17_reset_fix.rst``
                working build,
                sign-off with
                --record; 1.5 and
                1.4 signed off
50    83dad0c   fresh clone, make -j3  +0.160     0         +0.054     0         0      937,346     ``17_reset_fix.rst``
                signoff of 1.0 to
                1.5.1
51    83dad0c   releases 1.4.1 and     +0.160     0         +0.054     0         0      937,346     ``17_reset_fix.rst``
                1.5.1: --release of
                both configurations
52    96875ab   1.5.1 on the released  +0.159     0         +0.054     0         0      937,297     ``18_release_rebuild.rst``
                1.5: working build,
                sign-off with
                --record; 1.5 signed
                off
53    9039cb2   fresh clone, make -j3  +0.159     0         +0.054     0         0      937,297     ``18_release_rebuild.rst``
                signoff of 1.0 to
                1.5.1
54    9039cb2   release 1.5.1:         +0.159     0         +0.054     0         0      937,297     ``18_release_rebuild.rst``
                --release
====  ========  =====================  =========  ========  =========  ========  =====  ==========  ============================

Rows 52 to 54 are release 1.5.1 laid out again as the ECO on the final
database of the 1.5 release, which the 1.5 flow gives on every build
machine once the spare plan runs numpy's x86-64-v3 kernels
(``18_release_rebuild.rst``). Run 52 is the recorded sign-off of the
working build; 1.5 signed off in the same build with its run-43 record.
Run 53 rebuilt all eight configurations from a fresh clone of 9039cb2 and
signed them off with the figures of runs 43, 49 and 52, and
``check-release-defs`` passed on the 1.3, 1.4 and 1.5.1 records. Run 54 is
the ``--release`` run of 1.5.1 in that clone. The 1.5.1 layout of runs 49
to 51 was made on another 1.5 database and is not a release.

Rows 48 to 51 are releases 1.4.1 and 1.5.1, the reset-order fix made by
functional ECOs on the final databases of 1.4 and 1.5, on a build machine
with AVX-512. Run 48 gives the 1.5.1 ECO stage's own figures at the slow corner
(setup, as 1.5's by the same measure) and the worse of both corners (hold);
the first try stopped on the 1.5 start's own global route overflow, and the
second moved the port timing until the tap buffers went in. Run 49 is the
recorded sign-off of the working build; its row gives 1.5.1's figures, and
1.4.1 signed off with +0.114 ns setup, +0.075 ns hold and 987,979 um^2.
The releases before the fix, 1.5 and 1.4, signed off in the same build with
their record checks passing, although 1.5's final DEF is not that of runs
43 to 47 (``17_reset_fix.rst``, The build machine). Run 50
rebuilt all eight configurations from a fresh clone of 83dad0c and signed
them off with the figures of run 49, and ``check-release-defs`` passed on
the 1.3, 1.4 and 1.5.1 records. Run 51 is the ``--release`` run of both
configurations in that clone: SIGNOFF PASS, 32 checks each.

Run 47 rebuilt all six configurations from a fresh clone after the README
was cut to the current releases and the history moved to
``doc/releases.rst``. It signed off every configuration with the figures of
its rows above, and its reports supply the figures that the documents gave
without a record; its row gives the 1.5 layout's figures.

Rows 40 to 46 are release 1.5. Runs 41 and 42 give the routed repair's
own figures at the slow corner (setup) and the worse of both corners
(hold); run 43 is the recorded sign-off of the working build (hold is the
shift mode's at the fast corner, +0.094 ns functional). Run 44, a fresh
clone of the layout-only 1.5, was stopped once the RTL patch replaced that
design; by then the final DEFs of 1.0, 1.1, 1.2 and 1.4 matched the 1.4
release's sha256. Run 45 rebuilt all six configurations from a fresh
clone of 6703d0f and signed them off; its row gives the 1.5 layout's
figures, the other five gave those of their own rows above, and the 1.0 to
1.4 final DEFs matched the 1.4 release's sha256. Run 46 is the
``--release`` run of the 1.5 configuration in that clone: SIGNOFF PASS with
run 45's figures.

Runs 34 to 39 are the test update after release 1.4, which changed no
layout. Runs 34 to 37 are mutant draws of the 1.3 configuration's bench,
and run 38 the unit proofs. Run 39 rebuilt all five configurations from a
fresh clone and signed them off with the new bench; its row gives the 1.4
layout's figures, and the other four configurations gave those of their
own rows above.

Rows 28 to 31 give the 1.4 layout's figures, at 6.25 ns. Run 28 is the
trial, which met nearly but spent more area than the outline allows; run
29 the first attempt, whose flow figures are given (it met timing, and its
spare plan left the flip-flops short); run 30 the first sign-off, on the layout with the spares
over movable cells, stopped after ``frozen`` failed on the pins; runs 29
and 30 give the final stage's own figures, since no recorded sign-off
read them. Run 31 is the recorded sign-off. Run 32 is the fresh clone of
74052fc, ``make -j3 signoff`` of all five configurations, and run 33 the
``--release`` run of the 1.4 configuration in that clone: both SIGNOFF
PASS with run 31's figures, the record checks passing. Overflow is that of the grade's global route.

Rows 22 to 24 give the 1.3 layout's figures. Run 22 stopped after its
fanout failure. Run 23 passed and recorded its figures, and run 24 recorded
them again after two bench checks had moved the bench's figures by up to
3.3%. Run 25 is the clean rebuild from which the README's 1.3 figures
come: ``make -j4 signoff`` in a fresh clone passed 1.0, 1.1 and 1.3, and
the 1.2 run, ended when four sign-off runs at once used up the memory,
passed when run again in the same clone. Run 26 is the release run of the
1.3 configuration in that clone. Run 27 is release 1.3: a fresh clone of
783854b, ``make -j3 signoff`` and then the sign-off command with
``--release`` on the 1.3 configuration, all SIGNOFF PASS with the same
figures and the record checks passing. Overflow is that of the global route of
the 11 changed nets.

Rows 17 to 20 give the 1.2 layout's figures; 1.0 and 1.1 in run 19 gave
those of runs 10 and 14. Run 19 is the clean rebuild from which the
README's 1.2 figures come, and run 20 the release run of the 1.2
configuration in the same clone. Run 21 is release 1.2: a fresh clone of
ec828d0, ``make -j3 signoff`` and then the sign-off command with
``--release`` on the 1.2 configuration, all SIGNOFF PASS with the same
figures and the record checks passing.

Rows 13 to 15 give the 1.1 layout's figures; 1.0 in the same runs gave
those of run 10. Run 14 is the clean rebuild from which the README's 1.1
figures come, and run 15 the release run of the ECO configuration in the
same clone. Run 16 is release 1.1: a fresh clone of c82adab, ``make
signoff`` and then the sign-off command with ``--release``, all SIGNOFF
PASS with the same figures and the record check passing.

Run 10 is the clean rebuild of closure from which the README's figures
come. It ended with SIGNOFF PASS and nothing pending. Run 11 is release
1.0: a fresh clone of a58223e, ``make signoff`` and then the sign-off
command with ``--release``, both SIGNOFF PASS with the same figures.

Run 6 was the clean rebuild of the first pass. It ended with SIGNOFF PASS at
six lanes, with two items pending. The first RTL freeze was at commit
8e8d5b3.

The RTL was reopened for closure (design review T5, and the trial synthesis
record, whose lane count missed the sizing rule): a pre-stage with a period
of 8 cycles, four lanes, and list-store reads first. Its trial synthesis and
trial layout are in ``06_closure_rtl.rst``. The RTL is frozen again at the
commit that adds this paragraph, with the RTL of commit 4d04c4d unchanged,
and the outline is derived from that netlist in the specification's section
Sizes and margins.
