First placement and the pre-stage timing
========================================

The first full placement (RTL 5798e74, flow 1f1569b) used the outline that
56% utilization gives for the measured area, 2,072 x 1,383 um, with the six
memories at the plan's edges and orientations. All 1,263 registers of the
lanes, the list insertion and the derotator were placed in their slices, with
none outside, and the 6,239 scan flops were stitched into eight chains of 779
or 780 with four lockup latches.

Placed timing at the slow corner (ideal clocks, 210 ps setup uncertainty, 5%
derates) missed by 0.76 ns::

  Startpoint: u_search.u_prestage.node_distance[2]$_DFF_P_
  Endpoint: u_search.u_prestage.sort_rank[7]$_DFF_P_
                                      -0.764   slack (VIOLATED)

Every one of the worst endpoints was a rank bit of the pre-stage. The
ranking compared each new group of four distances with the twelve kept ones
and among itself, counted the results and updated the ranks in one cycle.
The fix split it into a compare cycle and a count cycle, and then worked down
the next paths: the lane's saturation select (-0.78 ns once the ranking was
fixed, 1.4 ns of wire across the bit bands), the CORDIC stages of the phase
detector (four chained 20-bit additions, -0.23 ns), the pre-stage minimum
tree and the lane's own-point read. Each fix kept the results bit-exact, and
all bench runs passed after each.

==========================  ==============  ==============
Placed, slow corner         5798e74         87e3cd5
==========================  ==============  ==============
Setup WNS                   -0.764 ns       +0.085 ns
Setup TNS                   -29.19 ns       0
Hold WNS (before the tree)  -0.233 ns       -0.179 ns
Cells                       71,435          70,422
Registers                   6,245           6,880
==========================  ==============  ==============

The phase detector now takes four stages, so the path from the last pilot
to the new phase at the derotator uses all 11 cycles of its budget; the front
end's unit bench measures 11 on every block.

The remaining near-critical paths are the pre-stage distance stage
(+0.085 ns, limited by how far the table outputs spread over the 64
distance units), the lane sums (+0.15 ns) and the list-store capture
registers (+0.19 ns, the memories' 5.5 ns clock-to-output plus wire).

Global route of the first placement overflowed by 3,743 units, with the
tightest tiles at the mouth of list-store channel A and at the east core edge
beside memory L2, the case that review finding R8 predicted. The back end's
record continues from here.
