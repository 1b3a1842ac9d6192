Closure RTL: pre-stage period and four lanes
============================================

The first freeze (commit 8e8d5b3) kept six lanes and a pre-stage that keeps
up with four-cycle symbols. Two findings reopened the RTL. Design review T5
showed that no requirement asks for four-cycle symbols, and the sizing rule
sets the lane count nearest the 31,000-cell estimate, which is four. The
throughput requirement is one symbol per 48/LANES cycles, so four lanes give
12 cycles a symbol (11.67 Msym/s), not a miss of an 8-cycle goal as the first
trial synthesis record said.

The pre-stage now measures two co-beam symbols a cycle, 32 L1 distances
instead of 64, ranks the two against the 14 before them instead of four
against 12, and holds two symbols in flight (commit 4d04c4d). The list store
lets a read go before a write on the same pair.

Choice of the period
--------------------

The pre-stage must deliver one order every C = 12 cycles or faster. Its
distance units are sized by the number of co-beam symbols measured a cycle,
and 16 symbols split into equal groups of one, two or four. One a cycle needs
16 cycles, more than C. Two a cycle need 8 cycles, and the same units serve
any period from 8 to 12, so a longer period saves nothing but the two kept
distances of the ranking. P = 8 is therefore the least area that meets the
rate, and it keeps short symbols short, which lets the elastic buffer catch up
after a pilot block.

Trial synthesis
---------------

Both builds were synthesized flat for the netlist and with the units kept
apart for the counts, at the slow corner with the functional constraints
(``make synth``). "Before" is the frozen RTL of the first pass (b33b4ee),
"after" is 4d04c4d.

======  ======  =======  =========  ===================  =========
Build   LANES   Cells    Registers  Standard cells       Change
                                    (um^2)
======  ======  =======  =========  ===================  =========
before  6       70,355   6,881      949,623
before  4       66,920   6,696      909,602
after   6       55,964   6,474      793,798              -16.4%
after   4       52,455   6,289      752,535              -17.3%
======  ======  =======  =========  ===================  =========

By unit at four lanes (units kept apart; cells and um^2)::

  unit            before               after
  u_search        39,486  525,493      24,093  358,875   (four lanes of about 1,010 cells inside)
  u_track          6,936   78,342       6,976   79,548
  u_gain           4,646   61,231       4,634   61,010
  u_insert         4,502   75,498       4,576   75,963
  u_llr            3,394   48,100       3,373   48,074
  u_derot          2,804   33,355       2,834   33,801
  u_lstore         1,187  392,431       1,183  392,266   (memories inside)
  u_ebuf             951  161,458         949  161,510   (memories inside)
  others           1,146   20,787       1,151   20,892

The search without its lanes fell from 35,439 to 20,053 cells. The other
units are unchanged within the noise of synthesis. The design is 52,455
cells, 1.7 times the estimate of 31,000 and within the specification's
ceiling of 62,000. The specification's planned size is corrected to this
count.

Trial placement
---------------

Setup was closed on a trial layout of 4d04c4d before the freeze, so that no
timing fix after it can overfill an outline derived from the netlist. The
trial used the flow as it stood, which still sized the die from the netlist
at 56%: 1,932.96 x 1,288.98 um. The whole flow ran to the routed ECO stage
at 8 threads in about a minute from the placement.

=====================  =========  =========  =========
Stage                  Setup WNS  Hold WNS   Overflow
                       (ns)       (ns)       (tracks)
=====================  =========  =========  =========
placement (ideal)      -0.336     -0.264     -
clock tree             +0.240     +0.128     -
global route           +0.225     +0.042     1
routed, ECO            +0.051     +0.082     -
=====================  =========  =========  =========

Detailed routing ended with 0 violations. The worst placed path ran from the
LLR unit's scale register into its product (``u_llr.product[1][19]``), which
timing repair mended. After routing the worst path is the pre-stage's own
table read, from the set select ``u_search.u_prestage.own_select[1]`` through
the table multiplexer and an L1 distance into ``pair_distance[143]``, at
+0.051 ns. The one overflowing track at global route was on Metal1; global
route at zero overflow is the subject of the back-end record of the closure.

Hold at the fast corner, after the ECO: +0.082 ns. No RTL change followed
from this run, so the RTL is frozen as it was placed.
