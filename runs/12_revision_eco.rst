Revision field of release 1.3, a metal-only fix
===============================================

This record covers release 1.3 from its plan to a signed-off layout on the
final database of release 1.2: the choice of spares, the working builds
and their first sign-off, which failed the fanout limit (run 22), the
change's review, the recorded sign-offs of the working build (runs 23
and 24), and the sign-off of all four configurations from a fresh clone
with the release run of 1.3 (runs 25 and 26).

Plan
----

The 1.2 netlist already decodes address 0 of the register file. Tracing
the cones of ``read_value[2]`` and ``read_value[8]``, the two bits that
CAPABILITY reads as 1, gave ``_009281_ = nand2b(A_N = _009267_, B = _009262_)``,
low exactly when ``s_axil_araddr[7:2]`` is 0, and the read handshake
``_015512_ = nand2(arvalid, arready)``. So the fix needs no address gates:
one NOR gate makes ``take & cap``, and for each of bits 4 and 5 a NOR gate
and an inverter OR it into the register's data input.

Three choices of spares were compared with ``make revision-report`` before
any was routed:

==========================================  ===================  ==============
Gates, all of cluster c084                  Spares used          Report
==========================================  ===================  ==============
NOR for the decode, a multiplexer per bit   nor2, 2 mux2         FAIL, mux2 reach
                                                                 192.4 um (1.2:
                                                                 161.2)
NOR for the decode, NOR and inverter a bit  3 nor2, 2 inv        PASS
AND into the read multiplexer (NAND and     2 nand2, 2 inv       PASS
inverter a bit)
==========================================  ===================  ==============

The second keeps the read-data register's 1.2 cones and changes only its
data inputs, and was taken.
c084 keeps ``spare_c084_inv_2`` and ``spare_c084_inv_3`` free. The goals
were set from the plan before the stage first routed: no cell added,
removed, moved or resized, and 11 nets rerouted (the two tapped nets, the
two data inputs, five new nets, two tie nets).

Stages
------

``flow/revision_connect.tcl`` reads 1.2's final database, checks that each
spare of the plan is unused (inputs on a tie net, output open) and that
each register input is on the net the plan names, moves the pins, and
sorts the changed nets. A net that only gains pins is a branch net: it
keeps its 1.2 wiring and gains a branch from its driver's pin. A net that
loses a pin is routed again whole, and the stage stops if it has anything
on Metal5 or above. The connect report (``build/spume_msd_revision/connect/reports/connect.rpt``)::

  plan: 15 pins
  branch: _009281_ from _055279_/Y, 7.4 um from its farthest new pin
  net: _009281_ branch, wires on Metal1, Metal2
  branch: net14044 from rebuffer14044/Y, 21.7 um from its farthest new pin
  net: net14044 branch, wires on Metal1, Metal2, Metal3, Metal4
  net: _015523_ reroute, wires on Metal1, Metal2
  net: _015526_ reroute, wires on Metal1, Metal2, Metal3
  net: spare_c084_tie_4_net reroute, wires on Metal1, Metal2, Metal3
  net: spare_c084_tie_5_net reroute, wires on Metal1, Metal2, Metal3, Metal4
  spares: 5 used of 1391
  cells: none added, moved or resized

``flow/revision_time.tcl`` then times the connected layout on 1.2's
extracted parasitics, a corner and a mode a session, with the changed nets
unwired, and fails on a negative slack through a used spare or on a
fanout, slew or capacitance violation. Paths through the spares before
routing:

======  =====  ================  ===============
Corner  Mode   Worst setup (ns)  Worst hold (ns)
======  =====  ================  ===============
slow    func   4.633             0.494
slow    shift  25.591            0.494
fast    func   6.093             0.167
fast    shift  28.129            0.167
======  =====  ================  ===============

``flow/revision_route.tcl`` routes the 11 nets in a scratch copy read from
the DEF: every other net that crosses a box 60 um round the changed pins
keeps its wires as special wiring, which the router leaves as it is, and
the rest lose theirs. A branch net keeps only its driver and its new pins, with
its 1.2 shapes on the driver's pin as its own and the rest held on a net of
their own. Global route on Metal1 to Metal4 ended with no overflow on any
layer, with a demand of 8, 29 and 12 tracks on Metal2, Metal3 and Metal4.

``scripts/splice_routes.py`` copies the new routes into the connected
DEF, appending a branch to its net's 1.2 wiring and replacing the wiring
of the rest, and fails on a route above Metal4, a missing one or a route
point outside the box (seen to fail with a smaller box).
``flow/revision_final.tcl`` reads the spliced DEF and checks rule
violations, antennas and opens of the whole layout; it found none of
each.

First sign-off of the working build
-----------------------------------

The first plan read the handshake from ``_015512_``, the NAND gate's own
net, whose fanout was 8, the kit's limit. Its branch made it 9, and the
first sign-off of the working build (run 22, commit 5ced328) failed
``electrical`` in every mode and corner::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst _061510_/Y 9 (at most 8)

The run was stopped there. The plan now reads ``net14044``, the same
handshake behind two inverters, with 4 pins, and the timing stage also
fails on a fanout, slew or capacitance violation before routing; it was
seen to fail on the first plan (``_061510_/Y`` 9 of 8). The extra inverters
add delay to the new path, which leaves more hold margin (0.167 against
0.161 ns before routing).

Before the stage branched from each tapped net's driver, it branched from
the net's pin nearest the new one. For ``_015512_`` that was an input of
``eco_g86``, where the router could not place its via clear of the 1.2
via on the same pin: the final stage failed with a cut short and a
spacing violation at that pin. The driver's pin has room, and a branch
from it reaches the driver on Metal1 whatever the rest of the net uses.

Review
------

One reviewer read the requirements, the specification, the interface and
the change (review rows J1 to J12). Two of the findings were tests that a
hand-made mutant passed, a field loaded without the read handshake and a
commit at the end of a core reset loaded one cycle late; the bench now
fails both. Others led to the check for opens in the final stage, the
splice's check that every route lies inside the region whose 1.2 wiring
the router saw, the plan's named start net of each register input, and
``layers`` covering TopVia2 and TopMetal2. The first recorded sign-off of
the working build (run 23, commit 82ec04a) passed with 31 checks; two
further bench checks, found with other draws of mutants, then changed
the bench's figures by up to 3.3%, so the working build was signed off
and recorded again (run 24).

Spares used and nets rerouted
-----------------------------

From the connect stage's lists (``spares_used.tsv``, ``changed_nets.tsv``):

=====================  ==============  ===================================================
Spare                  Cell            Pins
=====================  ==============  ===================================================
``spare_c084_nor2_2``  sg13g2_nor2_1   A ``net14044``, B ``_009281_``, Y
                                       ``revision_capability_read``
``spare_c084_nor2_1``  sg13g2_nor2_1   A ``_015523_``, B ``revision_capability_read``, Y
                                       ``revision_field_4_n``
``spare_c084_inv_1``   sg13g2_inv_1    A ``revision_field_4_n``, Y ``revision_read_value_4``
``spare_c084_nor2_0``  sg13g2_nor2_1   A ``_015526_``, B ``revision_capability_read``, Y
                                       ``revision_field_5_n``
``spare_c084_inv_0``   sg13g2_inv_1    A ``revision_field_5_n``, Y ``revision_read_value_5``
=====================  ==============  ===================================================

=============================  =======  ===================================================
Net                            Kind     Change
=============================  =======  ===================================================
``_009281_``                   branch   gains ``spare_c084_nor2_2/B``, from ``_055279_/Y``
``net14044``                   branch   gains ``spare_c084_nor2_2/A``, from ``rebuffer14044/Y``
``_015523_``                   routed   loses ``read_value[4]/D``, gains ``spare_c084_nor2_1/A``
``_015526_``                   routed   loses ``read_value[5]/D``, gains ``spare_c084_nor2_0/A``
``revision_capability_read``   new      the decode, to both bits' NOR gates
``revision_field_4_n``         new      bit 4's NOR gate to its inverter
``revision_field_5_n``         new      bit 5's NOR gate to its inverter
``revision_read_value_4``      new      inverter to ``read_value[4]/D``
``revision_read_value_5``      new      inverter to ``read_value[5]/D``
``spare_c084_tie_4_net``       routed   loses the six inputs of the three NOR gates
``spare_c084_tie_5_net``       routed   loses the inputs of the two inverters
=============================  =======  ===================================================

Layers changed
--------------

``make revision-layers`` compares the 1.2 and 1.3 GDS files layer by
layer (``scripts/gds_layers.py``, report in
``build/spume_msd_revision/checks/gds_layers.rpt``). The changed layers
are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, all drawing
layers; every other layer, pins and texts included, is unchanged, and no
cell's content differs. The added and removed instances are vias only
(Via1 18 added and 10 removed, Via2 22 and 18, Via3 25 and 2).

Sign-off
--------

Run 24 (working build of b0ac96a, ``make revision-signoff
SIGNOFF_FLAGS=--record``), excerpt of the sign-off report::

  PASS  frozen       13 of 13 items passed, 256 s
  PASS  electrical   19 of 19 items passed, 111 s
  PASS  slack        30 of 30 items passed, 113 s
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  lvs          11 of 11 items passed, 688 s
  PASS  drc          3 of 3 items passed, 1588 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 37 s
  SIGNOFF PASS spume_msd_revision: 31 passed; not applicable: rebuilt, levels, record

The figures: cells added, removed, moved and resized 0, nets rerouted 11;
setup +0.447 ns, hold +0.093 ns (func) and +0.062 ns (shift) at the fast
corner; power 45.7 mW on the 1.3 bench's workload (1.2: 46.0 mW on its
own); static drop 0.077% (VDD) and 0.074% (VSS); port skew 0.083 ns;
coverage 100% of lines and 99.9% of branches; mutants 30 of 30 and 17 of
20, the same three control survivors. The project's own checks on the 1.3
layout all passed: floorplan and scan targets (placed 60.1% without fill,
6,302 flops on 8 chains, no spare on one), scan shift on all chains, the
four-state reset check, 0 of 1,253 sliced registers outside their slice,
the unit benches, port timing of the 1.3 Liberty (every interface within
budget at both corners; the configuration interface's input setup is
1.255 ns at the slow corner against 1.256 in 1.2), pins by edge, and the
spare report against 1.2's reach (``check-revision-report`` showed it
failing with the NAND gates within 50 um of the register file marked as
used).

Worst slack before and after by mode and corner is in
``runs/12_revision_timing.rst`` (``make revision-timing``): setup equals
1.2's everywhere, and hold differs by at most 0.001 ns.

.. image:: spume_msd_revision_layout.png

The picture, drawn by ``make revision-picture`` from the working build's
database, marks the five spares in use. They lie at the top edge,
in cluster c084 beside the register file.

Release
-------

A fresh clone of a8dc477 ran ``make -j4 signoff`` (run 25, 40 minutes).
It rebuilt 1.0, 1.1, 1.2 and 1.3 and passed the project's own checks on
each layout. The sign-off ended::

  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_revision: 32 passed; not applicable: rebuilt, levels

The 1.2 run was ended by the kernel when the four sign-off runs at once
used up the machine's 47 GB; ``make spares-signoff`` in the same clone then
ended with ``SIGNOFF PASS spume_msd_spares: 32 passed``. The record checks
compared every run's figures with ``runs/signoff.csv`` and passed. In the
same clone, ``signoff run signoff/spume_msd_revision.toml --release`` ended
with ``SIGNOFF PASS spume_msd_revision: 32 passed`` and nothing open (run
26, 13 minutes); its DRC leaves out the kit's extra rules, which the
``make signoff`` run ran clean. The 1.2 and 1.3 final DEF files are
bit-identical with those of the working build.

Release 1.3 is commit 783854b, which adds the records of runs 25 and 26 to
the design of a8dc477. A fresh clone of it ran ``make -j3 signoff`` and
then the 1.3 release run (run 27): SIGNOFF PASS for all four
configurations (30, 32, 32 and 32 checks passed) and for the release run
(32 passed, nothing open), with the record checks passing and the 1.3
final DEF bit-identical with run 25's.

Weaknesses and what was not checked
-----------------------------------

- Reach. On 1.2 and 1.3 alike, the flip-flop (184.4 um, 408 cells farther
  than 150 um), the multiplexer (161.2 um, 14) and the inverter (158.5 um,
  11) are over 150 um from their nearest spare.
- Other draws of mutants. Seeds 2 and 3 left eleven survivors on the first
  1.3 bench. Bench checks now catch two (seed 2's 111, ``arready`` held
  high, and seed 3's 10, a core reset not noted when the resets end
  apart). Six are shown by reading the RTL to change nothing at the
  ports: 11 and 19 (co-beam index bits of a pair, which the list store's
  capture drops), 25, 90 and 104 (derotator registers whose reset term a
  reset of legal length cannot show) and 29 (the pad flag's clear, which
  needs a state that never occurs). These rest on reasoning, with no
  bounded proof. Seed 3's 7 (the list store's write phase) is reachable by
  a sequence that no test gives yet, and seed 3's 32 (a phase-tracker bit)
  was not analysed to the end.
- Commit at the end of a core reset. A core that loads in both the first
  and the second cycle after the reset passes, since no commit comes one
  cycle after the reset ends.
- Timing before routing sees the changed nets with no wire. It is
  pessimistic for hold and optimistic for setup, which has over 4 ns to
  spare on these paths.
- The scratch copy's route report holds false shorts where a tapped net's
  own shapes on its driver meet those held for the rest of it. The
  spliced layout is checked as a whole by the final stage and the
  sign-off.
- The synthesized 1.3 netlist, used only for the equivalence check, has
  52,195 cells against 52,715 for 1.2's; the difference was not traced.
- As in 1.2: no metal density check, the SRAMs are black boxes to DRC and
  LVS, and 272 derotator compare points rest on 20,000 random cycles.
