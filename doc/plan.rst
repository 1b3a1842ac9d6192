Spume-MSD specification
=======================

Spume-MSD is the joint two-stream 16APSK detector of a multibeam terminal's
baseband chip. It takes matched-filtered samples from the front end, removes
the residual carrier phase, estimates the 2x1 channel from orthogonal pilot
blocks, runs a list sphere search over the 256 pairs of own and co-beam
symbols, and sends four max-log soft bits for each own symbol to the LDPC
decoder. It is hardened as one flat IHP SG13G2 macro, ``spume_msd``, clocked
at 140 MHz.

This document fixes every number and rule that the reference model, the RTL
and the testbench share. The ports and registers, with the outcome of every
collision between requests, are in *Spume-MSD interface*. The reference model
(``model/msd_model.py``) follows this document bit for bit, and where the two
disagree this document wins.

Notation
--------

All arithmetic is on integers. ``x >> n`` is an arithmetic shift (floor).

``rnd(x, n)``
   Division by 2\ :sup:`n`, rounded to nearest with ties away from zero:
   ``sign(x) * ((|x| + 2^(n-1)) >> n)`` for n >= 1, and x for n = 0.
   Every product in the design is rounded with it.

``sat(x, lo, hi)``
   x clamped to [lo, hi]. ``satN(x)`` clamps to the N-bit two's complement
   range [-2^(N-1), 2^(N-1)-1].

``MSAT``
   The saturated metric, 2^18 - 1 = 262143.

Data flow
---------

Every block runs on ``core_clk`` except the register file, which runs on
``fabric_clk``. A sample passes through these steps:

1. The input stage accepts it, splits the word and counts pilot blocks.
2. The derotator multiplies it by the numerically controlled oscillator's
   (NCO) phasor.
3. A pilot symbol goes to the correlators of the gain estimator. A data symbol
   goes to the elastic buffer.
4. At the end of a pilot block the phase tracker updates the NCO, and the
   table builder writes the scaled constellations of both beams into the
   table set that the search is not using. The data symbols that follow the
   block form a table epoch and are detected with that set.
5. The search reads one data symbol at a time from the buffer, evaluates up
   to 48 pairs and keeps the 16 best in a sorted list.
6. The list store keeps finished lists until the LLR unit reads them and
   sends the soft bits.

Waits in any step change only the timing. The soft bits depend only on the
accepted samples, the committed configuration and the resets.

Sample and soft-bit words
-------------------------

=========  ======  ==================================================
Word       Bits    Content
=========  ======  ==================================================
sample     11:0    I, two's complement
sample     23:12   Q, two's complement
sample     24      pilot flag (P)
sample     25      frame-start flag (F)
sample     31:26   reserved, not read
soft bits  5:0     LLR of label bit 0, two's complement, -31 to +31
soft bits  11:6    LLR of label bit 1
soft bits  17:12   LLR of label bit 2
soft bits  23:18   LLR of label bit 3
soft bits  24      frame start: first data symbol of a frame
soft bits  25      empty list: no candidate was found for the symbol
soft bits  31:26   zero
=========  ======  ==================================================

A positive LLR means that the bit is more likely 0.

Constellation
-------------

The constellation is 16APSK with four points on the inner ring and twelve on
the outer ring, with the bit labels of ETSI EN 302 307-1 (DVB-S2), clause
5.4.3. The label of a point is its index ``a`` (0 to 15), and label bit i is
bit i of ``a``. The unit points ``U[a]`` are scaled by 2048 and rounded:

=====  ==========  ==============  =====  ==========  ==============
a      angle       U[a]            a      angle       U[a]
=====  ==========  ==============  =====  ==========  ==============
0      45          (1448, 1448)    8      75          (530, 1978)
1      -45         (1448, -1448)   9      -75         (530, -1978)
2      135         (-1448, 1448)   10     105         (-530, 1978)
3      -135        (-1448,-1448)   11     -105        (-530,-1978)
4      15          (1978, 530)     12     45 inner    (1448, 1448)
5      -15         (1978, -530)    13     -45 inner   (1448, -1448)
6      165         (-1978, 530)    14     135 inner   (-1448, 1448)
7      -165        (-1978, -530)   15     -135 inner  (-1448,-1448)
=====  ==========  ==============  =====  ==========  ==============

Points 0 to 11 are on the outer ring and 12 to 15 on the inner ring. The
ring ratio register holds rho = R1/R2, the inner radius over the outer
radius, as an unsigned Q0.12 number (default 1437, rho = 0.3508, gamma =
2.85). The scaled point is ``S[a] = U[a]`` on the outer ring and
``S[a] = (rnd(rho * U[a].I, 12), rnd(rho * U[a].Q, 12))`` on the inner ring.

Input stage
-----------

A sample is accepted on a rising edge of ``core_clk`` where ``s_axis_tvalid``
and ``s_axis_tready`` are both high. Every accepted sample is derotated and
advances the NCO. The input stage then sorts it by these rules.

A pilot block is a run of exactly 32 accepted samples with P = 1. Its chip
index k counts 0 to 31. A block starts at a pilot that follows an accepted
data sample (P = 0), and it ends at its pilot with k = 31.

- A pilot that arrives after k = 31 and before the next data sample is an
  extra pilot. It is dropped and sets the sticky status bit ``EXTRA_PILOT``.
- A data sample that arrives before k = 31 abandons the block. The block's
  correlations are discarded, nothing is updated, and ``SHORT_BLOCK`` is set.
  The data sample is then handled like any other.
- F is read only on the pilot with k = 0. There it marks the start of a
  frame. On any other sample it is ignored and sets ``FLAG_MISPLACED``.
  Pilots dropped while the input stage waits for its first data sample
  after a core reset are not read, so F on them sets nothing.
- The number of data samples accepted between the end of one block and the
  start of the next is compared with the pilot spacing in force before the
  new block's first pilot, so that a frame start that loads a new spacing is
  judged by the old one. A difference sets ``SPACING_MISMATCH``. The
  comparison is skipped for the first block after a core reset. A frame
  whose last epoch is shorter than the spacing sets the bit too. The count
  runs from the end of the last complete block, so the data samples on both
  sides of an abandoned block add up, and the start of an abandoned block is
  compared too.

An event comes in the cycle after its sample is accepted, and its bit stays
set until a core reset or a write of 1 to the bit (STATUS bits 11:8) clears
it. The register file holds a write's clear for one ``fabric_clk`` cycle
from the edge on which the write's address and data are taken, so the core
sees it in two ``core_clk`` cycles. It acts in the first of them only. The
set wins over the clear, so a sample accepted on the edge that takes the
write, or on the next ``core_clk`` edge, leaves its bit set, while one
accepted on the ``core_clk`` edge before is cleared. The input stage keeps
the clear of the previous cycle in a 4-bit register (``status_clear_seen``)
to mask its second cycle. The slave takes two writes at least three
``fabric_clk`` cycles apart, so the clear is always low in the cycle before
it starts. In releases 1.0 and 1.1 the clear acts in both cycles and so
undoes an event of the first.

After a core reset the input stage accepts and drops samples until one
complete pilot block has been correlated. It first waits for an accepted
data sample, so that a block already in progress at the reset is never
taken for a whole one. The next pilot then starts the first block. Data
samples before that block ends are dropped. From the end of that block on,
every data sample goes to the elastic buffer.

The input stage also holds ``s_axis_tready`` low in three cases. These
change only the timing:

- after the last pilot of a block, until the new phase is in the derotator's
  coefficient register, so that the first data symbol after a block is always
  derotated with the new phase;
- at the end of a block whose table set is still in use by the search (the
  search is still in the epoch two blocks back), until the search moves on;
- when the elastic buffer cannot take the samples that are already in the
  input stage and the derotator.

NCO and derotator
-----------------

The NCO holds a phase theta of 24 bits (2^24 is one turn) and a frequency f,
a 24-bit two's complement number of phase units per sample. A core reset
clears both.

The phase index of a phase phi is ``idx(phi) = ((phi + 2^14) mod 2^24) >> 15``,
a 9-bit value. The phasor table holds, for i = 0 to 511,
``COS[i] = round(2047 * cos(2 pi i / 512))`` and
``SIN[i] = round(2047 * sin(2 pi i / 512))``, rounded to nearest (no value
lies on a tie). ``model/msd_tables.py`` generates the table, and the RTL's
copy of it says so.

Sample n (counting every accepted sample) is derotated with theta_n. With
c = COS[idx(theta_n)] and s = SIN[idx(theta_n)]:

- I' = sat12(rnd(I * c + Q * s, 11))
- Q' = sat12(rnd(Q * c - I * s, 11))

After sample n, theta_(n+1) = theta_n + f (mod 2^24), except after the last
pilot of a block, where the loop updates f first and
theta_(n+1) = theta_n + f_new + p (mod 2^24), with p from the loop below.

Gain estimator
--------------

The own beam's pilot code is ``c1[k] = +1`` where bit 1 of k is 0 and -1
otherwise. The co-beam's code is ``c2[k] = +1`` where bit 0 of k is 0 and -1
otherwise. The two are orthogonal over every four chips. The transmitted
pilot amplitude equals the outer ring radius, so the average correlation is
the outer-ring point of each beam as received.

Over the 32 derotated pilots of a block, the correlators form the complex
sums C1 = sum of c1[k] * y'_k and C2 = sum of c2[k] * y'_k. The gains are
``h1 = rnd(C1, 5)`` and ``h2 = rnd(C2, 5)``, each component separately
(13-bit two's complement).

Phase tracker
-------------

The phase detector measures the angle of C1 with a CORDIC in vectoring mode.
Its x and y registers are 20-bit two's complement and its angle z is 16 bits
(2^16 is one turn):

1. Start with x = C1.I, y = C1.Q and z = 0. If x < 0, set x = -x, y = -y and
   z = 32768.
2. For i = 0 to 11: if y >= 0, then x = x + (y >> i), y = y - (x >> i) and
   z = z + A[i]; otherwise x = x - (y >> i), y = y + (x >> i) and
   z = z - A[i]. All right-hand sides use the values before the step.
3. The phase error e is z read as a 16-bit two's complement number.

The angle constants are A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5 (``round(65536 * atan(2^-i) / (2 pi))``).

The loop gain register holds two shifts, kp and ki (0 to 15). At the end of
a block, with E = e * 256:

- p = rnd(E, kp) is the proportional correction
- f_new = sat24(f + rnd(E, ki))

The first complete block after a core reset sets the phase reference. On
that block only, p = E and f_new = f, as if kp were 0 and the integral path
were off. Its error is mostly the own channel's static phase, which would
otherwise charge the integrator on every block until the proportional path
had removed it, and turn the NCO by several degrees within each epoch while
the tables stay fixed. The table builder rotates the gains by this p as on
any other block. Every later block follows the rule above.

The defaults are kp = 2 and ki = 14. The loop is stable over a 288-sample
block period only for ki >= 7 at kp = 2.

Table builder
-------------

The gains were measured on pilots derotated with the old phase, and the data
after the block are derotated with p more. The table builder therefore
rotates both gains by -p: with c = COS[idx(p mod 2^24)] and
s = SIN[idx(p mod 2^24)],

- h'.I = sat13(rnd(h.I * c + h.Q * s, 11))
- h'.Q = sat13(rnd(h.Q * c - h.I * s, 11))

It then writes, for a = 0 to 15, into the idle table set:

- T_own[a] = h1' x S[a] and T_co[a] = h2' x S[a], where
  ``g x S = (sat13(rnd(g.I * S.I - g.Q * S.Q, 11)), sat13(rnd(g.I * S.Q + g.Q * S.I, 11)))``

The ring ratio, initial radius and LLR scale that the set carries are the
values in force at the block's last pilot. A table set therefore holds 32
complex entries of 13-bit components, an 18-bit initial radius R0 and an
8-bit LLR scale.

Table epochs and frames
-----------------------

Each complete block starts a table epoch. Epoch j holds the data symbols
accepted after block j ends and before block j+1 ends, and it is detected
with the tables that block j built. Epochs alternate between table sets 0
and 1. An epoch always holds at least one data symbol, because a block only
starts after a data sample.

A frame starts at a block whose first pilot carries F. The configuration
registers load at that pilot (see Configuration). The first data symbol of
that block's epoch carries the frame-start bit in its soft-bit word. If the
block is abandoned, the frame start passes to the next block that completes.

Elastic buffer
--------------

The buffer holds 1,024 derotated data samples of 24 bits in two
``RM_IHPSG13_1P_256x48_c2_bm_bist`` memories. Samples are paired into 48-bit
words (the earlier sample in bits 23:0) and written one word per two
samples; word w goes to memory w mod 2 at address (w >> 1) mod 256.
The one write every two samples keeps each memory free for the search's
reads in at least every other cycle.

At the end of a block, a data sample that waits for its partner is written
at once with an empty upper half. The new epoch then starts on a word
boundary. A data sample is therefore searched only once its partner, the end
of the next block or the end of the stream (see End of a stream) has been
accepted. In release 1.0, which has no stream end, a stream that stops after
an odd number of data samples leaves its last symbol in the buffer until the
stream goes on.

A marker queue beside the buffer records, for each epoch, the word where it
starts, whether the previous epoch's last word has an empty upper half, and
the frame-start flag.

End of a stream
---------------

From release 1.1 on, software ends a stream by writing 1 to ``STREAM_END``
(bit 1 of the commit register) once the front end has stopped. Every data
sample that went to the buffer before then is searched, and its soft-bit
word is sent, with no further sample at the input. The terminal's controller stops the front
end itself and so knows when the stream ends. A command therefore costs two
registers and needs no setting, while an idle time on ``s_axis_tvalid``
would need a programmable threshold and would also end a slow stream at
every gap.

The write arms a request in the core, which ``END_ARMED`` in the status
register shows. The request fires in the first ``core_clk`` cycle in which
all of these hold:

- ``s_axis_tvalid`` is low;
- the input register holds no sample, and neither derotator stage holds a
  data sample or a block end;
- no earlier end's padded word is still waiting to be read (see below).

The first two conditions put every sample accepted before the fire into the
buffer ahead of it, whenever the write reached the core. When the request
fires, ``END_ARMED`` clears. If a data sample waits for its partner, the
buffer records its word as the padded word in the next cycle, and in the
cycle after that the derotator sends one more symbol. That symbol completes
the word and takes the second slot, as a partner would, and its value is
never read. No sample can reach the buffer in those two cycles, because none
was offered in the cycle of the fire. If no sample waits, the fire does
nothing else. The request is taken in the
first of the two ``core_clk`` cycles of the fabric clock's write, so one
write arms it once.

The reader skips the upper half of the padded word, and the record clears
when the reader takes the word's lower half. Only one padded word is
recorded at a time, so a later request stays armed until the reader has
passed it. The end pushes no epoch marker and changes neither the marker
queue nor the table set, the input stage's block search and counts, the
NCO or the phase tracker. A sample accepted after the end continues the
stream as after a pause: a data sample starts a new word of the same epoch,
and a pilot continues or starts a block by the rules of the input stage.
The pilot spacing check then counts the data samples on both sides of the
end, so a stream that stops and later resumes with a new block sets
``SPACING_MISMATCH`` when its last epoch was short, as any short epoch does.
To start an unrelated transmission from a fresh phase reference, apply a
core reset after its last soft-bit word has left.

The request is armed on the first ``core_clk`` edge after the write's
handshake on the W channel. It fires at most 3 cycles after
``s_axis_tvalid`` falls, or after it is armed if that is later,
unless an earlier padded word still waits. The padded word is written three
cycles after the fire and is the buffer's last one. With the decoder ready,
the last soft-bit word leaves within 7 + 12 W + L cycles of the handshake.
W is the number of soft-bit words still to come at the handshake, the held
one included, whether their symbols wait in the buffer or are already in
the search or the list store. 12 cycles is the longest symbol, and L = 94
cycles is the latency from a write into an empty buffer to the soft-bit word
at the port when the symbol is the first of its epoch, which waits for its
table set.

Search
------

The search handles one data symbol y (the derotated sample) at a time with
the table set and R0 of its epoch. LANES is the number of node-evaluation
lanes (capability register), 4 in this design, and C = floor(48 / LANES) is
the cycle cap, 12 cycles.

Pre-stage. For each co-beam symbol b = 0 to 15:

- the residual r_b = y - T_co[b] (14-bit components)
- for each own symbol a, the distance L(a, b) = \|r_b.I - T_own[a].I\| +
  \|r_b.Q - T_own[a].Q\|
- the slice a0[b], the a with the least L(a, b), the lower a on a tie, and
  its distance D[b] = L(a0[b], b)
- the lower bound lb[b] = min(MSAT, floor(D[b]^2 / 128))

lb[b] is a lower bound of the metric of every pair under b, because
e.I^2 + e.Q^2 >= (\|e.I\| + \|e.Q\|)^2 / 2.

The pre-stage then orders the 16 nodes by D ascending, the lower b first on a
tie, giving order[0] to order[15].

The pre-stage takes a new symbol at most every P = 8 cycles. It measures two
co-beam symbols a cycle (b = 2g and 2g + 1 in its cycle g), and ranks each
pair against the pairs before it as they arrive. Its latency is longer than
its period. A symbol taken from the buffer in cycle t has its order ready in
cycle t + 13, while the next symbol can be taken in cycle t + 8, so two
symbols are in flight. Each symbol carries its sample y, its table set and
its frame-start flag through the pre-stage, and reads R0 and the tables
through its own set, so two symbols of different epochs can be in flight at
once. The issue controller copies a finished order with its slices, count,
sample, set and flag into its own result register when it starts the
symbol, which frees the pre-stage for the next one. While a finished order
waits for the issue controller and the next symbol's first pair would
overwrite it, every stage of the pre-stage holds.

The search takes the next symbol from the buffer when all of these hold:

- the pre-stage is empty, or its symbol's last pair is leaving the first
  stage;
- the symbol's table set is built;
- the list store has a free slot for it, counting every list between the
  pre-stage and the store, so that a symbol once taken never waits for the
  store.

A table set is released to the table builder once a symbol of the next
epoch has been taken and no symbol of the set's epoch remains in the
pre-stage, the result register or the lanes up to the best-two selector.

Issue. In issue cycle i (i = 0, 1, ...) the search stops if i = C, i = 16 or
lb[order[i]] >= R0. Otherwise it issues b = order[i] to every lane, and lane
j (0 to LANES - 1) evaluates own symbol ``a_j = NB[a0[b]][j]``. NB is the
fixed neighbour list below. The symbol then lasts max(P, issued cycles)
cycles, that is 8 to 12. It evaluates at most 48 pairs, and no pair twice.

Lanes. Lane j computes e = r_b - T_own[a_j] (14-bit components) and the
metric ``m_j = min(MSAT, (e.I^2 + e.Q^2 + 32) >> 6)``.

Best two. The two smallest of the lane metrics in one cycle, with the lower
lane first on a tie, go to the list insertion as c1 and c2 (c1 first).

Neighbour list. NB[a] holds the 16APSK points in order of distance from
point a, with the inner ring at the default ring ratio, the lower index first
on a tie. The first LANES entries are used.

====  =========================  ====  =========================
a     NB[a][0..7]                a     NB[a][0..7]
====  =========================  ====  =========================
0     0 4 8 12 5 10 13 14        8     8 10 0 12 14 2 4 13
1     1 5 9 13 4 11 12 15        9     9 11 1 13 15 3 5 12
2     2 6 10 14 7 8 12 15        10    10 8 2 14 12 0 6 15
3     3 7 11 15 6 9 13 14        11    11 9 3 15 13 1 7 14
4     4 5 0 12 13 1 8 14         12    12 13 14 0 15 4 8 5
5     5 4 1 13 12 0 9 15         13    13 12 15 1 14 5 9 4
6     6 7 2 14 15 3 10 12        14    14 12 15 2 13 6 10 7
7     7 6 3 15 14 2 11 13        15    15 13 14 3 12 7 11 6
====  =========================  ====  =========================

List insertion
--------------

The list holds 16 entries, each a pair index (own symbol a in bits 7:4,
co-beam symbol b in bits 3:0) and an 18-bit metric, sorted by metric. An
entry that holds no candidate has the metric MSAT and the pair index 0. A
symbol's list starts with all 16 entries empty.

The radius is min(R0, metric of entry 15). In every cycle that brings a best
two, each candidate whose metric is below the radius (read before this
cycle's insertion) is accepted. The new list is the first 16 entries of the
merge of the old list with the accepted candidates, in which an old entry
comes before a new one of equal metric and c1 before c2. Insertion and radius
update take one cycle, so the next cycle's test reads the new radius.

No accepted candidate has the metric MSAT, because R0 <= MSAT.

The list is copied into the snapshot register in the cycle of the symbol's
last insertion, and the next symbol starts with an empty list in the cycle
after. The list store writes the snapshot in the next four to eight cycles
(see List store), so the write ends by the time the next list is complete,
which is at least P = 8 cycles later.

The issue controller prunes against R0 alone. The list's radius is read only
by the insertion test.

List store
----------

Four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` memories form pair A (``u_ram_0``,
``u_ram_1``) and pair B (``u_ram_2``, ``u_ram_3``). Symbol n goes to pair
n mod 2, in slot s = (n >> 1) mod 64 of that pair. A list takes eight 64-bit
words: word j (0 to 7) goes to memory j mod 2 of the pair at address
4 s + (j >> 1). Word j holds entry 2j in bits 25:0 and entry 2j+1 in bits
51:26, each as pair index (bits 25:18) and metric (bits 17:0). Word 0 also
holds the frame-start flag in bit 52 and the LLR scale in bits 60:53. Other
bits are written as zero.

The store holds 128 lists. A list is written in four cycles and read in four,
a read going first where both want one pair. A read, once started, runs its
four cycles without a gap, and a write waits while a read holds its pair.
Reads alternate between the pairs, so a read holds a pair for at most four
of any eight cycles, and a write ends at most eight cycles after its
snapshot.
With writes first, a store that filled during a stall of the decoder would
stay full once symbols arrive as fast as lists are read.

LLR unit
--------

For each label bit i (0 to 3), M0 is the least metric among the list's
entries other than empty ones whose own symbol has bit i = 0, and M1 the
same for bit i = 1. With the LLR scale g (unsigned Q2.6, default 4 = 0.0625, which keeps most LLRs
inside the 6-bit range at the nominal input level of an outer ring near 900):

- both present: LLR_i = sat(rnd((M1 - M0) * g, 6), -31, 31)
- only M0 present: +31
- only M1 present: -31
- neither (the list is empty): 0, and the soft-bit word's empty-list bit is 1

Configuration
-------------

Software writes the staging registers and then the commit register. A commit
copies every staging register at once into the committed set, in the fabric
domain, and sets the status bit ``COMMIT_PENDING``. The core loads the
committed set as its active set on the edge after the one that accepts the
first pilot of a frame (a pilot with k = 0 and F = 1), on every edge of a
core reset and once more after it ends, and while a fabric reset that pairs
with a core reset is in effect (see Resets). While a fabric reset is in
effect the core reads the committed set as the defaults. ``COMMIT_PENDING``
clears once the core has loaded the set that was last committed, and it
shows a load from the edge after the load on: a commit or a read on the
load's own edge still sees the bit as before. So a commit taken on or before
the edge that accepts a frame's first pilot is in that frame's load, and one
taken later waits for the next frame start. A commit written while
``COMMIT_PENDING`` is set is refused with SLVERR and changes nothing. Bit 1
of the commit register ends the stream (see End of a stream) and is
independent of bit 0: a write with both bits set does both, and the end is
requested whatever the commit's response.

Each unit uses the active set as follows, so that every frame is detected
with one committed set whatever the buffer holds:

- the input stage and the phase tracker use kp, ki and the pilot spacing
  from the load on;
- the table builder takes the ring ratio, R0 and LLR scale with the block's
  correlations, at the block's last pilot;
- the search takes R0 from the table set of the symbol's epoch;
- the LLR unit takes the LLR scale from word 0 of the symbol's list.

The capability register (CAPABILITY) holds LANES in bits 3:0, REVISION in
bits 7:4 and the register file version, 1, in bits 15:8, and reads
0x0000_0134 in release 1.3. REVISION reads 3 in release 1.3. It reads 0 in
releases 1.0 to 1.2, where ``STREAM_END`` and the one-cycle status clear
cannot be assumed, and a value of 3 or more means that both are present.
REVISION never decreases from one release to the next, and it rises in a
release that adds a feature software can see; values 1 and 2 are not used.
Software must compare only the defined fields, never the whole word,
because bits 7:4 were reserved and read 0 before release 1.3.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is sampled by a
two-stage synchronizer in its own clock domain, with no asynchronous clear,
so that both the start and the end of a reset fall on that clock's edges. In
``test_mode`` the synchronizers are bypassed and the pins act directly as
synchronous resets. Each reset must be held low for at least four
``fabric_clk`` cycles (57.2 ns), which covers both synchronizers and a full
cycle of the slower clock.

A core reset alone:

- clears the NCO, the correlators, the elastic buffer, the marker queue,
  the end request and the padded-word record, both table sets' valid flags, the search, the lists, the list store and the
  LLR unit, the sticky status bits and ``status_clear_seen``. Every valid
  flag of the pre-stage, the result register and the lanes clears in the first cycle of the
  synchronized reset, so no
  symbol taken before the reset comes out after it, however short the
  reset;
- holds ``s_axis_tready`` and ``m_axis_tvalid`` low while it lasts, and drops
  any soft-bit word not yet taken;
- leaves the registers of the fabric domain and any AXI4-Lite transfer in
  progress as they are;
- loads the committed set as the active set on every edge from the one
  after the edge on which it takes effect, and once more on the edge after
  it ends, so that the configuration in force is the last committed one,
  and restarts the input stage's block search. With C the edge on which
  the reset takes effect, a commit or a read on C + 1 or earlier still
  sees ``COMMIT_PENDING`` as before, and from C + 2 on the bit reads 0. A
  commit taken on the edge on which the reset ends is loaded too, in the
  first cycle after it. A status clear whose first
  ``core_clk`` cycle is the last of the reset acts in the first cycle after
  it instead, on bits that are all 0. No event can come in that cycle,
  because the port register is empty, so every bit reads 0 until its next
  event.

A fabric reset alone:

- returns the staging and committed registers to their defaults and sets
  ``COMMIT_PENDING``, so that the core loads the defaults at the next frame
  start. The core reads the committed set as the defaults while the reset
  is in effect, also in the ``core_clk`` cycle before the registers take
  them, so a frame start whose load falls after the edge on which the
  reset takes effect loads the defaults, never a mix;
- holds every AXI4-Lite ready and valid output low while it lasts, and
  abandons any transfer in progress, so a ``STREAM_END`` write that it
  abandons requests nothing, while a request that has reached the core stays
  armed. A STATUS write taken on or before the edge on which the reset
  takes effect clears its bits in its first ``core_clk`` cycle as usual,
  and one that the reset abandons clears nothing;
- leaves the core domain running with its active set.

After both resets the defaults are in force and ``COMMIT_PENDING`` reads 0,
in either order and with any overlap:

- When the fabric reset comes first, or both overlap, the core's loads
  during its own reset and after it take the defaults.
- When the core reset comes first, the fabric reset pairs with it until the
  input stage takes its first data sample after the core reset. The core
  has used nothing of its set until then, so it loads the defaults on every
  edge while the fabric reset is in effect, and the register file holds the
  commit sequence equal to the core's copy. With F the edge on which the
  fabric reset takes effect, the pair needs a first data sample accepted on
  F + 1 or later. If that sample is accepted on F, the core loads the
  defaults on F + 1 but ``COMMIT_PENDING`` is set, as after a fabric reset
  alone.

A fabric reset after the core has taken a data sample since its own reset
is a fabric reset alone.

No port accepts a transfer while the logic behind it is in reset.

Because the reset pins are sampled, a valid output that is high when a pin
falls stays high for the two synchronizer cycles before the reset takes
effect. Neighbouring logic must therefore be held in reset at least as long as
this block, and the clocks must run during a reset.

Clocks
------

``core_clk`` runs at 140 MHz (7.1428 ns). ``fabric_clk`` runs at 70 MHz
(14.2856 ns), and each of its rising edges coincides with a rising edge of
``core_clk``. Paths between the two are synchronous and timed with no
exception. Only the two reset inputs are asynchronous, and each reaches only
its synchronizer.

In the scan shift mode ``shift`` both clocks run at 25 MHz (40 ns).

The 160 MHz speed grade (release 1.4) runs ``core_clk`` at 6.25 ns and
``fabric_clk`` at 12.5 ns, with everything else in this section unchanged
(see 160 MHz speed grade).

Every register group with a load enable is clocked through a clock gate
(``msd_clock_gate``, built on ``sg13g2_slgcp_1``) whose test enable is
``scan_en``. Every register resets synchronously, so a gate whose registers
have a reset value takes its domain's reset into its enable as well: the
registers must see clock edges while the reset lasts. The port registers of
the sample and soft-bit interfaces are clocked without a gate. Control
registers with a reset value (the counters and flags of the buffer, and the
stream end's request and padded-word record) load through a multiplexer on
the ungated clock instead.

In release 1.5 ten more groups, which loaded through a multiplexer on the
ungated clock, take a gate of their own (see Low-power layout and clock
gates).

Test
----

Full scan uses eight chains of balanced length, stitched by location after
the first global placement. ``scan_in[i]`` and ``scan_out[i]`` are the ends
of chain i. A chain crosses between the two clock domains only through a
lockup latch. While ``scan_en`` is high, every SRAM's ``A_MEN`` is low.
``test_mode`` bypasses the reset synchronizers.

Latency and rate budgets
------------------------

============================================  =========  ===================
Path                                          Budget     Plan
============================================  =========  ===================
last pilot at the port to the new phase       11         11 cycles
at the derotator
insertion of two candidates and radius        1          1 cycle
update
search                                        P to C     no gap between
                                              cycles a   symbols at full
                                              symbol     rate
pre-stage, symbol from the buffer to its      P = 8      13 cycles, a new
order                                         cycles     symbol every 8
SRAM read                                     one core   A_DOUT into a
                                              cycle      capture register
elastic buffer accesses                       1 a cycle  0.5 + 1/8
list store, one pair                          1 a cycle  8 of 16 cycles at
                                                         eight-cycle
                                                         symbols
============================================  =========  ===================

The phase path is: input register 1, derotator 2, correlator 1, phase
detector 4, loop gain 1, NCO update 1, phasor table into the coefficient
register 1. The phase detector was planned in three stages of four CORDIC
steps, but four chained 20-bit additions missed the clock at placement by
0.23 ns, so it takes four stages of three steps and the path uses the whole
budget. The testbench of the front end measures it on every block.

At four lanes the worst case is one symbol every 12 cycles, 11.67 Msym/s
at 140 MHz. Symbols shorter than 8 cycles do not occur, because the
pre-stage delivers one order every 8 cycles.

Floorplan
---------

The die is a 3:2 rectangle. The six SRAMs stand in strips along the west
and east edges, all with their pins facing the logic:

====  ===================  ==================  ===========  ===============
Name  Instance             Lower left (um)     Orientation  Pins face
====  ===================  ==================  ===========  ===============
EB0   u_ebuf.u_ram_0       (10.08, 11.34)      MX           north
EB1   u_ebuf.u_ram_1       (10.08, 1156.68)    R0           south
L0    u_lstore.u_ram_0     (1138.08, 11.34)    MX           north
L1    u_lstore.u_ram_1     (1138.08, 211.68)   R0           south
L2    u_lstore.u_ram_2     (1138.08, 956.34)   MX           north
L3    u_lstore.u_ram_3     (1138.08, 1156.68)  R0           south
====  ===================  ==================  ===========  ===============

Each strip is flush with its core edges: the list-store strips end at the
core's east edge (x = 1922.88 um) and the top strips at its top edge
(y = 1277.64 um), so the list-store channels open only to the west. The
middle column between the strips is 531.5 um wide.

Samples enter at the west edge, soft bits leave at the east edge, and the
AXI4-Lite port, the clocks and the resets use the middle of the north edge.
The test ports use the middle of the south edge.

The list-store pairs face each other across 80 um channels that open only to
the west. The list insertion and the LLR unit sit at the channel mouths, and
only the registered soft-bit word travels east to the port register. The
middle column between the SRAM strips carries the four lanes as columns over
its full height, bit i of every stage in row band i, stages from west to
east. Lane j is the instance ``u_search.g_lane[j].u_lane`` (the plan's
``u_lane_0`` to ``u_lane_3``), and it stands in column j from the west.
The list insertion has 16 entry columns in its own rows east of the lanes.
The derotator is sliced by I and Q bit beside the input.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails,
TopMetal1 straps over the whole core, which are the block's supply pins, and
Metal5 straps over each SRAM. TopMetal2 stays empty.

Spare cells (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds spare cells, so that a later fix can be made in metal
alone. They go only on sites that 1.1's rows leave free, in place of fill,
and no 1.1 cell moves. A later fix can take a spare only if one is close to
the logic it changes, so every standard cell of 1.1 must lie within 150 um
(Manhattan) of a cluster of spares.

The clusters stand on a staggered grid: rows of centres 130 um apart, the
centres of a row 260 um apart, and every other row shifted by 130 um. The
diamonds of Manhattan radius 130 um around such centres tile the plane, so
every point of the core lies within 130 um of a centre, and the 20 um left
to the 150 um limit covers a cluster's own spread. The first row lies on
the core's lower edge and the eleventh on its upper edge (it would fall 34
um above it). In each row the centres start at the core's west edge, on
even rows, or 130 um east of it, on odd rows, and run to one pitch past the
east edge. Centres closer than 40 um to the east or west core edge are
moved in to 40 um, because the list-store ends leave no routing room there
for the tie wires. This gives 88 centres. A cluster takes the free sites
nearest its centre that no Metal1 signal wire or Via1 crosses, within 60
um, and other free sites only where there are none, because the router must
move every wire that a new cell blocks. So a cluster whose centre falls on
a memory, its halo, or one of the four partial placement blockages (the
detailed placer's check takes no fixed cell under a blockage) moves to the
nearest free sites outside it. Clusters may use the free sites in the lane
columns and the insertion columns, between the sliced registers. Where a
standard cell is still more than 140 um from every cluster after these
moves, a cluster is added at that cell, which adds four. Clusters near the
register file, the input stage, the elastic buffer and the list insertion,
where control changes fall, hold the mix twice: those are the clusters
nearest to at least 10% of one of these units' registers, 15 of them.

The mix follows the cells that the 1.1 change added, counted by function:
23 XNOR and 2 XOR gates, 37 AND-OR and OR-AND gates, 23 NAND and 28 NOR
gates, 15 inverters and 15 flip-flops, nearly all at drive strength 1. One
copy of the mix is:

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_sdfrbpq_1``   1      a register, of the design's own scan type
``sg13g2_nand2_1``     2      logic
``sg13g2_nor2_1``      2      logic
``sg13g2_inv_1``       2      inversion, or a short buffer pair
``sg13g2_mux2_1``      1      a select, or a hold path for a register
``sg13g2_xnor2_1``     1      compare
``sg13g2_a21oi_1``     1      AND-OR
``sg13g2_tielo``       3      ties the 23 inputs, at most 8 each
=====================  =====  ==============================================

A cluster's place is the centre of the bounding box of its cells'
centres, and the reach of 150 um is measured from there to the centre of
every standard cell of the final layout, including the cells that the
release's own change adds. The spares are placed first, and the change's
cells are legalized around them. A cluster spreads over about 20 um, so a
given spare of a cluster may lie up to about 20 um farther away. A cluster
serves a fix of a few gates and one register (two in a doubled cluster);
a larger fix takes the spares of several clusters, and one of the size of
the 1.1 change needs new base layers.

Every spare input is tied low through a tie cell of its cluster, never
straight to a rail, and the outputs are left open. A spare is unused while
every input is on its cluster's tie net. The flip-flop's clock
and reset are tied low too, and it is on no scan chain, so the chains keep
their lengths. Spares are named ``spare_c<cluster>_<function>_<index>``
(``spare_c017_nand2_1``, ``spare_c017_tie_0``), are placed as fixed cells
and carry dont_touch, so that no later repair resizes or removes them. The
92 clusters hold 1,391 cells (107 flip-flops), 2.3% of 1.1's 61,329 cells.
The count is set by the 150 um reach rather than by a share of the design.

Measured from each function's nearest spare instead of a cluster's centre,
as the spare report does from release 1.3 on, the 1.2 layout leaves three
functions beyond 150 um: the flip-flop (184 um), the multiplexer (161 um)
and the inverter (159 um). A function with one cell a copy has half the
cells of one with two, and a cluster spreads over about 20 um, so the
grid's 130 um pitch holds only for the cluster as a whole. This is a
weakness of the 1.2 plan. A metal-only fix must not make a function's reach
worse where it is over 150 um.

Revision field in metal (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds REVISION to CAPABILITY (see Configuration) as a metal-only
change of the 1.2 layout. Every cell of 1.2 keeps its master and place,
fill and ties included, and nothing on Via4 or above changes. The new logic
is made of 1.2's spares, and only wires and vias on Metal1 to Metal4 change.

REVISION = 3 sets bits 4 and 5 of the read data on a read of CAPABILITY.
The 1.2 netlist already decodes address 0: net ``_009281_`` is low exactly
when ``s_axil_araddr[7:2]`` is 0, and it feeds the bits that CAPABILITY
reads as 1 in 1.2 (bit 2 of LANES and bit 8 of the version). Net
``net14044`` is low when a read is taken. It is the second copy of the
handshake; the first, ``_015512_``, already drives the kit's limit of 8
pins. The fix therefore needs no address gates of its own:

=====================  ==========  ==============================================
Spare                  Function    Connection
=====================  ==========  ==============================================
``spare_c084_nor2_2``  NOR2        ``net14044`` and ``_009281_``, high on a taken
                                   read of CAPABILITY
``spare_c084_nor2_1``  NOR2        that signal and the 1.2 data input of
                                   ``read_value[4]``
``spare_c084_inv_1``   inverter    the OR of the two into ``read_value[4]``
``spare_c084_nor2_0``  NOR2        as for bit 4, into bit 5
``spare_c084_inv_0``   inverter    as for bit 4, into bit 5
=====================  ==========  ==============================================

Five spares are used, three NOR gates and two inverters, all of cluster c084,
the doubled cluster beside the register file's read-data register. A
NOR and an inverter serve as the OR because using both of the cluster's
multiplexers would take the reach to a multiplexer from 161 um to 192 um.
The cluster keeps its other two inverters (``spare_c084_inv_2`` and
``spare_c084_inv_3``) free, as the only delay that a hold miss on the new
paths could be mended with. A later change can re-value the field in metal
by moving these gates to other bits of the read-data register (a value of 4
needs bit 6 alone) and reconnecting the bits they leave; a value with more
than two bits set needs more gates, from c084's remaining NOR gate and NAND
gates or from another cluster. No spare is promised for it.

The two nets that the fix reads keep their 1.2 wiring and gain a branch from
their driver's pin, which the branch reaches on Metal1. The two data inputs
of ``read_value[4]`` and ``read_value[5]`` lose the flip-flop's pin and gain
the NOR gate's, so they are routed again whole; both lie on Metal1 to
Metal3. With the five new nets and the two tie nets that the spares leave,
11 nets change. Each choice of spares is timed at both corners in both modes
on 1.2's extracted parasitics, with the changed nets unwired, before it is
routed, and its fanout, slew and capacitance are checked against the kit's
limits. The address inputs' minimum input delay is 0, so hold on the new
paths rests on their own delay: the shortest of them, from
``s_axil_arvalid`` through the handshake's NAND gate and two inverters and
the three new gates, leaves 0.167 ns at the fast corner in both modes
before routing.

160 MHz speed grade (release 1.4)
---------------------------------

Release 1.4 is a second product of the 1.3 design: ``core_clk`` at
160 MHz (6.25 ns) and ``fabric_clk`` at 80 MHz (12.5 ns), edge-aligned
2:1 as before, with the shift mode at 25 MHz. At four lanes the worst case
is then 13.3 Msym/s. The RTL, the ports, the registers and every latency
and rate of this specification are those of 1.3; CAPABILITY reads
0x0000_0134 in both grades. It is a new layout from synthesis, in the 1.3
outline: the die, the core, every pin (name, layer, position and size), the
TopMetal1 straps and the feed points are 1.3's, so the chip can place the
160 MHz macro where 1.3 sits. Placement, the clock trees and the wiring up
to Metal5 are new. The 140 MHz databases of 1.0 to 1.3 are not touched.

Margins at 6.25 ns. Of the cycle, the setup uncertainty takes 0.21 ns and
5% on-chip variation about 0.28 ns on a full-length path, which leaves
about 5.75 ns of logic and wire a stage against about 6.6 ns at 140 MHz,
13% less. The 1.3 layout's worst path takes about 6.70 ns (+0.447 ns of
slack at 7.14 ns), so the 140 MHz netlist itself cannot close; the grade is
synthesized and laid out anew for the shorter cycle.

Three fixed paths have less room than the logic:

- Memory reads. The kit's slow view gives 5.26 to 5.45 ns from a memory's
  clock to ``A_DOUT``, 5.72 ns with the late derate. With the capture
  flip-flop's setup (a scan flop's, about 0.32 ns) and the uncertainty,
  a read fits only if its capture register sits at the memory's data pins
  and is clocked no earlier than the memory. The early derate on the
  registers' branch and the late one on the memory's take some 0.15 ns
  more, so in 1.4 the capture registers of a memory whose reads keep less
  than 0.1 ns get their clock through a buffer of their own on each leaf,
  one or two stages, after the tree is built and before timing repair.
- Soft-bit port. The outputs keep 6.25 - 3.6 - 0.21 = 2.44 ns from the
  mean clock arrival to the pin, where 1.3 needs 2.21 ns for the output
  and 2.32 ns for ``m_axis_tready``, so the port registers stay at the
  east pins.
- Samples and AXI4-Lite. The sample inputs keep 6.25 - 2.5 - 0.21 =
  3.54 ns and the AXI4-Lite inputs 12.5 - 7.0 - 0.21 = 5.29 ns. Paths
  between the two clocks get one core cycle, since every fabric edge is a
  core edge.
- Resets. The wire from each reset pin to the first stage of its
  synchronizer stays bounded by one core period, 6.25 ns in 1.4.

The grade's clock file sets the core period, and the functional
constraints of 1.3 take every other figure from it or keep their own, so
the two grades' constraints differ only in the two clocks and the two
reset bounds.

Area. The outline and the floorplan check's 56% +- 0.5 points of
starting utilization fix the area of the synthesized netlist, with every
flip-flop counted as its scan twin: between 0.555 x 2,422,179 - 514,422 =
829,887 um^2 and 0.565 x 2,422,179 - 514,422 = 854,109 um^2, at most
10,152 um^2 above 1.3's 843,957 um^2. Synthesis at 6.25 ns maps for delay
far beyond that (875,553 um^2, 57.4%), so 1.4 is synthesized with high
effort for a 6.8 ns clock, which gives 840,007 um^2 (55.9%), and sizing,
buffering and the clock tree close 6.25 ns in layout. Those count against
the placed utilization, which may rise 12 points above the start.

Spares. 1.4 places spare cells with the netlist, after placement and
before the clock tree: each cluster holds the 1.2 mix and one antenna diode
(``sg13g2_antennanp``), its inputs tied low. The clusters stand on a
staggered grid of 110 um pitch (rows 110 um apart, centres 220 um apart in
a row, every other row shifted by 110 um) and take the sites round their
grid point, over logic cells, which legalization then moves aside; the
spares stay fixed from then on. Clusters are added at the farthest cell
until every placed cell lies within 120 um (Manhattan, centre to centre)
of a spare of each function, which leaves 30 um of the 150 um reach for
the cells that the tree, the repairs and the port buffers add. Every
logic cell of the final layout (tie cells and antenna diodes aside) must
lie within 150 um of an unused spare of each function of the mix.

Latencies. No cycle is added anywhere: the two insertions and the radius
update stay in one cycle, the phase path keeps its 11 cycles from the last
pilot, and a data pair's soft-bit word still leaves 94 cycles after it
enters an empty buffer, as the stream end requires. A path that no layout
step could close would be mended in the RTL by moving logic between
existing stages; 1.4 needed none.

Low-power layout and clock gates (release 1.5)
----------------------------------------------

Release 1.5 is the 140 MHz product at lower power, a drop-in replacement
for 1.3. The function, the registers (CAPABILITY reads 0x0000_0134, REVISION
3), the pins, the outline, the port budgets and every latency and rate of
this specification are those of 1.3. It is laid out anew from synthesis in
the 1.3 outline and pins, as 1.4 was, and must draw at most 43.4 mW on the
bench's sustained workload at the typical corner, 5% below 1.3's 45.7 mW.

Power of 1.3 by class, on that workload:

=============================================  ========
Class                                          mW
=============================================  ========
register clock pins                            10.9
memories                                       9.4
combinational logic                            8.3
clock tree buffers and nets                    7.3
register data and outputs                      5.3
buffers and inverters outside the clock tree   4.2
clock gates                                    0.3
=============================================  ========

The memories are enabled only on access and stay. The rest is reached in
three ways:

- Clock tree. Both modes limit the slew on every clock path to 0.20 ns
  (``set_max_transition -clock_path``), and the tree is built to that limit
  at the slow corner. Buffers and clock gates give 1.53 to 1.64 times the
  typical slew there, so a buffer-driven clock pin stays near 130 ps at the
  typical corner, inside the sign-off's 150 ps. Leaf clusters keep at most
  8 sinks, the kit's fanout limit. The ``fabric_clk`` delay chain ahead of
  that tree's root is built of ``sg13g2_buf_4``, because its last stage
  drives about 400 um of wire to the root. The slew at every pin of the
  tree (buffers, gates and every register and memory clock pin) is checked
  at the slow, typical and fast corners in both modes on the final layout.
- Placement and sizing. Placement and repair price power against area,
  which puts registers close to their clock leaves, and the placement
  density is 0.70, which shortens the logic's nets. The west mouths of the
  list-store channels are held to 20% of their sites, since the denser
  placement crowds the wires that pass them. Sizing gives back the setup
  slack above 0.12 ns after the tree, and the routed repair restores
  0.13 ns, so at least 0.10 ns of setup slack is left at the slow corner for
  spare-cell fixes. Hold keeps the margins of 1.3.
- Clock gates. Ten register groups that loaded under an enable through a
  hold multiplexer, 204 flip-flops, take a clock gate whose enable is their
  load condition, with the synchronized core reset added where the group
  has a reset value. The registers load in exactly the cycles they did.

================  ======================================  =====  =====================================
Unit              Registers                               Flops  Gate opens on
================  ======================================  =====  =====================================
``u_gain``        ``corr1_i``, ``corr1_q``, ``corr2_i``,     72  ``chip_valid``
                  ``corr2_q``
``u_limit``       ``operand``, ``remainder``, ``root``       55  ``load`` or ``busy``
``u_limit``       ``step``                                    4  ``load``, ``busy`` or reset
``u_ebuf``        ``fill_word``                              10  a buffer write, or reset
``u_ebuf``        ``issue_word``                             10  a read issue, or reset
``u_ebuf``        ``head_word``                              10  a finished output word, or reset
``u_ebuf``        ``pad_word``                               10  ``end_flush``, or reset
``u_lstore``      ``write_list``                              8  ``snap_ready``, or reset
``u_lstore``      ``read_list``                               8  ``slot_freed``, or reset
``u_input``       ``data_count``                             17  a block end or a counted sample, or
                                                                 reset
================  ======================================  =====  =====================================

The distance limit's outputs are read only with ``done``, so opening its
two gates in more cycles would change no result at the ports.

Area. The outline and the floorplan check's 56% +- 0.5 points fix the
synthesized area, every flip-flop counted as its scan twin, between
829,887 and 854,109 um\ :sup:`2`, as in 1.4. The 1.5 netlist takes
840,795 um\ :sup:`2` (55.95% at the start). Mapping for area would save at
most 14,070 um\ :sup:`2` within that window and gave no lower power in a
trial, so synthesis maps as for 1.3.

Spares are placed with the netlist before the tree, as in 1.4: the 1.2 mix
and one antenna diode a cluster, every placed cell within 120 um of a spare
of each function, and every logic cell of the final layout within 150 um.

Reset-order fix (releases 1.4.1 and 1.5.1)
------------------------------------------

The fix changes two units. The input stage loads each field of the active
set as ``fabric_rst_n_s ? cfg_* : *_DEFAULT``, and its load enable gains the
term ``core_unused & ~fabric_rst_n_s``, where ``core_unused`` is high while
the input stage waits for its first data sample after a core reset. The
register file holds the commit sequence during a fabric reset while
``core_unused`` is high, and notes the pair as it notes a core reset seen
during the fabric reset. The outcome of each reset order is in
Configuration and Resets above.

Both releases take the fix as a functional ECO on their release's final
database, with every cell of the release held: a two-input gate for each
of the set's 62 bits, the changed load enable and commit-sequence cones,
and a buffer beside the driver of each net of the release that gains new
loads. Release 1.5.1 adds 112 cells to 1.5 and removes 72, and release
1.4.1 adds 109 to 1.4 and removes 68, the removed ones mostly hold delay
cells on the committed set's old path into the core. No cell is moved or
resized.

Sizes and margins
-----------------

The plan's first estimate was 31,000 cells and a die of about 1,790 x
1,193 um. The first trial synthesis measured 71,435 cells at six lanes, most
of them in a search pre-stage sized for four-cycle symbols. At closure the
pre-stage was sized for its period of 8 cycles and the lane count set to
four, which gave 52,455 cells. The outline is fixed at the RTL freeze of
closure (commit e1bb77b, with the RTL of 4d04c4d) from the frozen netlist,
by ``make outline``:

- synthesized standard cells 752,535 um^2 (52,455 cells, 6,289 registers)
- the same with every flip-flop replaced by its scan twin 843,957 um^2
- memories 2 x 70,850 + 4 x 93,180 = 514,422 um^2
- core at 56%: (843,957 + 514,422) / 0.56 = 2,425,677 um^2
- die at 3:2 with the core 10 um inside it: (1.5 h - 20) (h - 20) =
  2,425,677 um^2 gives h = 1,288.3 um
- margins rounded up to the site and row grid (10.08 and 11.34 um), the core
  rounded up to 3,985 sites of 0.48 um and 335 rows of 3.78 um:
  1,912.80 x 1,266.30 um, 2,422,179 um^2, 56.08%
- die 1,932.96 x 1,288.98 um, 2.492 mm^2 (ratio 1.4996)

From the freeze on, the floorplan takes this die and core as fixed numbers
and reports the utilization it finds. The floorplan check fails when the
starting utilization is more than 0.5 points off 56%. Scan flops are counted
because they are swapped in before placement, so the 56% is the utilization
that placement starts from. The clock trees, repair buffers and hold
buffers add about 3 points by the end of the flow.

The port budgets count from the mean clock arrival at the registers. Of the
7.14 ns cycle, the setup uncertainty takes 0.21 ns, and 5% on-chip variation
about another 0.3 ns on a full-length path, leaving about 6.6 ns of logic and
wire for each pipeline stage.

The datapath widths follow from the sample range. A correlation sum is at
most 32 x 2048, so each gain component is at most 2048 and the gain's
magnitude at most 2896. Rotation keeps the magnitude, and a scaled point has
a magnitude of at most 2048 in Q1.11, so every table component lies within
+-2897 and fits 13 bits. The residual r_b is then within 2048 + 2897 = 4945
and the lane error e within 7842, both inside 14 bits, so neither needs a
saturation. The sum e.I^2 + e.Q^2 needs 27 bits before the shift.
