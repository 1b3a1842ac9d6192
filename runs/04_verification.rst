Coverage and mutants
====================

The first sign-off run of the testbench's function checks (commit 0ff7c06)
passed the bench and the mutant bars but missed coverage:

================  ==============  ==============  ==============
Figure            0ff7c06         d7b3411         8e8d5b3
================  ==============  ==============  ==============
Lines             79.2%           100%            100%
Branches          60.8%           99.9%           99.9%
Mutants, all      26 of 30        30 of 30        29 of 30
Mutants, control  16 of 20        17 of 20        17 of 20
================  ==============  ==============  ==============

319 of the 323 lines not reached were case items of the 512-entry phasor
table, because the NCO's phase never swept in the cases. The case generator
now adds, to the ``random2`` case, a frequency offset of 1/1000 turn a sample
that sweeps all 512 indices, loop gains that drive the frequency into
saturation, LLR scales of 64, 1 and 0 on faint and weak streams, and crafted
pilot blocks with edge-of-range data that overflow every lane in I and in Q.
``pilot_faults`` gained gaps of one to 127 data samples between blocks. The
generator asserts each of these properties, so a later change to the model
cannot silently drop them.

The only branch not reached is the ``test_mode`` arm of the reset
synchronizer, which no functional run drives. The scan shift simulation
drives it on the final netlist.

Three mutants of the control draw survive at 8e8d5b3. They were traced by
hand against the model:

- ``tbl_write`` stuck at 1 for one co-beam table entry's clock gate rewrites
  that entry with stale data only during a build abandoned by a core reset;
  the next build of the set rewrites it before the search reads the set.
  No test was found that can show it.
- ``~busy`` stuck at 1 in the start condition of the table builder needs a
  block to end less than 40 cycles after the previous build started, which
  the input stage's hold after each block prevents even at one data sample
  between blocks.
- ``block_start`` stuck at 1 in the input stage feeds extra samples to the
  correlators outside a block, which the next block's first pilot clears.

These are listed here as weaknesses of the test set rather than answered by
changing the design or the draw.

Closure
-------

The closure RTL (four lanes, pre-stage period 8, reads first) changes the
mutant draw. The function checks were run with ``signoff run --only
design,bench,coverage,mutants`` after each test change:

==========================  ==============  ==============  ==============
Figure                      3afc9bc         919dacf         156ce4c
==========================  ==============  ==============  ==============
Lines                       100%            100%            100%
Branches                    99.88%          99.88%          99.88%
Mutants, all                30 of 30        29 of 30        30 of 30
Mutants, control            17 of 20        17 of 20        17 of 20
==========================  ==============  ==============  ==============

At 919dacf a pre-stage mutant survived: bit 0 of the co-beam entry's I
component stuck at 0 in the pre-stage's residual (``msd_prestage.sv``, line
180), which moves the pre-stage's L1 distances by one unit for odd entries
while the lanes still use the true tables. The cases of 3afc9bc caught it,
through ``core_reset`` or ``backpressure``, which were both generated again
at 919dacf; which symbol had caught it was not traced.
``random2`` now ends with 138 symbols chosen on the edges of the
pre-stage's rules (a node issued one unit inside the bound test, the node
that stops the search, own points tied or one apart for the slice, nodes
tied or one apart at ranks 11 and 12), and the generator asserts each
property. With the bit dropped in a scratch copy of the model, 24 soft-bit
words of ``random2`` differ, and the mutant is caught.

The same three control mutants as before survive. No port sequence reaches
any of them, so each stays listed as a weakness:

- 92, ``tbl_write`` stuck at 1 in the clock gate of set 0's co-beam entry 7.
  The entry register would load the table builder's entry bus in every
  cycle in which that bus rests on set 0, co-beam entry 7. The builder's
  entry registers hold an entry for exactly one cycle, with the write high,
  unless a core reset abandons a build just after entry 7. That reset
  clears both sets' valid flags, and the next build of set 0 writes its own
  entries first and then co-beam entry 7 again, before set 0 is read. A
  probe found no cycle in any run in which the stuck gate stored a
  different value.
- 99, ``~busy`` stuck at 1 in the table builder's start. It needs a block's
  loop result while a build is busy (39 cycles). The input stage holds
  ``s_axis_tready`` low from a block's last pilot until the build starts,
  and the next block then needs one data sample, 32 pilots and 9 cycles of
  latency, so the next result comes at least 42 cycles after a start (the
  shortest measured, in ``pilot_faults``).
- 101, ``block_start`` stuck at 1 in the derotator's pilot select. The
  correlators then take data samples and extra pilots outside a block. They
  are read only at a block's last pilot and when the build starts, no
  sample is accepted between those two points, and the first pilot of
  every block reloads them.

The test changes of the closure: ``backpressure`` fills the list store,
drains it at 8-cycle symbols and then applies 192 output stalls of 1 to 16
cycles at offsets 0 to 11; ``short_symbols`` measures 8-cycle symbols back
to back; ``core_reset`` applies 16 minimum-length core resets at offsets 0
to 15 after an accepted sample. Each was seen to fail on a bad copy of the
RTL (write-first store, a period of 9, a pre-stage result flag without its
reset). A pre-stage valid flag (``rank_valid``) without its reset is not
visible at the ports with any reset of legal length, because the stage
behind it is already clear in the second reset cycle; the search unit bench
applies one-cycle resets and catches it.
