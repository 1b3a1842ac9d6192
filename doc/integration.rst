Spume-MSD integration notes
===========================

``spume_msd`` is delivered as a hard macro for the IHP SG13G2 process. This
page tells you what the chip around it must provide and what the hand-off
views contain. The ports, registers and their behaviour are in *Spume-MSD
interface*.

Hand-off views
--------------

``make views`` builds every view from a clean checkout. Nothing below is
committed, because each is rebuilt from the sources.

=======================  ===============================================
View                     File under ``build/spume_msd/``
=======================  ===============================================
Layout                   ``final/spume_msd.gds``
Abstract                 ``views/spume_msd.lef``
Timing, slow corner      ``views/spume_msd_slow.lib`` (1.08 V, 125 C)
Timing, fast corner      ``views/spume_msd_fast.lib`` (1.32 V, -40 C)
Netlist                  ``views/spume_msd.v``
Parasitics               ``views/spume_msd_slow.spef``, ``views/spume_msd_fast.spef``
Constraints              ``views/spume_msd.sdc`` (functional mode)
=======================  ===============================================

Each timing view is written in a session of its own, with only its corner
loaded, from constraints without a driving cell on the clock ports, so that
the fast view carries fast delays only.

Outline and pins
----------------

The macro is a 3:2 rectangle, with the core 10 um inside the die. Samples
enter on the west edge and soft bits leave on the east edge, both in the
middle of the edge. The AXI4-Lite port, both clocks and both resets use the
north edge between the memory strips, and the test ports the middle of the
south edge. Signal pins are on Metal2 and Metal3. Place the front end at the
west edge, because the sample port has only 2.5 ns of the cycle outside the
block, and keep the decoder's input register within 3.6 ns of the east pins.

Signals route on Metal1 to Metal5 inside the block. TopMetal2 over the block
is free for the chip.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide at a
pitch of 75.6 um, alternating VDD and VSS. The chip's horizontal TopMetal2
straps must cross them every 100 um for each rail, VDD at y = 50 + 100 k um
and VSS at y = 100 + 100 k um from the die's lower edge, with a via at every
crossing. The static drop figures of the sign-off assume exactly these feed
points. The block uses its share of the chip's drop budget as the sign-off
reports it, and the chip's own grid drop adds to it.

Clocks and resets
-----------------

``core_clk`` (140 MHz) and ``fabric_clk`` (70 MHz) must come from one
source, with every rising edge of ``fabric_clk`` on a rising edge of
``core_clk``. Paths between them are timed as synchronous, so the chip must
balance the two clock pins to the same arrival.

Both resets are sampled by two-stage synchronizers in their own domain, on
assertion and on release. Hold each reset low for at least four
``fabric_clk`` cycles with both clocks running. A valid output that is high
when a reset pin falls stays high for the two synchronizer cycles, so hold
the neighbouring logic in reset at least as long as this block.

Streams
-------

The front end must send each pilot block as 32 consecutive pilot samples,
with at least one data sample between blocks, and flag a frame start on the
first pilot of a block only. A data sample is detected once the next data
sample or the end of the next pilot block has been accepted, so a stream
that pauses after an odd number of data samples holds its last soft-bit word
until it goes on.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional use. In scan shift both
clocks run at up to 25 MHz, ``test_mode`` bypasses the reset synchronizers,
and the eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The memories
are disabled while ``scan_en`` is high.
