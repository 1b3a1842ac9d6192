Closure back end: fixed outline and the channel mouths
======================================================

The outline was derived once from the frozen netlist (specification, Sizes
and margins) and typed into the settings as fixed numbers: die 1,932.96 x
1,288.98 um, core (10.08, 11.34) to (1,922.88, 1,277.64). The floorplan
reports a starting utilization of 56.08%. The feed points of the static
drop are written from the same numbers by ``scripts/feed_points.py``
(325 VDD and 312 VSS points).

Global route at the channel mouths
----------------------------------

The first pass ended global route a few tracks over its reserve at the west
mouths of the list-store channels, and detailed routing started with a
tolerance of 10 tracks. The route stage now starts detailed routing only at
zero overflow. The tries below were judged at global route on the four-lane
netlist, one change at a time. Wires were counted on a cut at x = 1,137.6 um
across each mouth, as used of usable tracks.

====  ========================  ==========  ===============================  ===============================  ==========  ===============  ======
Try   Change                    Overflow    Mouth A: nets (Metal1, Metal3,   Mouth B: nets (Metal1, Metal3,   Density in  Setup WNS / TNS  Placed
                                (total /    Metal5), tie cells               Metal5), tie cells               front, A /  at global route
                                mouths)                                                                       B
====  ========================  ==========  ===============================  ===============================  ==========  ===============  ======
0     new outline, first        2 / 2       278 (15/171, 123/216, 140/228),  315 (17, 138, 161), 64           85% / 74%   -0.733 / -1.238  58.2%
      pass's settings                       59
1     east keepout 250 to       1 / 1       270, 59                          299, 63                          88% / 72%   +0.401 / 0       58.2%
      190 um
2     mouth blockage 250 to     0 / 0       256 (12, 126, 134), 19           288 (17, 128, 143), 22           80% / 53%   +0.058 / 0       58.3%
      100 um
====  ========================  ==========  ===============================  ===============================  ==========  ===============  ======

In try 0 the two overflowing gcells were the ones that the memory corners
cut at each mouth, (1,130.4-1,137.6, 208.8-216.0) and (1,130.4-1,137.6,
1,072.8-1,080.0), each reported as ``capacity:24 usage:19 congestion:1`` on
Metal1. The setup miss of try 0 was the LLR unit's product adder
(``u_llr.product[3][19]``): the 250 um keepouts beside the strip ends left the
LLR unit only 124 um of band next to the east pins, and the placer put part
of the adder at the far end of channel A, 380 um away. A 190 um keepout
leaves about 246 um, about what the unit's 48,000 um^2 need at the placement
density of 0.62.

The cause at the mouths was the mouth blockage itself. The placer keeps a
partial blockage practically empty, so the capture registers, hold buffers
and tie cells of the bits under the first 250 um of each channel stood just
west of it, in front of the mouth, and their wires crossed the mouth on
Metal1 and Metal3 next to the memory corners. A 100 um blockage lets them
stand inside the channel beside their pins: the nets through the mouths
fell by 22 and 27, the tie cells in front of them from 59 and 64 to 19 and
22, and global route ended clean. The same placement still routes with zero
overflow at stricter reserves (0.35, 0.30, 0.10, 0.10 and 0.05 on Metal1 to
Metal5), and reaches 35 tracks at 0.4, 0.4, 0.2, 0.2 and 0.1.

Weaknesses found on the way and left as they are: about 34 nets, capture
register outputs to the LLR unit and write-data buffers of ``A_DIN``, route
round the east ends of L1 and L2 through the 10 um die margin, on 15 of
about 16 Metal2 tracks and 19 of about 20 Metal4 tracks there. At stricter
reserves the overflow appears there first. The partial blockages' density
settings have little effect, because the placer treats them as nearly full.
