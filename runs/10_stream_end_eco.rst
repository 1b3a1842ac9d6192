Stream-end ECO of release 1.1
=============================

This record covers the working builds that took the stream end from its RTL
patch to a 1.1 layout on the final database of release 1.0. None of them is
a clean rebuild, and the full sign-off of 1.1 was not run.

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

=====================  ============  ==============================
Figure                 Target        Working build of 1b2367a
=====================  ============  ==============================
cells added            at most 250   181
cells removed          at most 73    52
cells moved            0             0
cells resized          -             0
nets rerouted          at most 600   513
global route overflow  0             0
setup (flow, slow)     met           +0.167 ns (1.0: +0.167 ns)
hold (flow, fast)      met           +0.074 ns (1.0: +0.086 ns)
equivalence            proved        pass
frozen                 pass          pass
=====================  ============  ==============================

Not run: the full sign-off of ``signoff/spume_msd_flush.toml`` (timing,
electrical, power, IR, DRC, LVS, gate simulation, faults, record), its
``--release`` run, the scan shift simulation and four-state check on the
1.1 layout, and the layout picture with the added cells marked
(``make flush-picture``).
