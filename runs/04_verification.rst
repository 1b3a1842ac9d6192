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
