Trial synthesis and the lane count
==================================

The first synthesis of the full RTL (commit 5798e74, flow at 1f1569b) was
run at six and at four lanes, flat for the netlist and with the units kept
apart for the counts. Both use the slow corner library, the technology LEF
for wire estimates and the functional constraints.

======  =======  ===================  =========  =================  ==========
LANES   Cells    Buffers, inverters,  Registers  Standard cells     Memories
                 ties                            (um^2)             (um^2)
======  =======  ===================  =========  =================  ==========
6       71,435   10,071               6,245      939,041            514,422
4       68,222   9,940                6,151      906,239            514,422
======  =======  ===================  =========  =================  ==========

By unit at six lanes (units kept apart)::

  u_search   38,837 cells  505,363 um2  (without the lanes)
  lane       about 925 cells and 10,750 um2 each, six of them
  u_track     9,468 cells  104,290 um2
  u_gain      4,667 cells   61,104 um2
  u_insert    4,465 cells   75,148 um2
  u_llr       3,333 cells   47,456 um2
  u_derot     2,779 cells   33,288 um2
  others      3,281 cells

The plan estimated 31,000 cells. The design is 2.3 times that, and the lane
count hardly moves it: a lane is about 925 cells, so four lanes save 3,213
cells (4.5%). Most of the search is its pre-stage, which computes 64 L1
distances a cycle, four 16-way minimum searches and a ranking of the 16
first-level nodes, so that it keeps up with four-cycle symbols. The phase
tracker's CORDIC and its two phasor tables come next.

LANES is set to 6. Four lanes would come nearer the estimate, but only by
5%, and would give 12 cycles a symbol against the throughput goal of 8.
Seven and eight lanes are excluded because a list can then never fill. The
planned size is corrected to the measured one: 61,364 logic cells without
buffers and ties, against the specification's ceiling of 62,000 cells, and
the outline follows from the measured area (see the floorplan record).
