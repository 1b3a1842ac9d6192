Spume-MSD interface
===================

This is what you see at the ports and registers of ``spume_msd``. The
algorithm behind them, the word formats and the meaning of each register
value are in *Spume-MSD specification*.

Ports
-----

==================  =====  ======  ============  =====================================
Port                Dir    Width   Clock         Function
==================  =====  ======  ============  =====================================
core_clk            in     1                     core clock, 140 MHz
fabric_clk          in     1                     register clock, 70 MHz, edge-aligned
core_rst_n          in     1       async         core reset, active low
fabric_rst_n        in     1       async         register reset, active low
s_axis_tdata        in     32      core_clk      sample word
s_axis_tvalid       in     1       core_clk      sample valid
s_axis_tready       out    1       core_clk      sample ready
m_axis_tdata        out    32      core_clk      soft-bit word
m_axis_tvalid       out    1       core_clk      soft-bit valid
m_axis_tready       in     1       core_clk      soft-bit ready
s_axil_awaddr       in     8       fabric_clk    write address (byte)
s_axil_awvalid      in     1       fabric_clk
s_axil_awready      out    1       fabric_clk
s_axil_wdata        in     32      fabric_clk
s_axil_wstrb        in     4       fabric_clk
s_axil_wvalid       in     1       fabric_clk
s_axil_wready       out    1       fabric_clk
s_axil_bresp        out    2       fabric_clk    OKAY (0) or SLVERR (2)
s_axil_bvalid       out    1       fabric_clk
s_axil_bready       in     1       fabric_clk
s_axil_araddr       in     8       fabric_clk    read address (byte)
s_axil_arvalid      in     1       fabric_clk
s_axil_arready      out    1       fabric_clk
s_axil_rdata        out    32      fabric_clk
s_axil_rresp        out    2       fabric_clk    always OKAY
s_axil_rvalid       out    1       fabric_clk
s_axil_rready       in     1       fabric_clk
test_mode           in     1       static        0 in functional use
scan_en             in     1       both          scan shift enable, 0 in functional use
scan_in             in     8       both          scan chain inputs
scan_out            out    8       both          scan chain outputs
==================  =====  ======  ============  =====================================

``test_mode``, ``scan_en`` and ``scan_in`` must be held at 0 in functional
use. Before scan insertion ``scan_out`` is driven low.

Sample stream
-------------

The stream follows AXI4-Stream. A transfer takes place on a rising edge of
``core_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` may fall at any time, also while ``s_axis_tvalid`` is low,
and it does not depend combinationally on ``s_axis_tvalid``. It is low while
the core reset is in effect, and it is low at other times only for the waits
listed in the specification's input stage.

The front end sends each pilot block as 32 consecutive pilot samples (P = 1)
and at least one data sample between blocks. A frame starts with a pilot
block, and the front end sets F on the block's first pilot only.

Soft-bit stream
---------------

One soft-bit word leaves for each data symbol, in the order of the samples.
``m_axis_tvalid``, once high, stays high with ``m_axis_tdata`` unchanged
until the transfer, unless a core reset drops the word. ``m_axis_tready`` may
stay low for any time. The block then fills its list store and elastic buffer
and holds ``s_axis_tready`` low. No word is lost or repeated.

Register map
------------

Registers are 32 bits at byte addresses with bits 1:0 zero. Address bits
1:0 are ignored, so an access reaches the register of its word. Write
strobes select bytes. Bits not listed read as zero and ignore writes. An address not
listed reads as zero and ignores writes, with an OKAY response.

=======  ================  ======  ===========  ================================================
Address  Name              Access  Default      Fields
=======  ================  ======  ===========  ================================================
0x00     CAPABILITY        RO      0x0000_01RL  [3:0] LANES, [7:4] REVISION, [15:8] version (1)
0x04     COMMIT            WO      0            [0] write 1 to commit the staging registers,
                                                [1] STREAM_END, write 1 to end the stream
0x08     STATUS            RO/W1C  see text     [0] COMMIT_PENDING (RO), [1] END_ARMED (RO),
                                                [8] FLAG_MISPLACED, [9] SHORT_BLOCK,
                                                [10] EXTRA_PILOT, [11] SPACING_MISMATCH
                                                (sticky, write 1 to clear)
0x10     RING_RATIO        RW      1437         [11:0] rho = R1/R2, unsigned Q0.12
0x14     LOOP_GAIN         RW      0x0E02       [3:0] kp, [11:8] ki
0x18     PILOT_SPACING     RW      256          [15:0] data samples between pilot blocks
0x1C     INIT_RADIUS       RW      262143       [17:0] initial radius R0
0x20     LLR_SCALE         RW      4            [7:0] LLR scale g, unsigned Q2.6
=======  ================  ======  ===========  ================================================

In CAPABILITY, L stands for the value of LANES and R for REVISION, so the
register reads 0x0000_0134 from release 1.3 on and 0x0000_0104 in releases
1.0 to 1.2. Release 1.1 keeps the version at 1, so that its
register reads are those of release 1.0 wherever ``STREAM_END`` is not
written. In release 1.0, ``STREAM_END`` has no effect and ``END_ARMED``
reads 0. STATUS reads 0 after both
resets, in either order (see Resets), and 0x0000_0001 after a fabric reset
alone, because the defaults then wait to be loaded at the next frame start (0x0000_0003 if an end request had
reached the core and is still armed). Reads of 0x10 to 0x20 return
the staging registers, which is what software last wrote, not the set in
force. COMMIT reads as zero.

The sticky status bits are set in the core domain and cleared by a core
reset or by a write of 1 to the bit. The clear acts in exactly one
``core_clk`` cycle, the first in which the core sees the write. That cycle
begins at the rising edge on which the write's address and data are taken.
An event in that cycle or the next leaves its bit set, because the set wins
over the clear in every case. An event comes in the cycle after the sample
that causes it is accepted, so a sample accepted on the edge that takes the
write, or on the next ``core_clk`` edge, leaves its bit set. Counted in
edges, with E the edge that takes the write: a bit set at or before E is
clear after edge E + 1, and a sample accepted at E or later sets its bit.
If a core reset covers edge E + 1, the clear acts at E + 2 on bits that
the reset has already cleared. In releases 1.0
and 1.1 the clear also acts in the second ``core_clk`` cycle of the
``fabric_clk`` cycle and can clear an event of the first, which release 1.2
does not.

REVISION reads 3 in release 1.3. A value of 0 means any of releases 1.0 to
1.2, where you cannot assume that ``STREAM_END`` exists or that the status
clear acts in one ``core_clk`` cycle. A value of 3 or more means that both
are present. REVISION never decreases from one release to the next and
rises only in a release that adds a feature you can see, so a driver
written for release 1.3 accepts later releases. Values 1 and 2 are not
used. Bits 7:4 were
reserved and read 0 before release 1.3, so your driver must compare only
the defined fields of CAPABILITY (LANES, REVISION and the version), never
the whole word.

End of a stream
---------------

A stream that stops after an odd number of data samples since the last
pilot block leaves its last data sample waiting for a partner. Once the
front end has stopped, write 1 to ``STREAM_END``. The block then searches
every data sample that has gone to its buffer and sends its soft-bit word,
with no further sample at the input. ``END_ARMED`` reads 1 from the write until the
end takes effect, which is once ``s_axis_tvalid`` is low, the samples
already accepted have reached the elastic buffer, and the padded word of an
earlier end, if any, has been read. Poll ``END_ARMED`` or wait
for the soft-bit words; the specification's End of a stream gives the
longest time. An end with nothing waiting changes nothing, so you may write
``STREAM_END`` after every transmission.

Samples sent after an end continue the stream, as after a pause. To start
an unrelated transmission from a fresh phase reference, apply a core reset
once the last soft-bit word has left.

Requests that meet
------------------

The AXI4-Lite slave takes a write only when both the address and the data are
present. ``s_axil_awready`` and ``s_axil_wready`` rise together, in the cycle
after both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and only while
no write response is waiting. It takes a read when ``s_axil_arvalid`` is high
and no read data is waiting.

===========================================  =========================================
Case                                         Outcome
===========================================  =========================================
AW before W, or W before AW                  The first waits, with its ready low, until
                                             the other arrives. The write takes place
                                             once, when both are taken.
A read and a write of one address taken in   The read returns the value before the
the same cycle                               write.
A commit while COMMIT_PENDING is set         Refused with SLVERR; the committed set
                                             and the pending bit stay as they were.
A staging write while COMMIT_PENDING is set  Taken. It changes only the staging
                                             register, and reaches the core only with a
                                             later commit.
A staging write after a commit and before    As above: the frame uses the committed set.
the next frame start
A commit near a frame start                  With A the edge that accepts the frame's
                                             first pilot, the core loads the committed
                                             set on edge A + 1. A commit taken on A or
                                             earlier is in that load. A commit or a read
                                             on A + 1 still sees COMMIT_PENDING as before
                                             the load, and from A + 2 on the bit shows
                                             the load.
A configuration write in the middle of a     No effect on that frame.
frame
STATUS write of 1 to a bit whose event       The bit stays set.
comes in the first or second ``core_clk``
cycle of the clear
Core reset during a STATUS write             The bits read 0 after the reset. The next
                                             event sets its bit, even if the core sees
                                             the clear as the reset ends.
Fabric reset during a STATUS write           A write abandoned before its address and
                                             data are taken clears nothing. Once they
                                             are taken, the clear acts as usual even if
                                             the reset drops the response. The sticky
                                             bits keep their values.
Core reset during an AXI4-Lite transfer      The transfer completes. A STATUS read
                                             returns the sticky bits as cleared once the
                                             core reset is in effect.
Fabric reset during an AXI4-Lite transfer    The transfer is abandoned. No response is
                                             sent for it.
A frame start while a fabric reset is in     The core loads the old committed set or the
effect                                       defaults, never a mix: with F the edge on
                                             which the reset takes effect, a load on F
                                             takes the old set and a later one the
                                             defaults. COMMIT_PENDING is set after the
                                             reset, and the defaults load at the next
                                             frame start. A load on the edge on which
                                             the reset ends takes the defaults and
                                             leaves COMMIT_PENDING at 0.
Core reset while COMMIT_PENDING is set       With C the edge on which the reset takes
                                             effect, the core loads the committed set on
                                             every edge from C + 1 to the end of the
                                             reset and once more after it. A commit or a
                                             read on C + 1 or earlier still sees
                                             COMMIT_PENDING as before, so a commit then
                                             is refused. From C + 2 on COMMIT_PENDING
                                             reads 0, and a commit is taken and loaded
                                             as the reset ends.
A commit during a core reset, taken at the   The core loads the new set as the reset
latest on the ``core_clk`` edge on which     ends, and COMMIT_PENDING reads 0 after it.
the reset ends                               A commit taken on a later edge waits for
                                             the next frame start.
Both resets, together, overlapping or one    Both domains restart, the defaults are in
after the other                              force and COMMIT_PENDING reads 0. A fabric
                                             reset that comes after a core reset counts
                                             as its pair until the input stage takes its
                                             first data sample (see Resets).
A fabric reset after the core has taken a    The registers return to their defaults and
data sample since its own reset              COMMIT_PENDING is set. The core keeps its
                                             set until the next frame start loads the
                                             defaults.
A sample accepted on or before the second    The sample is searched with the end. With W
``core_clk`` edge after the ``STREAM_END``   the edge of the handshake, the request is
write's handshake on the W channel           armed on W + 1, and the end waits until the
                                             sample has reached the buffer.
``STREAM_END`` while ``s_axis_tvalid`` is    The end waits until the sample is accepted
high at a stalled port                       and ``s_axis_tvalid`` is low.
``STREAM_END`` during a pilot block          A data sample waiting from before the block
                                             is written. The block stays in progress and
                                             completes if the stream goes on with its
                                             remaining pilots.
``STREAM_END`` while the decoder stalls and  The end takes effect on the input side. The
the list store is full                       last word leaves once the decoder takes
                                             words again. No word is lost or added.
``STREAM_END`` while an earlier end's        The new end waits, with ``END_ARMED`` set,
padded word waits to be read                 until the reader has passed that word.
A second ``STREAM_END`` while END_ARMED is   One end. The request stays armed once.
set
``STREAM_END`` with no data sample waiting   Nothing happens apart from ``END_ARMED``
(an even count, nothing accepted, or just    clearing.
after a core reset)
Core reset while ``END_ARMED`` is set        The request is dropped with the rest of the
                                             core's state.
``STREAM_END`` during a core reset           With R the edge on which the reset ends, a
                                             write taken on R - 2 or earlier is dropped
                                             with the core's state, and one taken on
                                             R - 1 or later is armed.
Fabric reset during a ``STREAM_END`` write   A write abandoned before its address and
                                             data are taken requests nothing. Once they
                                             are taken, the end is requested even if the
                                             reset drops the response, and a request
                                             that reached the core stays armed.
``STREAM_END`` with bit 0 in one write, or   Independent. The commit follows its own
at a frame start                             rules and the end does not change which set
                                             loads or when.
A sample accepted after the end              It continues the stream. A data sample
                                             starts a new word of the same epoch.
===========================================  =========================================

Resets
------

Each reset pin must be held low for at least four ``fabric_clk`` cycles. A
reset takes effect two rising edges of its own clock after the pin falls, and
ends two rising edges after the pin rises. Each port can take its first
transfer in the first cycle after its reset ends, except an AXI4-Lite write,
which is taken in the second cycle at the earliest, since its ready outputs
rise in the cycle after both valids. After a core reset the
input stage accepts samples at once but drops them until a complete pilot
block has been correlated, as the specification describes.

At power-up both resets must be applied, together or one after the other,
before either domain is used. After both, the defaults are in force and
STATUS reads 0, whichever reset comes or ends first. A fabric reset that
comes after a core reset counts as its pair until the input stage takes its
first data sample after that core reset: with F the edge on which the
fabric reset takes effect, a first data sample accepted on F + 1 or later.
The core then loads the defaults while the fabric reset is in effect. If
that sample is accepted on F, the core loads the defaults on F + 1 but
COMMIT_PENDING is set, as after a fabric reset alone. These outcomes hold
from releases 1.4.1 and 1.5.1 on. In releases 1.0 to 1.5 a fabric reset that
takes effect one ``core_clk`` edge before the core reset ends, or that
follows a core reset as above, leaves the last loaded set in force and
COMMIT_PENDING set until the next frame start.

A reset of one domain alone is defined only once both have been reset,
because the fabric domain's commit state follows the core's last loaded set,
which is unknown before the first core reset.
