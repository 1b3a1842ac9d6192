Spume-MSD integration notes
===========================

``spume_msd`` is delivered as a hard macro for the IHP SG13G2 process. This
page tells you what the hand-off views contain and what the chip around the
macro must provide. The ports, registers and their behaviour are in
*Spume-MSD interface*, and the function in *Spume-MSD specification*.

Two releases are current. Release 1.5.1 runs at 140 MHz and replaces 1.3
and 1.5 in the chip; ``make reset-fix-views`` builds its views under
``build/spume_msd_reset_fix/``. Release 1.4.1 runs at 160 MHz and replaces
1.4; ``make grade-reset-fix-views`` builds its views under
``build/spume_msd_160_reset_fix/``. Each is its release with the
reset-order fix made by a functional ECO, and their notes are in the
section Reset-order fix (releases 1.4.1 and 1.5.1). The notes of 1.5 and
1.4, in the sections Low-power release (release 1.5) and 160 MHz speed
grade (release 1.4), hold for them wherever that section says nothing
else. All keep the 1.3 outline and pins.

Releases 1.0 to 1.5 are superseded, and their notes stay on this page.
Figures without a release come from run 10 of the runs table (commit
156ce4c), and release 1.0 (commit a58223e, run 11) gave the same; ``make
views`` builds its views under ``build/spume_msd/``. Release 1.1 (commit
c82adab, with the design of 63f81b4) is the same macro with the end of a
stream added by a functional ECO; its figures, where they differ, come from
run 14 and are given in its own paragraphs. Release 1.2 (commit ec828d0,
with the design of ac5ccac, runs 19 to 21) adds the fixed status clear and
spare cells by a second ECO on the 1.1 database; its figures come from run
19 and are given in paragraphs of their own. Release 1.3 (commit 783854b,
with the design of a8dc477, runs 22 to 27) adds the REVISION field to
CAPABILITY as a metal-only fix of the 1.2 layout, made of five of its
spares; its figures come from runs 24 and 25, which agree, and are given in
paragraphs of their own. The views of 1.1, 1.2 and 1.3 are built under
``build/spume_msd_flush/``, ``build/spume_msd_spares/`` and
``build/spume_msd_revision/``.

Hand-off views
--------------

``make views`` builds every view from a clean checkout. None is committed,
because each is rebuilt from the sources. Paths are under
``build/spume_msd/``.

=================  ==============================  =============================================
View               File                            Made by, and what it holds
=================  ==============================  =============================================
Layout             ``final/spume_msd.gds``         the final stage's database (after the ECO and
                                                   fill), merged with the kit's cell and SRAM
                                                   layouts
Abstract           ``views/spume_msd.lef``         the final database: outline, signal pins on
                                                   their edges and layers, the TopMetal1 supply
                                                   straps as VDD and VSS pins, and obstructions on
                                                   Metal1 to TopMetal1; TopMetal2 is left free
Timing, slow       ``views/spume_msd_slow.lib``    the final database at 1.08 V, 125 C, with
                                                   extracted parasitics scaled to the slow corner,
                                                   in a session with only that corner loaded
Timing, fast       ``views/spume_msd_fast.lib``    the same at 1.32 V, -40 C
Netlist            ``views/spume_msd.v``           the final database, with scan, clock trees,
                                                   repair and ECO cells
Parasitics         ``views/spume_msd_slow.spef``,  extracted from the final routing with the
                   ``views/spume_msd_fast.spef``   kit's nominal rules, scaled by 1.12 and 0.88
Constraints        ``views/spume_msd_func.sdc``,   the functional and scan shift constraints as
                   ``views/spume_msd_shift.sdc``   the built tree sees them, port delays resolved
=================  ==============================  =============================================

Release 1.1. ``make flush-views`` builds the same set of views from the
1.1 database, under ``build/spume_msd_flush/`` with the same file names
(``final/spume_msd.gds``, ``views/spume_msd.lef`` and so on). The outline,
ports, pins, pin order and placement of every 1.0 cell are those of 1.0, as
the ECO configuration's ``[frozen]`` check showed in run 14. The 1.1 LEF
differs from 1.0's only in the antenna figures of the ``test_mode`` pin,
whose net the router moved (a pin-by-pin comparison of the two files in
run 14); the Liberty, netlist and SPEF change with the 181 added cells. A
chip built with 1.0 takes 1.1 by swapping the views, with no change to
floorplan, pins or power straps.

Release 1.2. ``make spares-views`` builds the same set under
``build/spume_msd_spares/``. The outline, ports, pins, pin order and the
placement of every 1.1 cell are those of 1.1, as the 1.2 configuration's
``[frozen]`` check showed in run 19, and ``make spares-pin-edges`` lists
the same pins on the same edges. The Liberty, netlist and SPEF change
with the 1,425 added cells (1,391 spares, the clear's 34 cells).

Release 1.3. ``make revision-views`` builds the same set under
``build/spume_msd_revision/``. Every cell of 1.2 keeps its master and
place, fill and ties included, and the 1.3 configuration's ``[frozen]``
check shows the ports, pins, pin order, outline, placement, base layers,
clock tree and the layers from Via4 up unchanged. The 1.3 LEF has the same
pins, shapes, antenna figures and obstructions as 1.2's (a pin-by-pin
comparison of the two files); only the order of the supply pins in the
file differs. The Liberty, netlist and SPEF change with the 11 rewired
nets. A chip built with 1.2 takes 1.3 by swapping the views, and a chip
already taped out with 1.2 needs new masks for Metal1, Via1, Metal2, Via2,
Metal3, Via3 and Metal4 only.

The timing views are written from constraints without a driving cell on the
clock ports, so that the clock port's driver is not counted into every arc.
Each is written with only its own corner loaded, so the fast view carries
fast delays only.

The SRAMs are the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``. Their timing comes from the kit's
Liberty at the slow and fast corners, and their layout from the kit's GDS.
Layout-versus-schematic treats them as black boxes, and the static drop
takes their current from the Liberty's power tables, so figures that
depend on the inside of an SRAM rest on the kit's abstract views.

Port timing
-----------

``make port-timing`` reads both timing views and compares them with the
port budgets of the specification. The Liberty gives setup, hold and
clock-to-output at the clock pin, and these include the block's clock
insertion delay. The budgets count from the mean clock arrival at the
registers, one insertion delay later, so the "need" columns below take the
insertion off. Setup need must not exceed the period less the outside delay
and the 0.21 ns setup uncertainty, hold need must stay below -0.05 ns, and
output need must not exceed the period less the outside delay and the
uncertainty. Values are in ns, at a clock slew of 0.08 ns, a data slew of
0.1 ns and the specification's port loads.

==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
Interface       Corner  Insertion  Setup  Hold   Clock to        Setup need  Setup      Hold need   Output      Output
                                                 output                      budget                 need        budget
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
samples         slow        1.578  0.515  0.978           4.382       2.093      4.433      -0.599       2.804       4.433
soft bits       slow        1.578  0.747  0.867           3.789       2.324      3.333      -0.710       2.212       3.333
configuration   slow        1.594  1.191  1.072           2.708       2.785      7.076      -0.523       1.114       7.076
samples         fast        0.654  0.142  0.419           1.679       0.796      4.433      -0.235       1.025       4.433
soft bits       fast        0.654  0.267  0.353           1.484       0.921      3.333      -0.301       0.831       3.333
configuration   fast        0.654  0.460  0.428           1.100       1.115      7.076      -0.227       0.445       7.076
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========

In release 1.1 (run 14) the sample interface's input setup rises, since
``s_axis_tvalid`` now also feeds the end request; every interface stays
within its budget at both corners:

==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
Interface       Corner  Insertion  Setup  Hold   Clock to        Setup need  Setup      Hold need   Output      Output
                                                 output                      budget                 need        budget
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
samples         slow        1.579  0.861  0.981           4.460       2.440      4.433      -0.598       2.881       4.433
soft bits       slow        1.579  0.745  0.869           3.905       2.325      3.333      -0.710       2.326       3.333
configuration   slow        1.597  1.257  1.074           2.795       2.853      7.076      -0.523       1.198       7.076
samples         fast        0.656  0.204  0.420           1.705       0.859      4.433      -0.236       1.049       4.433
soft bits       fast        0.656  0.266  0.354           1.533       0.922      3.333      -0.302       0.877       3.333
configuration   fast        0.655  0.486  0.428           1.101       1.140      7.076      -0.227       0.446       7.076
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========

In release 1.2 (run 19) the clock-to-output of the sample and soft-bit
interfaces rises by 0.03 ns at the slow corner, since the clear's reset
gates read the core reset's nets through buffers; every interface stays
within its budget at both corners:

==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
Interface       Corner  Insertion  Setup  Hold   Clock to        Setup need  Setup      Hold need   Output      Output
                                                 output                      budget                 need        budget
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
samples         slow        1.580  0.860  0.981           4.490       2.440      4.433      -0.599       2.910       4.433
soft bits       slow        1.580  0.747  0.869           3.934       2.327      3.333      -0.711       2.354       3.333
configuration   slow        1.597  1.256  1.074           2.808       2.853      7.076      -0.523       1.211       7.076
samples         fast        0.656  0.204  0.420           1.716       0.859      4.433      -0.236       1.060       4.433
soft bits       fast        0.656  0.267  0.354           1.547       0.923      3.333      -0.302       0.891       3.333
configuration   fast        0.655  0.485  0.429           1.104       1.141      7.076      -0.227       0.449       7.076
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========

In release 1.3 (run 24) every interface stays within its budget at both
corners, within 0.003 ns of 1.2. The fix lies on the configuration
interface's read path, whose slowest input is ``s_axil_araddr[6]`` in both
releases:

==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
Interface       Corner  Insertion  Setup  Hold   Clock to        Setup need  Setup      Hold need   Output      Output
                                                 output                      budget                 need        budget
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========
samples         slow        1.580  0.860  0.981           4.490       2.440      4.433      -0.599       2.910       4.433
soft bits       slow        1.580  0.747  0.869           3.934       2.327      3.333      -0.711       2.354       3.333
configuration   slow        1.598  1.255  1.075           2.809       2.853      7.076      -0.523       1.211       7.076
samples         fast        0.656  0.204  0.420           1.716       0.859      4.433      -0.236       1.060       4.433
soft bits       fast        0.656  0.267  0.354           1.547       0.923      3.333      -0.302       0.891       3.333
configuration   fast        0.655  0.485  0.429           1.103       1.140      7.076      -0.227       0.447       7.076
==============  ======  =========  =====  =====  ==============  ==========  =========  ==========  ==========  ==========

Outline and pins
----------------

The macro is a 3:2 rectangle of 1,932.96 x 1,288.98 um, with the core 10 um inside
the die. ``make pin-edges`` lists the signal pins by edge from the abstract:

=====  ====  ==========================  =======  ==================================
Edge   Pins  Span (um along the edge)    Layer    Ports
=====  ====  ==========================  =======  ==================================
west   34    706.44 to 734.16            Metal3   ``s_axis_*``
east   34    698.04 to 725.76            Metal3   ``m_axis_*``
north  102   616.32 to 1,129.92          Metal2   ``s_axil_*``, clocks, resets
south  18    913.92 to 930.24            Metal2   ``test_mode``, ``scan_*``
=====  ====  ==========================  =======  ==================================

Place the front end at the west edge, because the sample port leaves only
2.5 ns of the cycle outside the block, and keep the decoder's input register
within 3.6 ns of the east pins. Signals route on Metal1 to Metal5 inside the
block, and TopMetal2 over it is free for the chip. The rows are filled with
filler cells, but the block carries no metal fill, so the chip's fill step
must add it over the macro, and the kit's density rules are judged on the
chip.

Clocks
------

``core_clk`` (140 MHz) and ``fabric_clk`` (70 MHz) must come from one
source, with every rising edge of ``fabric_clk`` on a rising edge of
``core_clk``. Paths between them are timed as synchronous, with no
exception, so the chip must deliver both clock pins with the same arrival.
Inside the block the ``fabric_clk`` tree is delayed to match the
``core_clk`` tree: the mean arrival at the registers is
1.518 ns for ``fabric_clk`` and 1.520 ns for ``core_clk`` at the slow
corner, and 0.622 and 0.649 ns at the fast corner. The Liberty's clock
insertion delays (the table above) agree within 0.02 ns, so give both pins
the same insertion from the chip's clock source. In release 1.1 the means
are 1.520 and 1.524 ns at the slow corner and 0.623 and 0.651 ns at the
fast corner; the 15 new registers hang on existing leaves of the trees.
In release 1.2 they are 1.521 and 1.525 ns, and 0.623 and 0.651 ns; the
clear's four registers hang on ``core_clk`` leaves within 45 um of their
buffers, and the spare flip-flops' clocks are tied low. Release 1.3 keeps
1.2's trees (1.521 and 1.525 ns, 0.623 and 0.651 ns).

Resets
------

Both resets are active low and sampled by two-stage synchronizers in their
own domain, on assertion and on release. Hold each reset low for at least
four ``fabric_clk`` cycles (57.2 ns) with both clocks running. At power-up
apply both resets, together or one after the other, before using either
domain. From releases 1.4.1 and 1.5.1 on, the defaults are then in force
and STATUS reads 0 in either order, as the interface's Resets section
states. After that each can be applied alone, in mid-traffic, in any order.
A core reset alone keeps the configuration registers. A fabric reset alone
returns the registers to their defaults, which the core loads at the next
frame start.

A valid output that is high when a reset pin falls stays high for the two
synchronizer cycles, so hold the neighbouring logic in reset at least as
long as this block.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide at a
pitch of 75.6 um, VSS and VDD alternating from x = 23.68 um (VSS) and
x = 61.48 um (VDD). The chip's horizontal TopMetal2 straps must cross them
every 100 um for each rail, VDD at y = 50 + 100 k um and VSS at
y = 100 + 100 k um from the die's lower edge, with a via array at every
crossing. The static drop figures of the sign-off assume exactly these
feed points (``signoff/spume_msd_power.toml``, written by
``scripts/feed_points.py``).

The block's own static drop at the workload's power is 0.077% (VDD) and 0.073% (VSS) of the
supply, against its limit of 3% for each rail (release 1.1: 0.077% and
0.074%, at 46.0 mW against 45.8 mW; release 1.2: 0.077% and 0.075%, at
46.0 mW; release 1.3: 0.077% and 0.074%, at 45.7 mW on its own bench's
workload). Give the chip's TopMetal2
grid and package the rest of the chip's drop budget, since the two drops
add.

Bit-slice placement
-------------------

The slice placement script, ``flow/slices.tcl``, places every pipeline
register of the lanes, the list insertion and the derotator at a fixed site
of its bit slice, after the scan flops are swapped in and before global
placement, and fixes them there so that no later stage moves them. It runs
as the ``slices`` stage of ``make place``. Its report,
``slices/reports/slices.rpt``, gives the count of registers outside their
slice and then one line for each sliced register: name, unit, slice, stage,
position and whether it lies inside its slice. The final stage checks every
sliced register again on the routed layout
(``final/reports/slices.rpt``) and fails on any that moved or left its
slice. In the final layout of run 10, 0 of the 1,253 sliced
registers lie outside their slice, and the same holds for 1.1 and 1.2,
whose stages move no 1.0 cell.

Spare cells (release 1.2)
-------------------------

Release 1.2 carries 1,391 spare cells in 92 clusters, so that a later fix
can be made in metal alone. The specification's Floorplan gives the grid,
the mix and the reasons. Every standard cell of the layout lies within
150 um (Manhattan) of a cluster's centre. ``make spares-report`` lists the
spares by function and cluster and the farthest standard cell from a
cluster, and fails where that distance is over 150 um or a cluster lacks a
function of the mix.

Each spare is named ``spare_c<cluster>_<function>_<index>``, is placed as a
fixed cell (``FIXED`` in the DEF) and carries dont_touch. Every input is
tied low through one of its cluster's ``sg13g2_tielo`` cells
(``spare_c<cluster>_tie_<index>``), and every output is open. To use a
spare gate, cut its inputs from the tie net and wire them and its output in
metal. Lift dont_touch first, since the tools refuse to connect a pin of a
dont_touch cell.

A spare flip-flop (``sg13g2_sdfrbpq_1``) has its clock, reset, data, scan
data and scan enable tied low, so it sits in reset with its output at 0 and
is on no scan chain. A later fix that uses one must, all in metal:

1. Connect its clock to the nearest leaf of the register's own clock and
   clock gate whose sinks are all flip-flops. A leaf net is named
   ``clknet_leaf_<n>_<root>``, where ``<root>`` is the clock port
   (``core_clk``, ``fabric_clk``) for an ungated register, or the output
   net of the clock gate for a gated one. A leaf that also drives a clock
   gate, a buffer or a memory ends earlier in the tree, and a leaf of the
   other clock or of another gate has another arrival, so take neither.
   Keep a leaf at 8 sinks or fewer.
2. Drive its ``RESET_B`` high, because the design's registers reset
   synchronously through their data logic. The cluster has no tie-high
   cell, so use one of its inverters with its input left on the tie net,
   or the tie-high of a nearby design register. Connect the data input to
   the new logic, with the reset term in it where the register needs a
   reset value.
3. Stitch it into a scan chain: take the scan data net of a flop of the
   same clock on one of the shortest chains, feed it to the spare's
   ``SCD``, drive that flop's ``SCD`` from the spare's ``Q``, and join its
   ``SCE`` to the chain's scan enable. A ``fabric_clk`` spare goes next to
   a ``fabric_clk`` flop, since there is no spare lockup latch. Keep the
   chain lengths within two flops of each other, and give the tester the
   new lengths.

A register that needs a load enable takes the cluster's multiplexer as its
hold path. There is no spare clock gate, and a metal-only fix cannot
resize a leaf buffer, so keep to leaves with fewer than 8 sinks. The
hand-off DEF and netlist carry the spares' fixed placement but not their
dont_touch, so set it again in the tool that makes the fix. The project's
checks take the unused spares as follows: the floorplan check counts spare
flip-flops apart from the chains, the slice report counts only sliced
registers, and the sign-off's frozen check lists ``spare_*`` among its
exceptions. An equivalence check against new RTL must leave unused spares
out and map a used spare to the register it becomes. No antenna diode is
spare, so a long new route must be mended by a layer change.

A metal-only fix keeps ``base_layers`` and ``placement`` in its sign-off
configuration's ``[frozen]`` table, and lists under ``layers`` only the
layers that must stay untouched; a layer that the fix rewires must not be
listed there.

Release 1.3 is the first metal-only fix with these spares. It uses five of
them, all in cluster c084 beside the register file's read-data register:
``spare_c084_nor2_0``, ``spare_c084_nor2_1`` and ``spare_c084_nor2_2``
(NOR gates) and ``spare_c084_inv_0`` and ``spare_c084_inv_1`` (inverters).
They keep their names. 1,386 spares are left: 107 flip-flops, 214 NAND
gates, 211 NOR gates, 212 inverters, 107 multiplexers, 107 XNOR gates, 107
AND-OR gates and 321 tie cells. No spare flip-flop has been used in a fix
yet, so the steps above for one are untried. The masks that 1.3 changes
against 1.2 are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, from a
comparison of the two GDS files (``make revision-layers``); every other
layer, Via4 and Metal5 included, is unchanged.

``make revision-report`` gives each function's reach: the farthest standard
cell from the nearest unused spare of that function. It fails where a
function's reach is over 150 um and worse than on 1.2, whose figures are
committed in ``eco/revision/spare_reach_1.2.tsv``. On 1.2, and unchanged on
1.3, three functions are over 150 um: the flip-flop (184.4 um), the
multiplexer (161.2 um) and the inverter (158.5 um). This is a weakness of
1.2's spare plan, which measured reach to cluster centres only (139.5 um):
a fix far from a cluster may need its flip-flop, multiplexer or inverter
from a second cluster, with a longer route. The others are within 150 um:
NAND 140.0, NOR 143.9, XNOR 145.1, AND-OR 141.4 and tie 146.6 um.

Streams
-------

The front end must send each pilot block as 32 consecutive pilot samples,
with at least one data sample between blocks, and flag a frame start on the
first pilot of a block only. A data sample is detected once the next data
sample or the end of the next pilot block has been accepted.

End of a stream (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream that stops after an odd number of data samples since its last
pilot block leaves its last sample waiting for a partner. In release 1.1
the chip's software ends a transmission as follows:

1. Stop the front end, so that ``s_axis_tvalid`` stays low.
2. Write ``0x2`` to the commit register (``STREAM_END``, bit 1). Bit 0
   (``COMMIT``) may be set in the same write; each bit acts alone.
3. Wait until ``END_ARMED`` (bit 1 of STATUS) reads 0, or until the
   transmission's last soft-bit word has left ``m_axis``. The
   specification's End of a stream bounds the time from the write's
   handshake on the W channel to the last word at 7 + 12 W + 94
   ``core_clk`` cycles, W being the soft-bit words still to come, the held
   one included, while the decoder keeps ``m_axis_tready`` high.

The end searches every sample that reached the block before it and sends
its word, bit-exact with the model; it adds no word of its own. A write
with nothing waiting changes nothing, so software may write ``STREAM_END``
after every transmission, and a second write while ``END_ARMED`` is set
arms the same request once. A sample sent after the end continues the
stream as after a pause; to start an unrelated transmission from a fresh
phase reference, apply a core reset after the last word has left. A core
reset drops an armed request and clears ``END_ARMED``; a fabric reset does
not. The interface's Requests that meet gives the outcome of the end
against each other event.

``CAPABILITY`` reads ``0x0000_0104`` in both releases, so software tells
them apart only by whether ``END_ARMED`` can be seen set. In release 1.0
bit 1 of the commit register is ignored, and the last word of an odd
stream waits until the next data sample or block end is accepted.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional use. In scan shift
both clocks run at up to 25 MHz, ``test_mode`` bypasses the reset
synchronizers, and the eight chains run from ``scan_in[i]`` to
``scan_out[i]``. The memories are disabled while ``scan_en`` is high.

160 MHz speed grade (release 1.4)
---------------------------------

``make grade-views`` builds the same set of views for the 160 MHz grade
under ``build/spume_msd_160/``, with the same file names. The macro keeps
the name ``spume_msd``, the 1.3 outline, every pin (name, layer,
position, size, order) and the TopMetal1 supply straps, as the 1.4
configuration's ``[frozen]`` check against the 1.3 final DEF showed in
run 31, so the chip places it where 1.3 sits and feeds it at the same
points. What changes for the chip is the clock frequencies and nothing
else: ``core_clk`` at 160 MHz (6.25 ns) and ``fabric_clk`` at 80 MHz
(12.5 ns), edge-aligned 2:1 from one source as before, and the shift mode
at 25 MHz. The port budgets are those of 1.3 in ns; the registers, the
CAPABILITY value (0x0000_0134) and every latency in cycles are 1.3's. The
Liberty, netlist, SPEF and GDS are new.

Port timing of both grades, from ``make revision-port-timing`` and ``make
grade-port-timing`` (ns; "need" as in Port timing above, budgets at each
grade's period):

==============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Interface       Corner  1.3 setup   1.4 setup   1.3 output  1.4 output  1.3         1.4
                        need        need        need        need        budgets     budgets
==============  ======  ==========  ==========  ==========  ==========  ==========  ==========
samples         slow         2.440       2.366       2.910       2.028       4.433       3.540
soft bits       slow         2.327       2.242       2.354       1.283       3.333       2.440
configuration   slow         2.853       2.329       1.211       1.590       7.076       5.290
samples         fast         0.859       0.904       1.060       0.754       4.433       3.540
soft bits       fast         0.923       0.910       0.891       0.487       3.333       2.440
configuration   fast         1.140       0.962       0.447       0.616       7.076       5.290
==============  ======  ==========  ==========  ==========  ==========  ==========  ==========

Hold need is -0.221 ns or less in both grades at every corner (budget
-0.05 ns). The Liberty's clock insertion is 1.681 ns (slow) and 0.703 ns
(fast) for ``core_clk`` in 1.4, against 1.580 and 0.656 ns in 1.3, and
1.433 and 0.608 ns for ``fabric_clk``; give both clock pins the same
insertion from the chip's source, as for 1.3. Inside the block the mean
arrival at the registers is 1.458 ns for ``core_clk`` and 1.369 ns for
``fabric_clk`` at the slow corner (0.618 and 0.552 ns fast), and the
core_clk port registers spread by up to 0.256 ns round their mean, since
the list store's capture registers are clocked late on purpose (see the
specification's section on the grade).

Power on the bench's workload, at the typical corner: 45.7 mW for 1.3 at
140 MHz (run 25) and 53.3 mW for 1.4 at 160 MHz (run 31), of which 8.6 mW
is the clock trees and 10.7 mW the memories. The static drop of 1.4 at
that power is 0.088% (VDD) and 0.074% (VSS), on the feed points of 1.3.

The spares of 1.4 are its own: 1,960 cells in 132 clusters, the 1.2 mix
and one antenna diode (``sg13g2_antennanp``) each, inputs tied low, placed
before the clock tree and fixed. Every logic cell lies within 120 um of an
unused spare of each function (112.4 to 119.9 um by function, ``make
grade-spare-report``). No spare of 1.4 is in use.

Low-power release (release 1.5)
--------------------------------

``make low-power-views`` builds the same set of views for release 1.5
under ``build/spume_msd_low_power/``, with the same file names. Release
1.5 replaces 1.3 in the chip: the macro keeps the name ``spume_msd``, the
1.3 outline, every pin (name, layer, position, size, order), the TopMetal1
supply straps and the feed points, as the 1.5 configuration's ``[frozen]``
check against the 1.3 final DEF shows. The clocks, port budgets, registers,
CAPABILITY value (0x0000_0134) and every latency in cycles are 1.3's. The
Liberty, netlist, SPEF and GDS are new, and the chip's timing must be run
again with the 1.5 views, since the clock insertion moves by a few tens of
picoseconds and the port timing by up to 1.15 ns (the configuration
outputs at the slow corner), within the budgets.

Port timing of both releases, from ``make revision-port-timing`` and
``make low-power-port-timing`` (ns; "need" as in Port timing above):

==============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Interface       Corner  1.3 setup   1.5 setup   1.3 output  1.5 output  Setup       Output
                        need        need        need        need        budget      budget
==============  ======  ==========  ==========  ==========  ==========  ==========  ==========
samples         slow         2.440       2.386       2.910       3.016       4.433       4.433
soft bits       slow         2.327       2.485       2.354       2.303       3.333       3.333
configuration   slow         2.853       3.728       1.211       2.360       7.076       7.076
samples         fast         0.859       0.897       1.060       1.106       4.433       4.433
soft bits       fast         0.923       1.055       0.891       0.857       3.333       3.333
configuration   fast         1.140       1.422       0.447       0.912       7.076       7.076
==============  ======  ==========  ==========  ==========  ==========  ==========  ==========

Hold need is -0.236 ns or less at every corner (budget -0.05 ns). The
Liberty's clock insertion for ``core_clk`` is 1.618 ns (slow) and
0.668 ns (fast) in 1.5, against 1.580 and 0.656 ns in 1.3, and 1.534 and
0.655 ns for ``fabric_clk``; give both clock pins the same insertion from
the chip's source, as for 1.3.

Power on the bench's workload at the typical corner, by class (mW):

=============================================  ========  ========
Class                                          1.3       1.5
=============================================  ========  ========
register clock pins                            10.87     9.70
memories                                       9.36      9.36
combinational logic                            8.35      8.07
clock tree buffers and nets                    7.25      5.54
register data and outputs                      5.32      5.19
buffers and inverters outside the clock tree   4.25      4.10
clock gates                                    0.33      0.36
leakage                                        0.01      0.01
total                                          45.74     42.33
=============================================  ========  ========

The clock tree of 1.5 is built to a slew of 0.20 ns at the slow corner on
every clock path, in both modes.

The spares of 1.5 are its own: 1,988 cells in 130 clusters, the 1.2 mix
and one antenna diode each, placed before the clock tree, every logic cell
within 150 um of an unused spare of each function (``make
low-power-spare-report``). Its leaf clusters hold up to 8 clock sinks, the
kit's fanout limit, so a later fix that uses a spare flip-flop must take a
leaf that drives fewer, or add a buffer of its own.

Reset-order fix (releases 1.4.1 and 1.5.1)
------------------------------------------

Releases 1.5.1 and 1.4.1 are 1.5 and 1.4 with the reset-order fix, made by
a functional ECO on each release's final database. ``make
reset-fix-views`` and ``make grade-reset-fix-views`` build the same set of
views under ``build/spume_msd_reset_fix/`` and
``build/spume_msd_160_reset_fix/``. Outline, pins, supply straps,
placement and clock trees are those of the release, as each
configuration's ``[frozen]`` check shows, and so are the clocks, port
budgets, registers, CAPABILITY value and every latency in cycles. What
changes at the ports is the outcome of the reset orders that the
interface's Resets section gives: after both resets, in either order, the
defaults are in force and STATUS reads 0.

The ECO adds about 110 cells next to the register file and the input
stage and removes about 70. The new gates that read nets of the release
take them through buffers placed beside the nets' drivers, so the release's
own paths keep their wires. Run the chip's timing again with the new
views. Against 1.5 in the same build (run 52), the outputs of 1.5.1 come
at most 0.068 ns later and no input's setup need grows, from ``make
reset-fix-port-timing`` and ``make low-power-port-timing`` (ns; "need" as
in Port timing above):

==============  ======  ============  ============  ============  ============  ==========  ==========
Interface       Corner  1.5 setup     1.5.1 setup   1.5 output    1.5.1 output  Setup       Output
                        need          need          need          need          budget      budget
==============  ======  ============  ============  ============  ============  ==========  ==========
samples         slow           2.386         2.384         3.016         3.050       4.433       4.433
soft bits       slow           2.485         2.485         2.303         2.335       3.333       3.333
configuration   slow           3.728         3.638         2.360         2.428       7.076       7.076
samples         fast           0.897         0.896         1.106         1.121       4.433       4.433
soft bits       fast           1.055         1.055         0.857         0.870       3.333       3.333
configuration   fast           1.422         1.380         0.912         0.937       7.076       7.076
==============  ======  ============  ============  ============  ============  ==========  ==========

For 1.4.1 against 1.4 in the same build (run 49), from ``make
grade-reset-fix-port-timing`` and ``make grade-port-timing``:

==============  ======  ============  ============  ============  ============  ==========  ==========
Interface       Corner  1.4 setup     1.4.1 setup   1.4 output    1.4.1 output  Setup       Output
                        need          need          need          need          budget      budget
==============  ======  ============  ============  ============  ============  ==========  ==========
samples         slow           2.640         2.640         2.182         2.214       3.540       3.540
soft bits       slow           2.129         2.129         1.353         1.385       2.440       2.440
configuration   slow           2.544         2.560         1.048         1.060       5.290       5.290
samples         fast           0.983         0.983         0.811         0.824       3.540       3.540
soft bits       fast           0.872         0.872         0.513         0.526       2.440       2.440
configuration   fast           1.041         1.045         0.408         0.418       5.290       5.290
==============  ======  ============  ============  ============  ============  ==========  ==========

Hold need is -0.236 ns or less at every corner in 1.5.1 and -0.240 ns or
less in 1.4.1 (budget -0.05 ns). The Liberty's clock insertion of 1.5.1 is
1.619 and 0.668 ns (slow and fast) for ``core_clk`` and 1.536 and 0.656 ns
for ``fabric_clk``, within 0.002 ns of 1.5's, and that of 1.4.1 is 1.682 and
0.707 ns, and 1.495 and 0.598 ns, within 0.001 ns of 1.4's.

Power on the workload is 42.33 mW for 1.5.1 (1.5 in the same build: 42.33
mW) and 53.35 mW for 1.4.1 (1.4: 53.35 mW), and the static drop stays below
0.1% on both rails. The spares of 1.5 and 1.4 are untouched: none is in
use, and the spare reach by function is the release's.

1.5.1 starts from the final database of the 1.5 release, which the flow
rebuilds with the same final DEF (``make check-release-defs``). Take the
1.5.1 views, not 1.5's, into the chip.

Known weaknesses
----------------

=============================================  =============================================
Weakness                                       Effect at the ports
=============================================  =============================================
In releases 1.0 and 1.1 a status clear         A sticky bit set by an event in the first of
pulse acts in two core cycles                  them is cleared in the second, so a clear
                                               written as an event occurs may lose it;
                                               fixed in 1.2
CAPABILITY reads the same in releases 1.0      Software tells 1.2 from 1.1 only by its
to 1.2                                         release notes; from 1.3 on, REVISION
                                               (bits 7:4) tells the releases apart
1.2's spare plan leaves the flip-flop,         A metal-only fix far from a cluster may
multiplexer and inverter more than 150 um      need one of these from a second cluster,
from some cells (184, 161 and 159 um)          with a longer route and more delay
No spare flip-flop has been used in a fix      The steps for one (clock leaf, reset,
                                               scan stitching) are untried
Valid outputs stay high for the two            A neighbour that leaves reset earlier can
synchronizer cycles after a reset pin falls    take one more word or request
A fabric reset alone before any core reset     STATUS and commit responses are unknown until
leaves the commit state unknown                the core has been reset once
In releases 1.0 to 1.5 two reset orders leave  After a fabric reset that takes effect one
the last loaded set in force after both        ``core_clk`` edge before the core reset ends,
resets                                         or one that follows a core reset at
                                               power-up, STATUS reads 0x0000_0001 and the
                                               core runs with the last loaded set (at
                                               power-up, unknown) until the next frame
                                               start; fixed in 1.4.1 and 1.5.1
Three control mutants survive the testbench    None: each changes internal state that no
(runs record of the verification)              port sequence reaches
About 34 nets route round the east ends of     None in this layout (routed clean); a larger
list-store memories L1 and L2 through the      netlist would meet congestion there first
10 um die margin
=============================================  =============================================
