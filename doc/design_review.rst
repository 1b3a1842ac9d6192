Spume-MSD design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan followed. Each
row below is a fault that was shown with a concrete case, the change that
answers it, and the testbench run, flow run or check that covers it. Bench
runs are named by their ``+test=`` argument. The specification named in the
fix column is *Spume-MSD specification*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At six lanes a list fills only on the last insertion of a symbol, so
       an issue controller that pruned with the list's radius used the
       previous symbol's radius in the next symbol's first cycles. Results
       then depended on the gaps between symbols.
     - high
     - The issue controller prunes against the initial radius only. The
       list's radius is read only by the insertion test (specification,
       Search and List insertion).
     - ``random`` and ``random2``: finite initial radius, random valid and
       ready gaps, bit-exact against the model.
   * - R2
     - A symbol could end after one cycle while a list takes four cycles to
       write and four to read, so the one snapshot register was
       overwritten. With ``m_axis_tready`` low for 1,100 cycles the 128 list
       slots filled and nothing held the search.
     - high
     - A symbol lasts at least four cycles (eight since closure, see C4).
       The search starts a symbol only when the list store has a free slot
       for it. A full buffer drops ``s_axis_tready`` early enough for the
       samples in flight.
     - ``short_symbols`` (one-node and empty symbols at one sample a cycle)
       and ``backpressure`` (``m_axis_tready`` low for 2,000 cycles, and
       until the store is full); both check that no symbol is lost or
       repeated.
   * - R3
     - After a core reset released between pilot blocks the first data had
       no tables, the next two blocks filled both table sets, and the input
       then waited for the search: a deadlock.
     - high
     - After a core reset the input stage accepts and drops samples until a
       complete pilot block has been correlated (specification, Input
       stage).
     - ``core_reset``: resets at several positions, including a stream that
       starts with data.
   * - R4
     - Loading every shadow copy at the input let up to 1,024 buffered
       symbols of the old frame be searched with the new radius and LLR
       scale.
     - medium
     - Each unit takes its values where it meets the frame start: the table
       set carries the radius and LLR scale of its block, and the list word
       0 carries the LLR scale (specification, Configuration).
     - ``config``: a configuration change under traffic with the buffer
       nearly full and nearly empty.
   * - R5
     - A configuration spread over several registers was loaded half old,
       half new when a frame start fell between two writes.
     - medium
     - A commit register copies every staging register into the committed
       set at once. Units load only the committed set.
     - ``config``: partial writes and commits at varied offsets from a frame
       start.
   * - R6
     - Seven or eight lanes give at most 12 of the 16 candidates, because
       floor(48/8) = 6 cycles at two insertions a cycle.
     - medium
     - LANES is set between four and six.
     - Trial synthesis run record: cell counts at LANES = 6 and 4, and the
       chosen value.
   * - R7
     - A fabric reset that fell just before a shadow-load edge cleared the
       configuration at a time unrelated to ``core_clk``, so the load took a
       mix of old and default bits.
     - medium
     - Every reset is synchronized on assertion and release, and all
       registers reset synchronously, so a load sees either the old set or
       the defaults (see S4).
     - ``fabric_reset``: the fabric reset in the load cycle, accepted as
       either the old set or the defaults, and a core reset during a read.
   * - R8
     - The list-store channels open only to the west, so an LLR unit at
       their east ends sent 104 read bits a pair on a 1.6 mm detour and
       filled 60% of the channel mouths' tracks.
     - high
     - The insertion and LLR units sit at the west mouths. Only the
       soft-bit word travels east.
     - Global route of the first placement: overflow at the channel mouths
       and the congestion map in the run record.
   * - R9
     - Lanes that shared row bands with the insertion were confined to 141
       rows and were 56% full before the table fan-out.
     - medium
     - The lanes use the full height of the middle column, and the
       insertion has its own rows fed from the registered best-two stage.
     - The slice report and the placed density map of the first placement.
   * - R10
     - 2.5 ns of clock insertion delay was subtracted from the 3.6 ns output
       budget.
     - not accepted
     - Port budgets count from the mean clock arrival, so insertion delay
       does not consume them. The port registers are clocked without a clock
       gate so that they stay near the mean arrival.
     - The sign-off clocks and slack checks of the first full pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Units loaded their shadow copies from the staging registers, so a
       ring ratio written after a commit, and before or just after the frame
       start, reached the tables of a frame whose loop gains came from the
       commit.
     - high
     - A commit copies all staging registers into a committed set in the
       fabric domain. The core loads only that set. ``COMMIT_PENDING``
       shows the set that is not yet loaded, and a new commit is refused
       while it is set.
     - ``config``: staging writes after a commit and before the frame
       start; ``axil``: commit while pending returns SLVERR.
   * - S2
     - A core reset released inside a pilot block made the correlator take
       the block's tail for a whole block, or misaligned every later block.
     - high
     - After a core reset the input stage first waits for a data sample,
       then takes the next pilot as chip 0, and drops data until that block
       has been correlated.
     - ``core_reset``: a reset released with 12 pilots of a block left.
   * - S3
     - The plan did not say what a core reset alone does to the core's
       shadow copies, so later frames could run with defaults while software
       read back its own values.
     - medium
     - The committed set lives in the fabric domain, and the core loads it
       when its reset ends.
     - ``config``: a core reset alone after a commit.
   * - S4
     - An asynchronous assertion of a reset cleared port handshakes and
       crossing registers at any time in the cycle, inside the neighbours'
       timing budgets.
     - high
     - Both resets are synchronized on assertion as well as release and act
       synchronously everywhere. The minimum reset length covers the two
       synchronizer stages.
     - Bench port checks in every run; the crossings check of the sign-off
       command.
   * - S5
     - A frame start flagged on a data symbol between pilot blocks changed
       the search and LLR values but not the tables.
     - medium
     - A frame starts only at the first pilot of a block. F on any other
       sample is ignored and sets ``FLAG_MISPLACED``.
     - ``pilot_faults``: F on a data symbol and on a later pilot.

Review of the changes after trial synthesis
-------------------------------------------

The changes that trial synthesis and placement brought (a four-stage phase
detector, the design's size and outline, synchronized reset assertion, new
defaults, the commit rules and the buffer's half-word rule) were reviewed
again by a reader who had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With synchronous resets, a register behind a clock gate whose enable
       is low sees no clock edge during a reset, so a staging register
       written before a fabric reset would keep its value.
     - high
     - Already so in the design: every gate of registers with a reset value
       takes its domain's reset into its enable. The specification now says
       so (Clocks).
     - ``fabric_reset`` and ``core_reset``: resets at the minimum length
       after non-default values, read back and compared with the model.
   * - T2
     - The loop integrated the own channel's static phase after every core
       reset: at ki = 14 and a channel phase of 170 degrees the NCO drifted
       up to 7.9 degrees an epoch for about 25 blocks.
     - medium
     - The first complete block after a core reset sets the phase reference:
       its whole error goes to the phase and none to the frequency
       (specification, Phase tracker).
     - ``config``: a core reset with a static channel phase, with the
       frequency checked after the first block by the case generator.
   * - T3
     - The register map gave STATUS a reset value of 0, while a fabric reset
       alone sets ``COMMIT_PENDING``, and the value after both resets
       depended on which reset ended first.
     - medium
     - The interface gives both values. When the resets overlap the core's
       load at the end of its reset clears the bit whichever ends first.
     - ``resets_together``: both resets swept over the cycles of a commit
       and a STATUS read; ``fabric_reset``.
   * - T4
     - The specification's sizes and floorplan table still gave the
       31,000-cell estimate and the 1,790 x 1,193 um outline.
     - medium
     - Sizes, outline and macro positions are derived from the frozen
       netlist with scan flops counted (specification, Sizes and margins
       and Floorplan).
     - The floorplan check in CI, which compares the placed macros,
       outline and utilization with the targets.
   * - T5
     - The pre-stage keeps up with four-cycle symbols, which the throughput
       requirement does not ask for, and costs about a third of the die.
       At four-cycle symbols the list store is busy 16 cycles of 16.
     - medium
     - Accepted and first left open. Done at closure: the pre-stage starts
       a symbol every 8 cycles, with two symbols in flight (rows C1 to C5
       and D1 to D5 below).
     - The closure record of the runs (trial synthesis before and after),
       and ``short_symbols``.
   * - T6
     - A frame start that loads a new pilot spacing set
       ``SPACING_MISMATCH`` although the front end kept the old spacing.
     - low
     - Already so in the design: the comparison uses the spacing in force
       before the load. The specification now says so.
     - ``pilot_faults`` and ``config``.
   * - T7
     - A stream that stops after an odd number of data samples keeps its
       last symbol in the input stage.
     - low
     - Not changed: a stream of pilot-framed data goes on, and the next
       data sample or block end releases the symbol. The specification and
       the integration notes state it.
     - None; stated behaviour.
   * - T8
     - A valid output stays high for the two synchronizer cycles after a
       reset pin falls.
     - low
     - Not changed, since assertion is synchronized to keep the ports timed
       (S4). The integration notes ask for the neighbours' resets to last at
       least as long.
     - Bench port checks, which allow the two cycles.

Review of the closure revision
------------------------------

The closure revision sets four lanes, starts a pre-stage symbol every
P = 8 cycles with two symbols in flight, and lets list-store reads go before
writes. Rows C1 to C5 are the findings of the plan's own reading of the
revision. Rows D1 to D5 come from a reader who had only the requirements and
the specification. Where the design already behaved as the fix asks and
only the specification was silent, the fix says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Four lanes change the expected outputs: under a slice a0 = 0 they
       issue own points 0, 4, 8 and 12, where six lanes also issue 5, and
       first-level ranks 8 to 11 are now issued too. The cases were
       generated at six lanes. Six lanes were also asked for, for 8 cycles
       a symbol.
     - medium
     - The model runs at four lanes and every case is generated again. Six
       lanes are not kept: the requirements set the throughput at one
       symbol per 48/LANES cycles, accept four to eight lanes after trial
       synthesis, and size the design nearest the 31,000-cell estimate,
       which four lanes are.
     - Every bench run bit-exact at four lanes; ``workload`` prints
       ``FIGURE cycles_per_symbol 12``.
   * - C2
     - The first build's placed timing called for five RTL fixes and 1.9%
       more cell area after its trial synthesis, so an outline frozen at a
       trial synthesis of the new pre-stage could be overfilled by the next
       timing fix.
     - medium
     - Setup is closed on a trial placement of the changed RTL, then the RTL
       is frozen and the outline derived.
     - The closure record of the runs: trial layout of 4d04c4d routed at
       +0.051 ns setup, before the freeze commit.
   * - C3
     - With writes first, a full list store never drains: release
       ``m_axis_tready`` after all 128 slots fill while symbols run at
       eight cycles, and each write lands on the pair that the next read
       needs, so the store stays at 126 of 128.
     - medium
     - Reads go first on a pair (specification, List store).
     - ``backpressure``: fills the store, releases the output with 8-cycle
       symbols at the input, and checks bit-exact that 200 words come
       faster than one per 6 cycles and that a later 640-cycle stall is
       absorbed. It fails on the write-first rule (7.71 cycles a word).
   * - C4
     - From the buffer read to order[0] the pre-stage takes at least 12
       cycles, so a pre-stage holding one symbol at a time misses P = 8.
     - medium
     - P is the initiation interval: two symbols in flight, a result
       register in the issue controller, latency 13 cycles (specification,
       Search and Latency and rate budgets).
     - ``short_symbols``: 8-cycle symbols back to back at one sample a
       cycle, ``FIGURE short_cycles_per_symbol 8.000``; it reads 9.000 and
       fails with a period of 9.
   * - C5
     - The outline guide started above 56%: a saving of 150,000 um^2 gives
       a core of 1,946 x 1,297 um, not the 1,930 x 1,290 um quoted.
     - low
     - The outline is derived from the frozen netlist, not from the guide.
     - Specification, Sizes and margins; the floorplan check (56.08%,
       within 0.5 points).
   * - D1
     - With two symbols in flight across an epoch boundary, a result
       register holding only the order, slices and count would detect the
       older symbol with the newer symbol's sample, tables, R0 or frame
       flag.
     - high
     - Already so in the design: each symbol carries its sample, table set
       and frame flag through the pre-stage into the result register. The
       specification now says so (Search).
     - ``workload`` (12-cycle symbols with the buffer full, so that every
       epoch boundary is crossed with two symbols in flight), ``random``
       and ``random2``, bit-exact.
   * - D2
     - "Until the search moves on" was undefined with three symbols in
       flight: a set released when the next epoch's symbol enters the
       pre-stage would be rebuilt while the older symbol's lanes still
       read it.
     - high
     - Already so in the design: a set is released once a symbol of the
       next epoch has been taken and no symbol of its epoch remains in the
       pre-stage, the result register or the lanes. The specification now
       says so (Search).
     - ``workload``, ``random``, ``random2`` and ``pilot_faults`` (short
       gaps between blocks), bit-exact.
   * - D3
     - The rule for taking a symbol was not stated. Taken every 8 cycles
       regardless, a finished order is overwritten while the issue
       controller runs 12-cycle symbols; taken only after the previous
       order is copied, the rate falls to 13 cycles a symbol.
     - high
     - Already so in the design: the pre-stage takes the next symbol as its
       last pair leaves the first stage, every stage holds while a finished
       order waits and would be overwritten, and a symbol is taken only with
       a list-store slot reserved. The specification now states the rule.
     - ``workload`` (12.00 cycles a symbol), ``short_symbols`` (8.000),
       ``random`` and ``random2`` (random ready gaps) and ``backpressure``
       (short stalls at successive offsets), bit-exact.
   * - D4
     - The holding register between the list and the store was not
       specified. With reads first a write waits up to four cycles, so it
       can end in the same cycle as the next list at the earliest.
     - medium
     - Already so in the design: the snapshot register takes the list in the
       symbol's last insertion cycle, and a write ends at most eight cycles
       later, when the next list can be complete at the earliest. The
       specification now says so (List insertion and List store).
     - ``backpressure``: the store drains at 8-cycle symbols, where every
       write waits behind a read, bit-exact.
   * - D5
     - The pre-stage's latency (13 cycles) is longer than the minimum core
       reset (8 core cycles), so a pre-stage cleared by draining would let
       a symbol taken before the reset come out after it.
     - low
     - Already so in the design: every valid flag of the pre-stage, the
       result register and the lanes clears in the first cycle of the
       synchronized reset. The specification now says so (Resets).
     - ``core_reset``: minimum-length core resets at 16 successive offsets
       in full-rate traffic, bit-exact.


Review of the stream end
------------------------

Release 1.1 adds the end of a stream (specification, End of a stream) as an
ECO on the routed design of release 1.0. Rows E1 to E5 are the findings of
the plan's own reading, traced by hand against the 1.0 RTL before the change
was designed. The design answers E1 and E3 with a padded-word record beside
the marker queue rather than a marker in it, so the queue holds only epoch
markers as in 1.0. Rows F1 to F8 come from one reviewer who had only the
requirements, the specification and the RTL patch. That reading was of the
patch's first version, and F1 and F2 were already fixed in the version that
was released. Every new case runs in the patched copy's ``stream_end`` run,
which is named with the case below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An end flushed as at a block end pushes a marker at word w + 1, and the
       next stream's first block end pushes a second one there. The reader
       pops one, the next stream loses its frame start, and at its third
       block end the input stage waits for ever.
     - high
     - The end pushes no marker. Its pad goes into a record of its own, which
       the reader checks beside the next epoch marker, so a block end after
       an end pushes its marker as in 1.0.
     - ``stream_end``: ends after 1 to 16 data samples, each followed at once
       by a new block, and an end during a paused pilot block resumed over
       four block ends, bit-exact.
   * - E2
     - An end with nothing held (an even count, a second end, or an end just
       after a core reset) opens a phantom epoch, and the rest of the stream
       uses the wrong table set.
     - high
     - An end with no sample waiting changes nothing: no write, no marker
       and no change to the free count.
     - ``stream_end``: ends with nothing accepted, after an even count, twice
       in a row and during the start after a core reset, then the stream
       resumes, bit-exact.
   * - E3
     - Ends are unbounded. With the decoder stalled, a fifth marker
       overwrites the queue's head, and an extra soft-bit word comes out.
     - high
     - One padded word is recorded at a time. A later request stays armed,
       with ``END_ARMED`` set, until the reader has passed the recorded word.
     - ``stream_end``: repeated ends with the decoder held until the list
       store and buffer are full, and an end behind an unread padded word, no
       word lost or added. ``ebuf_tb``: an end at the last free slot, with a
       monitor on the free count.
   * - E4
     - A command is not ordered with the samples. The last sample, accepted
       as the command reaches the core or waiting at a stalled port, reaches
       the buffer after the flush and is held.
     - high
     - The request fires only in a cycle where ``s_axis_tvalid`` is low, the
       input register holds no sample and neither derotator stage holds a
       data sample or a block end.
     - ``stream_end``: the end write swept from 9 cycles before to 6 cycles
       after the last accept, ending on a data sample, a frame-start pilot
       and a block's last pilot, and the last sample held at a stalled port
       with ``END_ARMED`` read as 1.
   * - E5
     - A new register behind a new clock gate changes the clock tree.
     - low
     - Every new register is on the plain core or fabric clock with a reset,
       and loads through a multiplexer. The synthesized netlist keeps 1.0's
       136 clock gates.
     - Sign-off of 1.1, frozen: the clock tree changes only by the new
       registers as sinks, which the configuration lists.
   * - F1
     - The patch's first version set the capability version to 2, which the
       interface did not state, so a bench written from it fails.
     - medium
     - The version stays 1, so that 1.0's register reads hold unchanged.
       Software tells the release from the chip's own identification.
     - ``axil``: CAPABILITY reads 0x0000_0104.
   * - F2
     - The request pulse lasts two core cycles. A second write whose pulse
       starts in the cycle of a fire armed a second end in the pulse's second
       cycle, and ``END_ARMED`` stayed set after the end.
     - medium
     - The request arms only in the first core cycle of its pulse.
     - ``stream_end``: a second end while armed, with ``END_ARMED`` read as 0
       once each end has taken effect. ``ebuf_tb``: the request against the
       busy inputs.
   * - F3
     - A fabric reset just after the write's handshake drops the response,
       yet the end is requested, which the text called abandoned.
     - medium
     - The specification and interface now state that a write whose address
       and data were taken requests the end, even if the reset drops its
       response.
     - ``stream_end``: a fabric reset swept over 17 offsets around an end
       write, with ``END_ARMED`` checked after each.
   * - F4
     - The bound from the end to the last word left out the table wait of an
       epoch's first symbol and the symbols already in the search, and its
       latency was not given.
     - medium
     - The bound counts every soft-bit word still to come and takes
       L = 94 cycles, the latency of an epoch's first symbol.
     - ``stream_end``: every end is checked against 7 + 12 W + 94 cycles from
       its handshake; the worst seen was 14,640 cycles for 1,313 words.
   * - F5
     - "Every data sample accepted" is searched, but samples accepted after a
       core reset before the first complete block are dropped.
     - low
     - The text now says every data sample that went to the buffer.
     - Text only.
   * - F6
     - STATUS after a fabric reset alone reads 0x0000_0003, not 0x0000_0001,
       when an end request is still armed.
     - low
     - The interface now gives that case.
     - ``stream_end``: a fabric reset with an end armed.
   * - F7
     - The 10-bit padded-word register has a load enable and no clock gate,
       against the rule of the specification's Clocks section.
     - low
     - The rule now states that control registers with a reset value load
       through a multiplexer on the ungated clock, as 1.0's buffer counters
       do.
     - Text only.
   * - F8
     - Outside the change: the status clear is also a one-fabric-cycle
       pulse. An event that sets a sticky bit in its first core cycle is
       cleared in the second, against the interface's rule that a clear in
       the cycle of an event leaves the bit set.
     - medium
     - Not fixed in 1.1, which keeps 1.0's logic outside the stream end.
       Fixed in release 1.2 (review of release 1.2 below).
     - In 1.1, none. In 1.2, ``pilot_faults`` (its status-clear part).

Review of release 1.2
---------------------

Release 1.2 fixes F8 and adds spare cells, as an ECO on the routed design of
release 1.1. Rows G1 to G5 are the findings of the plan's own reading of
the change before it was built. Rows G6 to G17 come from one reviewer who
had only the requirements, the specification (with its new Spare cells
section) and the RTL patch. The reviewer simulated the patched input stage
and register file with its own stand-ins for the package and clock gate,
and computed the grid's reach from the specification's text. Sign-off
checks named below are those of ``signoff/spume_msd_spares.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With spares kept out of the slice columns, about 41% of the lane
       area and the middle of the insertion area are over 150 um from a
       cluster.
     - high
     - Clusters take free sites inside the lane and insertion columns,
       between the sliced registers.
     - ``make spares-report`` on the 1.2 layout: farthest standard cell
       within 150 um; the final stage's slice report (0 of 1,253 outside).
   * - G2
     - The ``[frozen]`` clock tree lists every clock pin and its driver, so
       the tied-low spare flip-flops and the clear's new register are new
       entries, and with no exception the check fails.
     - high
     - ``except`` lists ``spare_*`` and ``u_input.status_clear_seen*`` with
       a reason.
     - ``frozen``. A trial without the exceptions failed clock_tree with
       107 added spare flip-flops.
   * - G3
     - The floorplan check passes only when every cell with a scan input is
       stitched, and 1.2 would read 6,302 of 6,409.
     - medium
     - The scan balance counts spare flip-flops apart, and a new result
       fails on a spare that is on a chain.
     - ``make spares-check-floorplan``; seen to fail with one design flop
       left off its chain and with a spare put on a chain.
   * - G4
     - ``[frozen]`` ``layers`` names the layers that stay unchanged, so a
       later metal-only fix that lists its rewired layers there fails.
     - medium
     - The integration notes say that a metal-only fix keeps
       ``base_layers`` and ``placement`` and lists under ``layers`` only
       what must stay untouched.
     - Text only.
   * - G5
     - "Nearest leaf of flip-flops" can take a gated leaf or the other
       clock's leaf.
     - low
     - The stage takes only leaves of the register's own root (clock port
       or clock gate) whose sinks are all flip-flops, and the integration
       notes state the rule.
     - The stage's report: each new register on a ``core_clk`` leaf within
       45 um of its buffer; ``clocks`` and ``slack``.
   * - G6
     - The new path from ``status_clear`` to ``status_clear_seen`` crosses
       from the fabric tree to the core tree through one gate. A hold miss
       would capture the clear early and lose it, a setup miss would bring
       F8 back.
     - medium
     - The two clocks are timed as synchronous, so the path is repaired and
       signed off like any other; the buffers that the stage puts on the
       long new loads add delay to it.
     - ``slack`` at both corners. On the flow's final database the four
       paths have hold slack of +0.234 to +0.301 ns at the fast corner and
       setup slack of +4.57 ns or more at the slow corner.
   * - G7
     - The interface's "the first cycle in which the core sees the write"
       and "an event comes in the cycle after its sample" can each be read
       one edge late.
     - low
     - The interface now also counts in edges from the edge that takes the
       write, with the core-reset case.
     - Text; ``pilot_faults`` checks samples on both sides of that edge.
   * - G8
     - CAPABILITY still reads version 1, so software cannot tell 1.2 from
       1.1.
     - low
     - Not changed in 1.2. Fixed in 1.3, whose REVISION field in bits 7:4
       reads 3 (rows H1 to H6).
     - 1.3: the bench reads CAPABILITY in every run, as a word and by
       field; the ``revision_rtl`` fault.
   * - G9
     - The specification does not say whether the four new flops are scan
       flops on a chain.
     - low
     - They are scan flops, stitched into the chains by the stage.
     - ``make spares-check-floorplan`` (6,302 of 6,302 on 8 chains) and
       ``make spares-scan-shift``.
   * - G10
     - The grid as written has no row on the upper edge, and its count of
       88 centres cannot be reproduced.
     - medium
     - The specification now gives the grid as built: eleven rows, the last
       on the upper edge, centres moved in to 40 um from the east and west
       edges.
     - ``make spares-plan`` reports 88 centres; ``make spares-report``.
   * - G11
     - "Within 150 um of a cluster" does not say where a cluster is, and a
       cell may be farther from the spare of the function it needs.
     - medium
     - The specification defines a cluster's place and the cells counted
       (every standard cell of the final layout) and states the cluster's
       spread of about 20 um. The reach to each function is measured from
       1.3 on (row H2); on 1.2 it is over 150 um for three functions.
     - ``make spares-report``.
   * - G12
     - The spare flip-flop's reset is tied low and the cluster has no
       tie-high, so a user who connects only clock and data gets a flop
       stuck at 0.
     - medium
     - The integration notes give the steps to use a spare flip-flop,
       ``RESET_B`` driven high from a cluster inverter on the tie net or a
       nearby design tie-high.
     - Text only; no metal-only fix was tried.
   * - G13
     - Clocking, load enable, scan stitching and the checks are unspecified
       for a spare put into use.
     - medium
     - The integration notes give the clock rule, the multiplexer hold
       path, the stitching, the lockup rule and how each check takes unused
       spares.
     - Text; ``clocks``, ``constrained``, ``structure`` and ``frozen`` pass
       with the 107 unused spare flip-flops.
   * - G14
     - One flip-flop, one XNOR and one AND-OR gate a cluster do not cover a
       fix the size of 1.1's.
     - low
     - The specification states the size of fix that a cluster serves.
     - Text only.
   * - G15
     - A used spare keeps its name; dont_touch is not in the hand-off DEF
       or netlist.
     - low
     - The specification defines an unused spare by its tie net, and the
       integration notes say to set dont_touch again.
     - Text only.
   * - G16
     - The clear's cells need the same free sites beside the input stage as
       the doubled clusters, and free sites can lie under Metal1 signal
       wires.
     - low
     - The spares are placed first and the clear's cells are legalized
       around them; the reach counts the cells of the final layout.
       Clusters take sites that no Metal1 signal wire crosses where they
       can, which cut the 1.1 nets that the router moved from 668 to 363.
     - The stage's report; ``placement``; ``make spares-report``.
   * - G17
     - No antenna diode is spare.
     - low
     - Not changed; the integration notes say a long new route is mended by
       a layer change.
     - None.

Release 1.3
-----------

Release 1.3 adds the REVISION field to CAPABILITY as a metal-only fix of
the routed 1.2 layout, made of 1.2's spares (specification, Revision field
in metal). Rows H1 to H6 are the findings of the plan's own reading of the
change before it was built. Rows J1 to J12 come from one reviewer who had
only the requirements, the specification, the interface and the change
(patches, plan of spare connections, stage scripts and sign-off
configuration). The reviewer derived the fix's function from the plan and
ran the bench on four hand-made RTL mutants. Sign-off checks named below
are those of ``signoff/spume_msd_revision.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - One copy of a cluster's mix (9 logic cells, tie-low only) is used up
       by an address-0 decode and the two bits that read 1, and cannot
       also give a field that a later fix re-values in Metal1 and Metal2.
     - medium
     - No such promise is made. The fix reads 1.2's own address-0 decode
       (``_009281_``) and read handshake (``net14044``), so it takes five
       spares of cluster c084, and the specification counts them.
     - The connect stage's list of spares used; ``frozen``; ``equiv``
       against the synthesized 1.3 RTL.
   * - H2
     - The reach to each function can already be over 150 um on 1.2, whose
       report measured only to cluster centres.
     - medium
     - The spare report gives each function's reach from its nearest
       unused spare, with a committed baseline of 1.2, and fails where a
       function is over 150 um and worse than on 1.2. On 1.2 the flip-flop
       (184 um), multiplexer (161 um) and inverter (159 um) are over 150 um
       already, a weakness of 1.2's plan. Both of c084's multiplexers would
       have taken the multiplexer's reach to 192 um, so the fix uses NOR
       gates and inverters.
     - ``make revision-report``; ``make check-revision-report`` fails the
       report with the NAND gates near the register file marked as used.
   * - H3
     - The address inputs' minimum input delay is 0, so hold on the new
       path rests on its own delay, in both modes.
     - medium
     - The new gates follow the 1.2 decode and handshake gates, and each
       choice of spares was timed at both corners in both modes on 1.2's
       parasitics before routing (0.167 ns at the fast corner with the new
       nets unwired). c084's two other inverters stay free as the only
       delay mend.
     - ``make revision-time``; ``slack`` at the fast corner in both modes.
   * - H4
     - A driver that compares the whole CAPABILITY word rejects
       0x0000_0134.
     - low
     - The specification and interface say that software compares only the
       defined fields, because bits 7:4 read 0 before 1.3.
     - The bench reads the word and each field in every run.
   * - H5
     - A tapped net that is routed again whole loses its Via4 or Metal5
       shapes and fails ``layers``, and a branch that reaches its driver
       only through Metal5 can break an antenna rule.
     - low
     - Both tapped nets keep their 1.2 wiring and gain a branch from their
       driver's pin, which the branch reaches on Metal1. A net that loses
       a pin is routed again only if it has nothing on Metal5 or above, or
       the stage stops.
     - ``frozen`` (``layers``: Via4, Metal5, TopVia1, TopMetal1) and
       ``antenna``; the GDS comparison lists Metal1 to Metal4 and Via1 to
       Via3 as the only changed layers.
   * - H6
     - REVISION values defined one by one leave a later value undefined to
       a 1.3 driver.
     - low
     - REVISION never decreases from one release to the next, 3 or more
       means that both features are present, and 1 and 2 are not used.
     - Text; the bench checks 3.
   * - J1
     - A fix that drops the read handshake, so that the field loads on
       every cycle with address 0, passes the bench: the bench never
       changes the read address or offers a read while read data waits.
     - medium
     - The bench drives random read addresses, 0 among them, while no read
       is offered and while read data waits, and the port rules hold read
       data stable while ``s_axil_rvalid`` is high. The specification gives
       each tapped net's function.
     - The bench; the reviewer's mutant now fails. ``equiv`` against the
       synthesized 1.3 RTL.
   * - J2
     - Routes of the scratch copy are not confined to the region whose
       1.2 wiring is held, so a detour could overlap 1.2 wires.
     - medium
     - The route stage writes the region, and the splice fails on a route
       point outside it. Obstructions round the region were tried first,
       and dropped: they overlap held wires and pins and filled the
       scratch copy's report with false shorts.
     - The splice, seen to fail with a smaller region; the final stage's
       DRC of the spliced layout.
   * - J3
     - Opens are not checked before sign-off, and the scratch route's own
       DRC report holds false shorts where a tapped net's held shapes meet.
     - medium
     - The final stage also counts opens and dead ends of the spliced
       layout and fails on any.
     - The final stage, seen to fail (13 faults) with one segment of a new
       net removed; ``routing`` and ``lvs``.
   * - J4
     - "REVISION only increases" does not fit releases 1.0 to 1.2 all
       reading 0, leaves 1 and 2 undefined, and the claim that re-valuing
       the field needs new gates is wrong for a value of 4.
     - medium
     - REVISION never decreases and rises in a release that adds a visible
       feature; 1 and 2 are unused. The specification says how the gates
       can be moved to re-value the field.
     - Text only.
   * - J5
     - A core that loads a commit taken at the end of a core reset one
       cycle late passes the bench.
     - low
     - The core-reset run offers samples right after the reset, with a
       committed set that changes the soft bits.
     - The bench; the reviewer's mutant now fails.
   * - J6
     - The overflow count reads 0 when the congestion report is missing,
       and the DRC count was never seen to fail.
     - low
     - Global routing runs without allowed congestion, so it stops with an
       error where overflow remains. The final stage's DRC count failed
       the first splice (3 violations at a tap beside its 1.2 via).
     - The route stage; the run record.
   * - J7
     - ``layers`` leaves out TopVia2 and TopMetal2, the nets goal is a
       maximum only, and the netlist is not frozen.
     - low
     - ``layers`` adds both; the goal is exactly 11. The netlist stays
       unfrozen with its reason: the fix rewires spares and two register
       inputs, which ``equiv`` checks.
     - ``frozen``; ``goals``.
   * - J8
     - Timing before routing sees the changed nets with no wire, which is
       optimistic for setup, slew and capacitance, and 1.2 paths through
       the tapped nets are only reported.
     - low
     - Kept: hold is pessimistic there, setup has over 4 ns to spare on
       the new paths, and the routed layout is timed at sign-off. The stage
       now also fails on a fanout, slew or capacitance violation.
     - ``slack`` and ``electrical`` on 1.3.
   * - J9
     - The splice takes only the NETS section, not vias that the scratch
       copy may define.
     - low
     - The splice accepts only the technology's Via1 to Via3 cuts, so a
       generated via stops it.
     - The splice's layer and via check.
   * - J10
     - The connect stage does not check that a register input is on the
       net the plan expects before it moves.
     - low
     - The plan names the net each register input leaves, and the stage
       fails on another.
     - The connect stage, seen to fail with the nets of bits 4 and 5
       swapped.
   * - J11
     - The reach rule protects only functions already over 150 um.
     - low
     - Not changed: a function under 150 um on 1.2 that goes over it is
       worse than its baseline and fails too.
     - ``make revision-report``.
   * - J12
     - ``check-revision-cases`` writes under the project with an absolute
       build folder and reports a false stale case.
     - low
     - The target takes the folder's absolute path.
     - ``make check-revision-cases`` in CI.

Release 1.4
-----------

Rows K1 to K5 are the findings of the reading of the plan's section on
the 160 MHz speed grade, which one reviewer made with the requirements,
the proposed limits and the 1.3 project before the grade was built. Rows
L1 to L9 come from one reviewer who had only the requirements, the
specification and the 1.4 change (the commits after c3092ae and the
built layout's reports); nothing was run by that reviewer. Sign-off
checks named below are those of ``signoff/spume_msd_160.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A register added inside the pre-stage makes the stream-end latency
       98 cycles, where the bench allows 97 and 1.3 measures 97.
     - high
     - No RTL change: 1.4 is the 1.3 RTL, closed by synthesis and layout
       alone, so no cycle is added between the ports.
     - ``bench`` (stream-end run, word latency 97 on 1.4); ``equiv``
       against the 1.3 RTL; ``make grade-equiv`` in CI.
   * - K2
     - The lock does not hold the 1.4 design description's bench entry,
       so one that drops a run still passes ``lock``.
     - medium
     - The 1.4 description is written from the 1.3 copy's by changing the
       two clocks' periods and targets only.
     - ``make check-grade-description`` in ``make signoff`` and CI; it
       fails on copies with a plusargs entry removed, the bench's seconds
       changed and ``fabric_clk`` at 12 ns (``check-grade-description-fails``).
   * - K3
     - The fixed outline leaves the netlist 1.2% more area than 1.3's, and
       mapping for delay spends more.
     - medium
     - Synthesis aims at 6.8 ns with high effort, within the range;
       layout closes 6.25 ns.
     - The floorplan check on 1.4 (55.92% at the start); the trial record
       (``runs/13_grade.rst``) with the area of every synthesis tried.
   * - K4
     - A LEF comparison script would copy a sign-off check.
     - low
     - ``[frozen]`` from the 1.3 final DEF keeps ports, pins, pin order,
       outline and the TopMetal1, TopVia2 and TopMetal2 layers. No LEF
       script.
     - ``frozen``. Its first run failed pins and pin order, since the pin
       placer followed the new netlist; the grade now places 1.3's pins
       (``check-grade-pins``).
   * - K5
     - The memory reads and the soft-bit port have about 0.2 ns at
       6.25 ns.
     - medium
     - Capture registers sit at the memory pins, and those of a memory
       whose reads keep under 0.1 ns get a clock buffer of their own on
       each leaf, so that the memory's clock is ahead of theirs after the
       derates. The soft-bit registers stay at the east pins.
     - ``slack``; ``make grade-port-timing``; the trial record's SRAM and
       port groups; ``cts/reports/memory_clock.rpt``.
   * - L1
     - The description check rebuilt its expectation with the writer's own
       function, so a fault in the writer passed both, and the periods came
       from the makefile, not the locked limits.
     - medium
     - The check compares the 1.4 description with the 1.3 copy's
       directly, allows only the clocks' periods and targets to differ,
       and takes those from the locked limits.
     - ``check-grade-description-fails``, three damaged copies.
   * - L2
     - Nothing checked that the 1.0 to 1.3 final DEFs stay those of 1.3.
     - medium
     - ``runs/release_1.3_defs.sha256`` holds their hashes from 783854b,
       and ``check-release-defs`` compares them in ``make signoff``.
     - ``make check-release-defs``, seen to fail with one hash changed.
   * - L3
     - A ``GRADE_SETTINGS`` variable in the caller's environment would have
       built 1.0 to 1.3 with the grade's settings.
     - medium
     - The makefile unexports it; only the grade's recipes set it.
     - The 1.0 to 1.3 DEFs of ``check-release-defs``.
   * - L4
     - The clock-tree stamp of 1.4 lacked the capture-clock script, and
       other stamps some options and report scripts.
     - medium
     - The stamps name them, the spare plan's full options and the
       synthesis thread count.
     - ``make -n`` after a change of each.
   * - L5
     - CI ran no bench of the 1.4 description.
     - medium
     - ``make grade-bench`` is in CI.
     - CI.
   * - L6
     - The capture-clock stage went on where a read missed after its last
       stage, and reported no hold into the delayed registers.
     - low
     - The stage stops on a read that still misses and reports hold into
       the capture registers.
     - ``cts/reports/memory_clock.rpt``; ``slack`` on the final layout.
   * - L7
     - The placed utilization was checked only at placement, before the
       tree, repairs and spares.
     - low
     - ``make grade-check-floorplan-final`` checks it on the final layout.
     - ``make grade-signoff``.
   * - L8
     - The spare reach is measured over logic cells, without ties and
       antenna diodes, where the plan said every standard cell.
     - low
     - The specification and README say logic cells.
     - ``make grade-spare-report``.
   * - L9
     - The specification did not say that the reset inputs' delay bound
       follows the period (6.25 ns in 1.4), nor what the read budget of
       the latency table becomes; the README and integration notes had
       nothing on 1.4 yet.
     - low
     - Written in the specification's section on the grade, the README and
       the integration notes.
     - Reading.

Test update after release 1.4
-----------------------------

Rows M1 to M5 are the findings of the reading of the plan for closing the
test weaknesses that release 1.3 listed, made with the requirements, the
plan and the project before any test was written. Rows N1 to N4 come from
one reviewer who had only the requirements, the specification, the
interface and the bench changes, and who ran broken copies of the RTL
against the changed bench. The proofs named below run with ``make formal``
and their broken copies with ``make formal-broken``; the bench's broken
copies run with ``make bench-broken``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A unit proof that assumes only the interface's rules is false at
       its unit: the table builder's start claim fails at depth 2 with the
       tracker's ``loop_valid`` free, and the derotator's reset claims fail
       with ``sample_valid`` free.
     - high
     - Every assumption on a unit's input is proved as an assertion on the
       units that drive it, down to the pins; at the pins only the port
       and reset rules of the interface are assumed (reset length,
       ``test_mode`` static, ``scan_en`` held at 0).
     - ``make formal``; each discharging task fails on a broken copy of
       its driver (``make formal-broken``).
   * - M2
     - The kit's clock-gate cell is modelled with primitives that the
       prover cannot read, and a black box would leave every gated
       register free to load.
     - medium
     - A model for the proofs only: a latch open while the clock is low,
       ANDed with the clock, with multiclock on.
     - ``make formal-clock-gate`` matches it with the kit cell over 20,000
       random cycles; it fails with the latch open while the clock is high.
   * - M3
     - Bounded checks cannot reach the states involved (512 cycles to fill
       the list store, 1,024 buffered samples, 2^24 phase values), and one
       copy of the list store cannot state that two bits are never used.
     - medium
     - k-induction with strengthening invariants only; two copies of the
       list store, the insertion and the search unit, with the index bits
       free in each copy.
     - ``make formal``: every task decided.
   * - M4
     - New sequences move recorded bench figures, so the record check
       would fail on all five configurations.
     - medium
     - The workload, short-symbol and stream-end stimulus and the common
       start-up stay as they were; a figure that still moves is recorded
       again before the fresh-clone run.
     - The record check of the fresh clone's ``make signoff``; no bench
       figure moved.
   * - M5
     - The write-phase survivor of the third draw was thought to move only
       the timing of ``s_axis_tready`` and ``m_axis_tvalid``, which the
       interface leaves free.
     - low
     - Run with the mutant on first, comparing only specified results.
       The first list after every core reset then lacks its fourth word,
       which a specified word shows after a long segment.
     - ``core_reset`` (1.3 bench); the third draw catches the mutant there.
   * - N1
     - The commits on edges R-1 to R+3 of a core reset changed only the
       LLR scale, so a core that loaded the ring ratio, loop gains or
       initial radius in the second cycle after the reset, or a commit on
       R that kept the old fields but the scale, passed the bench.
     - medium
     - Each of these commits also changes the ring ratio and initial
       radius, and those on edges R-1 to R+3 the pilot spacing, so that
       these fields differ between the set loaded as the reset ends and
       the set that waits for the frame start. The loop gains are left:
       the first block after a core reset does not use them and the next
       frame start reloads them, so no word can show them (listed as
       open).
     - ``core_reset`` (1.3 bench); the reviewer's three copies in
       ``make bench-broken``.
   * - N2
     - The broken copy of the list store's write phase failed the bench at
       the first word of four runs, because the bench's memories start at
       zero, so it did not show the new long-segment check.
     - medium
     - ``make bench-broken`` also runs that copy's ``core_reset`` run from
       memories of all ones and requires the empty-list word after the
       long segment.
     - ``make bench-broken``.
   * - N3
     - The 1.2 bench already failed a copy whose status clear acts a fabric
       cycle late, through its calibration check and the fabric-reset
       clears, so that weakness was narrower than the 1.2 record said.
     - low
     - The new edge checks are kept as a direct test of the interface's
       rule counted in edges; the record says what was open before.
     - ``pilot_faults`` (1.2 on); ``make bench-broken``.
   * - N4
     - The records of 1.2 and 1.3 still list the three bench weaknesses as
       open, and give the status-clear part as 224 checks.
     - low
     - The record of the test update supersedes them with the figures
       before and after; the README's weakness lists are brought up to
       date.
     - Reading.

Release 1.5
-----------

Rows P1 to P4 are the findings of the reading of the plan for the
low-power release, made with the requirements and the plan before any
layout. Rows Q1 to Q8 come from one reviewer who had only the
requirements, the specification and the 1.5 plan. That reading was made
after the first trial layouts of 1.5 had run, and its findings were
answered before the release's own layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clock slew limit of 0.25 ns admits about 162 ps at the typical
       corner on a ``sg13g2_buf_2`` leaf with eight flip-flops and about
       50 fF of wire, over the sign-off's 150 ps clock pin limit.
     - high
     - The 1.5 constraints set ``set_max_transition -clock_path 0.20`` in
       both modes, and the tree is built to it at the slow corner.
     - ``make low-power-clock-slew`` (every clock tree pin, three corners,
       two modes), seen to fail by ``make check-clock-slew-fails``; the
       sign-off's ``clocks`` check.
   * - P2
     - The floorplan check bounds the starting utilization from below as
       well, so a netlist 2% smaller starts at 55.38% and fails it.
     - high
     - The 1.4 area window stays (829,887 to 854,109 um\ :sup:`2` with
       scan flip-flops), and the floorplan check is not changed.
     - ``low-power-check-floorplan``, in CI and in ``make signoff``.
   * - P3
     - A 10% goal needs 4.6 mW, and the known levers give 2.5 to 3 mW.
     - high
     - The goal is 43.4 mW, 5% below 1.3, and the breakdown of the 1.3
       layout comes first.
     - The sign-off's power check and the ``power_mw`` goal;
       ``make revision-breakdown`` and ``make low-power-breakdown``.
   * - P4
     - A power-only enable survives every mutant that forces it, and CI
       ran no mutants for 1.5.
     - medium
     - CI runs coverage and mutants for 1.5. Every gate of the 1.5 patch
       opens exactly when its registers loaded before, and the hold
       multiplexer is gone, so forcing a gate open changes the register.
       Eight of the ten forced copies fail the bench. The other two, the
       distance limit's gates, change nothing at the ports because the
       search reads the limit only with ``done``; a proof by induction
       shows it. The reset terms of ``step`` and ``data_count`` are
       redundant in the same way and are listed.
     - ``low-power-bench`` in CI; ``make low-power-formal`` (the proofs
       of the touched units and ``limit_gates`` on the 1.5 sources) and
       ``make low-power-formal-broken``.
   * - Q1
     - The plan's own figures leave about 2.0 mW to come from the clock
       tree, whose floor at a fanout of 8 is about 789 leaves, and a tree
       held to 0.20 ns at the slow corner may need stronger cells than
       1.3's.
     - medium
     - The breakdown was measured first, and the 1.3 tree was checked
       against 0.20 ns (0.255 ns at the slow corner on the fabric_clk
       delay chain). The new tree alone saved 1.2 mW, and the rest was
       found in the registers that hold through a multiplexer.
     - ``make clock-slew-baseline``; the runs record of release 1.5.
   * - Q2
     - A pin that meets 0.20 ns at the slow corner can miss 150 ps at the
       typical corner where a long wire scales less than a cell.
     - medium
     - The slew check reads the typical corner too, and the sign-off's
       ``clocks`` check covers the register pins there.
     - ``make low-power-clock-slew``; the sign-off's ``clocks`` check.
   * - Q3
     - A spare flip-flop joined to a full leaf breaks the fanout limit of
       8, and a leaf sized just to its slew can miss it with the added
       pin and wire.
     - medium
     - Not answered in the layout: a metal fix that needs a spare
       flip-flop takes a leaf with room or buffers its own, as the
       integration notes say for 1.2. Listed as a weakness.
     - Listed in the README.
   * - Q4
     - Power recovery pushes many paths down to the 0.10 ns margin, and a
       two- or three-gate spare fix takes 0.07 to 0.11 ns even at the
       fast corner.
     - medium
     - The margin is a sign-off goal (``setup_slack_ns`` at least 0.10),
       recovery stops at 0.12 ns after the tree and the routed repair
       restores 0.13 ns. A trial spare fix on 1.5 was not timed; listed.
     - The sign-off's ``goals`` check.
   * - Q5
     - A new tree changes the clock insertion, which the chip sees at the
       sample and soft-bit ports although the macro's own port checks
       count from the mean arrival.
     - medium
     - The integration notes give the insertion and port timing of 1.3 and
       1.5 side by side at both corners, and say that the chip re-times
       with the 1.5 views.
     - ``low-power-port-timing``; the integration notes.
   * - Q6
     - The sign-off's own draw stands on its bar (17 of 20), and a patch
       that adds a power-only enable adds a mutant that cannot be killed.
     - high
     - The draw and coverage of the patched sources were run before any
       layout of them and gave 30 of 30, 17 of 20, 100% and 99.9%. The
       two enables that a mutant cannot show are proved changeless at the
       ports, and the README lists them with the two redundant reset
       terms, since a later draw may count them.
     - ``low-power-bench`` (lock, design, bench, coverage, mutants);
       ``make low-power-formal``.
   * - Q7
     - The placement lever names the radius broadcast to the lanes, but
       only the insertion reads the radius. The nets that switch every
       cycle are the residual broadcast and each lane's own-table entry.
     - low
     - The nets are taken from the measured breakdown, not from the plan.
     - ``make low-power-breakdown``.
   * - Q8
     - Without a patch the 1.5 checks in CI repeat those of 1.3, and CI
       gains a second full synthesis and placement with no time figure.
     - low
     - 1.5 has its own RTL, so its checks are not a repeat. CI time is
       measured on a clean clone and given in the record.
     - ``.ci/run``.

Reset-order fix (releases 1.4.1 and 1.5.1)
------------------------------------------

Rows R1 and R2 are the fault that releases 1.4.1 and 1.5.1 fix. Rows R3 to
R6 were found while the fix was made and laid out, by reading the fixed
logic against the interface and by the ECO's own runs. Row R7 was found
when a clean rebuild on another build machine failed the 1.5.1 sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fabric reset that takes effect one ``core_clk`` edge before the
       core reset ends leaves the old set in force and ``COMMIT_PENDING``
       set: the register file writes the defaults on the same edge as the
       core's last load, and the commit sequence misses the core reset.
     - high
     - The input stage reads the committed set as the defaults while the
       fabric reset is in effect, and the register file holds the commit
       sequence while the input stage has used nothing since its reset.
     - The bench's ``reset_order`` run (fabric reset from R + 1 to R - 30);
       the proof ``reset_pair`` (pair); the fault ``reset_fix_rtl`` of both
       configurations.
   * - R2
     - At power-up with the core reset first, the core keeps the committed
       registers' power-up value and ``COMMIT_PENDING`` is set after both
       resets.
     - high
     - A fabric reset that comes before the input stage's first data
       sample after a core reset pairs with it: the core loads the
       defaults while it is in effect.
     - ``reset_order`` (gaps of 2 to 12 cycles, and 200 idle cycles);
       ``reset_pair`` (pair).
   * - R3
     - A frame start on the edges between the fabric reset taking effect
       and the register file writing the defaults could load part of a
       set if only some fields read the defaults.
     - medium
     - Every field of the set reads the defaults under the same term.
     - ``commit_edges_tb`` (loads from F - 2 to F + 10, failing with one
       field left out); ``reset_pair`` (whole).
   * - R4
     - The pair's edge: a first data sample accepted on the edge on which
       the fabric reset takes effect gives the core the defaults but
       leaves ``COMMIT_PENDING`` set.
     - low
     - None in the logic; the interface's Resets section states the edge,
       and the next frame start loads the defaults again.
     - ``reset_order`` (first data sample from F - 2 to F + 6);
       ``reset_pair`` (alone).
   * - R5
     - The ECO's new gates hung on the synchronized resets' nets, and
       repair put fanout buffers in front of their old loads, so the
       reset-to-output paths grew by up to 0.71 ns.
     - medium
     - New loads on a net of the release with functional loads take a tap
       buffer beside the net's driver.
     - ``make reset-fix-port-timing`` and ``make
       grade-reset-fix-port-timing`` (outputs and input setup within
       0.07 and 0.03 ns of the release, run 52 and run 49); run 48.
   * - R6
     - The ECO stage stopped on global route overflow that belonged to the
       1.5 start's own routes, and its relief rounds rerouted nets of 1.5
       for it.
     - low
     - The stage counts only overflow above the start's, by gcell edge.
     - Run 48 (11 tracks of the start's own, none added) and run 52
       (6 tracks of the released 1.5's own, none added); the sign-off's
       ``routing`` check.
   * - R7
     - 1.5.1 was laid out on a 1.5 database that only build machines with
       AVX-512 gave: the spare plan's sort ran numpy's AVX-512 kernel
       there, which orders rows at equal distance from a cluster centre
       otherwise, and the layout that followed differed. Where 1.5
       rebuilt as released, 1.5.1's frozen check and the DEF record
       failed.
     - high
     - The spare plan runs numpy's x86-64-v3 kernels on every machine and
       stops where it cannot. 1.5.1 is the ECO on the released 1.5
       database, with its frozen exceptions, goals and record taken from
       it.
     - ``make check-spare-plans`` (in CI; fails with the earlier script
       on an AVX-512 machine); the 1.5.1 frozen check and ``make
       check-release-defs`` in runs 52 and 53.
