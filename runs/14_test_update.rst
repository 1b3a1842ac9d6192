Test update after release 1.4
=============================

Release 1.4 left the test weaknesses of release 1.3 as they were, because the
bench was held fixed for the speed grade. This record covers their closure:
three bench sequences, unit proofs for the mutant survivors that rested on
reading, the mutant draws before and after (with a fourth sequence and a
proof for survivors of a new draw), the review of the bench changes, and
the sign-off of all five configurations with the new bench. No RTL,
RTL patch, constraint, flow script, sign-off configuration or layout
changed, and the five final DEFs are those of release 1.4.

Commit at the end of a core reset
---------------------------------

The 1.3 bench placed every commit around a core reset on or before the
edge R on which the reset ends, so a core that also loaded the committed
set in the second cycle after the reset passed it. The ``core_reset`` run
of 1.3 now ends with five minimum core resets, each with a commit taken on
one of the core edges R-1, R, R+1, R+2 and R+3. The bench times the reset
pin from the write's handshake and fails if the commit lands on another
edge. COMMIT_PENDING is read one fabric cycle after each commit and must
read 0 up to R and 1 after it, and the block after the reset and the frame
after that show in their soft-bit words which set each one used.
Every commit around a core reset in that run also changes the ring ratio
(1300 and 1594, against the default 1437) and the initial radius R0 (60 and
262143) with the scale, and those on edges R-1 to R+3 change the pilot
spacing (9 and 8), which SPACING_MISMATCH after the frame shows. The model
gave different words for each field's two values in the first block after
every one of the 15 resets. The loop gains kp and ki are left as they
were: the first block after a core reset does not use them and the next
frame start reloads them, so no word shows them.

On a copy of the 1.3 RTL that loads in both cycles, the run fails::

  commit on core edge R+1 of a core reset: COMMIT_PENDING reads 0 a fabric
  cycle after the commit, expected 1
  soft-bit word does not match: word 602 ... expected 007df7e1

The check is in the bench of 1.3 and 1.4 only. The load and commit logic is the same
in 1.0 to 1.2, whose benches have no timed commit around a core reset.

Status clear counted in edges
-----------------------------

The status-clear part of ``pilot_faults`` (1.2 on) placed its events from
each bit's calibration. It gains six clears per sticky bit, with the
event's sample taken on a fixed edge from E-2 to E+3 of the write's edge E.
One read sees the state just after E+1 and a second comes 40 cycles later.
A copy whose clear reaches the core one fabric cycle late fails both
reads::

  FLAG_MISPLACED, event's sample taken on edge E-1, E the write's: the read
  that first sees the state after E + 1 finds STATUS 00000100, expected 00000000

The weakness was narrower than the 1.2 record said. The bench before this
change already failed that copy, through the calibration check (a sample
taken 2 cycles after the write sets the bit in the first core cycle of the
clear, not 0) and through the fabric-reset clears at -3 and -2. The new
checks test the interface's rule counted in edges directly, without the
calibration. The part now makes 248 clear checks and 24 edge checks, where
the 1.2 record gives 224.

The list store's write phase
----------------------------

Mutant 7 of the third draw releases the list snapshot in the third write
phase instead of the fourth. From the second list after a core reset on,
each list's fourth word is written first, when its snapshot arrives, so
those lists are complete. The first list after every core reset never gets
its fourth word (entries 12 to 15, pair A address 3) and is read with
whatever list 128 of the segment before the reset left there. The plan's
reading (review row M5) was that it moves only free timing. Run with the
mutant on, it moved the first word after each reset one cycle earlier in
the twelve runs, but no word value, because every first list after a reset
held both values of each label bit among its first 12 entries.

The 1.3 ``core_reset`` run now ends with a segment of 152 lists, a commit
of INIT_RADIUS 0 that the core loads as the next core reset ends, and 16
data samples after a frame-start pilot block. Every list after that reset
is empty, so the first word must be 0x0300_0000. The generator fails if the
segment has 128 lists or fewer, or if those words are not empty. The run
grows by about 4,300 core cycles over its two passes. The third draw
catches the mutant there::

  soft-bit word does not match: word 785 at cycle 19214: expected 03000000, got 0155f555

The bench's memories start at zero in the sign-off's bench check, and
there the broken copy already fails at the first word of four runs. ``make
bench-broken`` therefore repeats its ``core_reset`` run from memories of
all ones, as the mutant runs start, and requires the empty-list word after
the long segment; the true 1.3 RTL passes that run.

Proofs of the survivors
-----------------------

The survivors that rested on reading are now properties of the unchanged
1.3 RTL (the patched copy of ``make revision-src``), proved by k-induction
with SymbiYosys. ``make formal`` runs every task and fails on any that is
not proved; ``make formal-broken`` runs each broken copy, which must fail.
The clock gates are read through a model for the proofs (a latch open
while the clock is low, ANDed with the clock) with multiclock on, and
``make formal-clock-gate`` matches it with the kit's cell over 20,000 random
cycles (94,957 compares, 39,768 input changes within 40 ps of an edge). It
fails with the latch open while the clock is high.

================  =============================  ===============================
Survivor          Claim                          Proof
================  =============================  ===============================
seed 2's 11,      Pair bits 3:0 (the co-beam     ``list_store_index`` (two
seed 3's 19       index) reach nothing at the    copies of the store and of the
                  list store's outputs, and the  insertion), ``search_index``
                  best pair's index bits reach   (two copies of the search
                  only the first candidate's     unit on one shared state)
                  index bits
seed 2's 25, 90,  After a reset edge the         ``derotator_reset``,
104               derotator's unreset terms      ``core_reset``
                  reach only registers being
                  reset, and a reset lasts at
                  least two cycles at the unit
seed 2's 29       The buffer never reaches the   ``pad_flag`` (buffer, and
                  state in which the pad flag's  input to buffer for the free
                  clear reads ``head_half``      count)
seed 3's 32       Bit 18 of x after CORDIC step  ``tracker_angle``
                  8 is 0 whenever the phase
                  error loads
sign-off draw's   Set 0's co-beam entry 7 rests  ``table_write``
92                on the table bus with the
                  write low only before its
                  first write after a reset,
                  and set 0 is not read then
sign-off draw's   No loop result reaches the     ``build_start``
99                table builder while a build
                  is busy
sign-off draw's   The correlators are read only  ``pilot_select``
101               where no non-pilot sample has
                  reached them since the
                  block's first pilot
================  =============================  ===============================

=================  ==============  ==================================  =====  ======
Proof              Task            Unit                                Depth  Time
=================  ==============  ==================================  =====  ======
core_reset         synchronizer    core reset synchronizer             20     1 s
derotator_reset    block_end       derotator                           20     1 s
derotator_reset    chip            derotator                           20     1 s
derotator_reset    symbol          derotator                           20     1 s
derotator_reset    input_stage     input stage                         20     1 s
derotator_reset    elastic_buffer  elastic buffer                      20     1 s
build_start        table_builder   table builder                       100    3 s
build_start        loop_result     input stage, derotator, tracker     200    18 s
build_start        release         table builder                       20     1 s
build_start        reach (cover)   all four                            180    22 s
pilot_select       window          input stage, derotator, tracker     200    8 s
pilot_select       block           input stage, derotator, tracker     200    9 s
pilot_select       reach (cover)   input stage, derotator, tracker     100    4 s
tracker_angle      angle           tracker                             8      1 s
tracker_angle      correlation     gain estimator                      8      1 s
tracker_angle      chips           input stage, derotator              16     1 s
list_store_index   store           list store, two copies              2      1 s
list_store_index   insert          list insertion, two copies          2      139 s
search_index       search          search unit, two copies             3      5 s
table_write        builder         table builder                       80     2 s
table_write        search          search unit                         12     2 s
pad_flag           buffer          elastic buffer                      24     33 s
pad_flag           front           input stage, derotator, buffer      24     2 s
=================  ==============  ==================================  =====  ======

Every task runs on smtbmc with Yices; none covers a 64-bit sum. Depths are
prover steps, two to a core cycle where multiclock is on, and are set so
that each broken copy fails in the base case; every induction closes within
10 steps. The two cover tasks show that the bounds the proofs rely on
are reached exactly (a loop result 42 cycles after a start, and a release,
a last pilot and a non-pilot sample at the correlators). ``make formal``
took 2 minutes with four jobs, and ``make formal-broken`` ran the 34 broken
copies in 30 s, every one failing on the assertion it breaks. The proof
``lane_rounding`` of the seed-4 draw's 22 (below) adds one task on
smtbmc with z3 and two broken copies. An excerpt of ``make formal`` at
commit e65a0e5::

  clock_gate_match: PASS, 94957 checks, 14987 gated clock edges in 20000 cycles
  formal: build_start loop_result: PASS (engine_0 (smtbmc yices) returned pass
    for basecase; engine_0 (smtbmc yices) returned pass for induction)
  formal: build_start reach: PASS (engine_0 (smtbmc yices) returned pass)
    Reached cover statement in step 169
  formal: lane_rounding lane: PASS (engine_0 (smtbmc z3) returned pass for
    basecase; engine_0 (smtbmc z3) returned pass for induction)
  formal: list_store_index insert: PASS (engine_0 (smtbmc yices) returned pass
    for basecase; engine_0 (smtbmc yices) returned pass for induction)
  formal: PASS, 24 properties proved

and of ``make formal-broken``::

  formal: PASS, 36 broken copies failed as they must

Every assumption on a unit's input is proved as an assertion on the units
that drive it (review row M1). At the pins, the proofs assume the
interface's port and reset rules and nothing else: the core reset low for
at least seven sampled core cycles (four fabric cycles, less one edge that
may be sampled either way), ``test_mode`` static and ``scan_en`` held at 0.
``tb/spume_msd_port_rules.sv`` checks only the outputs, so these rules are
taken from the interface's port table.

==============================================  ==============================
Assumption on a unit's input                    Proved by
==============================================  ==============================
core reset in the first two cycles, and every   ``core_reset/synchronizer``
reset at least two cycles long at a unit
``sample_valid`` low after a reset edge         ``derotator_reset/input_stage``
``end_flush`` low after a reset edge            ``derotator_reset/elastic_buffer``
no loop result within 41 cycles of a start      ``build_start/loop_result``
``corr_valid`` one cycle after the last chip,   ``build_start/release``
and a release only with a loop result or a
held one
correlations within 2^16                        ``tracker_angle/correlation``
each chip index 0 or the last one plus one      ``tracker_angle/chips``
a set done only after its co-beam entry 7 was   ``table_write/builder``
written
samples taken only while the buffer has room    ``pad_flag/front``
the insertion's snapshot equal but for the      ``list_store_index/insert``
index bits
the store's ``snap_ready`` equal in both        ``list_store_index/store``
copies
the first candidate's pair equal but for the    ``search_index/search``
index bits
==============================================  ==============================

Each discharging task fails on a broken copy of the unit it proves (for
example an input stage that does not hold ``s_axis_tready``, a tracker that
gives its result a stage early, or an input stage that ignores the free
count).

The memories are cut out: the list store's eight macros and the elastic
buffer's two give free read data in every cycle. The list store's proof
assumes that the read bits it captures are equal in its two copies, and
proves that both copies drive every macro alike in those columns. That a
macro keeps each bit column apart (the kit's model, with the bit mask tied
high) rests on reading the kit's model, not on a proof.

The first proofs of the derotator, the table builder's start and the pilot
select declared their free inputs with an ``anyseq`` attribute in files
read by the SystemVerilog front end, which drove them with constant x.
The optimizer then folded them, and in one task it removed the input stage
altogether, so those tasks proved nothing. The proof driver now fails any
task whose model drives such a wire with x, and the proofs take their free
inputs as ports of the proof's top. The input stage task's vector was also two bits narrower than the
fields taken from it, so its reset was held on; it now has all 114 bits,
and a cover run reaches a sample with the reset released. The claims,
invariants, depths and broken copies did not change, and all of them hold.

Mutant draws
------------

The sign-off's own draw and the draws with seeds 2 and 3 were run on the
1.3 bench before the change (commit 5e2bb8c), and again on the new bench
of 594e21c and on the final bench of e65a0e5, which gave the same
figures.
The draw with seed 4 was run once, at commit 929f78d, after the sequences
of the first three sections were written and before the review's fixes;
none of its survivors was used to write a test.

================  ================  ===============  =====================================
Draw              Before (5e2bb8c)  After (e65a0e5)  Survivors after, and what answers each
================  ================  ===============  =====================================
sign-off (own)    30 of 30,         30 of 30,        92 ``table_write``, 99
                  17 of 20          17 of 20         ``build_start``, 101 ``pilot_select``
seed 2            27 of 30,         27 of 30,        11 ``list_store_index``, 25, 90, 104
                  18 of 20          18 of 20         ``derotator_reset``, 29 ``pad_flag``
seed 3            27 of 30,         28 of 30,        19 ``list_store_index`` and
                  20 of 20          20 of 20         ``search_index``, 32
                                                     ``tracker_angle``; 7 is caught by
                                                     ``core_reset``
seed 4            -                 27 of 30,        see below
                                    19 of 20
                                    (929f78d, run
                                    once)
================  ================  ===============  =====================================

The sign-off's draw counts a survivor that a project proof answers as a
survivor, so these figures are as the draws measured them. Seed 4 left
four survivors, listed by kind:

- Co-beam index bits: 6 (bit 1 of an entry's kept pair in the insertion)
  and 19 (bit 2 of the first candidate's pair). Both change only pair bits
  3:0, which the ``list_store_index`` tasks, written before this draw,
  leave free, so they change nothing at the ports. The figure stays 27 of
  30.
- Arithmetic: 22 (bit 0 of a lane's in-phase square inverted in the
  rounding sum). Answered afterwards by the proof ``lane_rounding``: a
  square is 0, 1 or 4 modulo 8, so a sum of two squares is never 7 modulo
  8, nor 0 when the in-phase square is odd, and the change of one never
  reaches bit 6 of the rounded sum.
- Control: 106 (``marker_count > 3'd1`` read as ``> 3'd0`` in the elastic
  buffer's second marker). Answered afterwards by a test. A core reset
  clears the marker queue's pointers but not its slots, so when the
  segment before a reset ends an epoch of one data symbol with a block,
  the second slot keeps a marker with a pad at word 1. With the mutant,
  the first word after the next reset is read against that marker, its
  upper half is skipped and one soft-bit word is never sent. The 1.3
  ``core_reset`` run now ends with that sequence (a core reset, a frame
  whose first epoch holds one data symbol, a core reset and a frame whose
  first word holds two), the generator asserts both conditions, and the
  draw repeated on the new bench catches 106 there (27 of 30, 20 of 20)::

    watchdog: no progress for 20000 cycles at event 7216 of 7217, 803 words received

The seed-4 figure stays that of its one run, 27 of 30 and 19 of 20.

Review
------

One reviewer, given the requirements, the specification, the interface and
the bench changes, ran broken copies of the RTL against the new bench
(review rows N1 to N4). Two copies that load the ring ratio, loop gains and
initial radius at the wrong cycle after a core reset passed it, because the
commits around the resets changed only the LLR scale; the list store's
broken copy failed for a reason other than the new check; the late status
clear was already caught; and the older records still listed the three
weaknesses as open. Each copy of the first kind now fails ``core_reset``; the list store's copy
is run again from all-ones memories; the record above says what was open
before for the status clear; and this record supersedes the weakness
entries of the 1.2 and 1.3 records.

Broken copies
-------------

``make bench-broken`` applies each copy in ``tests/broken/`` to a fresh
patched copy of its configuration's sources, runs the bench with the
sign-off's design and bench checks, and fails unless the bench fails with
the listed messages.

==============================  =============  ===============================================
Copy                            Sources        Bench message
==============================  =============  ===============================================
``status_clear_late``           1.2 and 1.3    the read that first sees the state after E + 1
                                               finds STATUS 00000100, expected 00000000
``commit_second_cycle``         1.3            COMMIT_PENDING reads 0 a fabric cycle after the
                                               commit, expected 1
``radius_second_cycle``         1.3            word 603: expected 0085f85f, got 02000000
``set_but_scale_second_cycle``  1.3            word 602: expected 007df7e1, got 02000000
``set_but_scale_late_copy``     1.3            word 410: expected 02000000, got 00ccdcdf
``list_write_phase``            1.3            word 785: expected 03000000 (from all-ones
                                               memories)
``marker_second_any``           1.3            watchdog: no progress for 20000 cycles at
                                               event 7216 of 7217
==============================  =============  ===============================================

``commit_second_cycle`` passes the bench of 5e2bb8c, and the three copies
that load fields of the set on the wrong cycle pass that of 929f78d.
``list_write_phase`` fails the older benches at the first word of four
runs, from memories at zero, and not at the long segment.

Sign-off
--------

No bench figure moved on any configuration: the workload, short-symbol
and stream-end runs and the common start-up are unchanged, and the new
sequences print no figure. Each working run of the bench checked all
figures against ``runs/signoff.csv``, so no ``--record`` run was needed.

A fresh clone of e65a0e5 ran ``make -j3 signoff`` (run 39, 75 minutes).
It rebuilt all five configurations, ran the project's own checks on each
layout, and ended::

  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_spares: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_revision: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults
  check-release-defs: PASS, the final DEFs match runs/release_1.3_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.4_defs.sha256

Every record check passed (19 items for 1.0, 22 for the others), with
bench 16 of 16, mutants 30 of 30 and 17 of 20, and coverage 100% and 99.9%
on each configuration. The layouts' figures are those of their releases:
setup +0.450, +0.448, +0.447, +0.447 and +0.114 ns, hold at the fast
corner +0.061, +0.061, +0.062, +0.062 and +0.075 ns, and power 45.8, 46.0,
46.0, 45.7 and 53.3 mW for 1.0 to 1.4. The five final DEFs are
bit-identical with those of the build of 74052fc, whose sha256 values
``runs/release_1.4_defs.sha256`` holds.

What stays open
---------------

- The loop gains kp and ki are not changed by the commits around a core
  reset, because the first block after a reset does not use them and the
  next frame start reloads them, so a core that loads only those two on
  the wrong cycle passes.
- The list store's proof rests on each memory macro keeping its bit
  columns apart (the kit's model with the bit mask tied high), read and
  not proved.
- The proofs take the pins' reset length, a static ``test_mode`` and
  ``scan_en`` at 0 from the interface's port table, since the port rules
  file checks only outputs.
- The sign-off's draw still counts 92, 99 and 101 as survivors; the
  proofs answer them outside it.
- The front-end proofs unpack their free inputs from one vector by
  position, and the SystemVerilog front end accepted a vector two bits too
  narrow without a warning; the input stage's cover run shows the reset
  released, but no check guards the widths.
- The write-phase copy's line in ``make bench-broken`` names word 785; a
  change to the ``core_reset`` case must update it, or the line fails.
- ``make bench-broken`` runs the 1.2 and 1.3 sources; 1.4 has the 1.3
  bench and RTL at another clock and is not run separately.
- The 1.0 to 1.2 benches have no timed commit around a core reset; the
  load logic is the same in 1.3, whose bench has one.
- Every proof but ``lane_rounding`` runs on Yices; none covers a 64-bit
  sum.
