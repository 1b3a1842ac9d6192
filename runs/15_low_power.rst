Power recovery at 140 MHz, release 1.5
======================================

Release 1.5 is the 140 MHz product at lower power, a drop-in replacement
for 1.3: the same function, register map (REVISION stays 3), pins, outline,
port budgets and latencies, laid out anew from synthesis in the 1.3
outline. This record covers the power breakdown of 1.3, the layout levers
and what each gave (runs 40 and 41), the RTL patch that gates held register
groups (run 42), the clock slew of both trees, and the sign-offs (runs 43
onward). Every power figure is the sign-off's own power check on the 1.3
bench's workload at the typical corner, each run on the final netlist of its
own layout, with that layout's activity and parasitics. Slack is at the
slow corner for setup and the fast corner for hold.

Where the power of 1.3 goes (run 40)
------------------------------------

``scripts/power_breakdown.tcl`` reads what a sign-off run's power check
read (the final database, the typical SPEF, the workload's activity and the
port loads) and takes each instance's power as that check does, so its
total equals the check's ``power_mw``. It sorts the instances into classes
by tracing the clock network from the clock ports, and takes the
registers' power a second time with only their clock and reset moving; what
is left of their internal power is what the clock pins draw on every edge.
Units follow the layout picture. ``make revision-breakdown`` runs it on the
1.3 sign-off and ``make low-power-breakdown`` on 1.5's, and ``make signoff``
runs both.

=============================================  ========  ==========  ==========
Class (mW)                                     1.3       1.5 layout  1.5 with
                                                         alone       its patch
=============================================  ========  ==========  ==========
register clock pins                            10.867    10.783      9.698
memories                                       9.361     9.363       9.363
combinational logic                            8.345     7.886       8.067
clock tree buffers and nets                    7.254     6.117       5.544
register data and outputs                      5.320     5.203       5.188
buffers and inverters outside the clock tree   4.246     4.099       4.097
clock gates                                    0.333     0.334       0.361
leakage                                        0.013     0.013       0.013
total                                          45.740    43.797      42.330
=============================================  ========  ==========  ==========

The second column is the trial layout of run 41 (settings of the release,
1.3 RTL); the third is run 42's trial layout with the patch. The clock pins
of the 6,310 registers and memories hold 18.8 pF, which would draw 3.8 mW
at the core clock if none were gated; their switching is counted in the
tree's line.

By unit, 1.3 spends 14.9 mW in the search (pre-stage, issue and dispatch),
10.2 mW in the list store (8.8 mW of it in its four memories), 7.6 mW in
the clock tree and gates, 4.6 mW in the list insertion and 4.4 mW in the
lanes; every other unit draws about 1 mW or less. The net groups of most
switching power are the search's logic nets (5.44 mW over 19,734 nets),
the clock nets (3.94 mW), the lanes' logic (1.46 mW), the list insertion's
logic (0.92 mW) and the list store's (0.71 mW). The largest single
register groups are the pre-stage's pair distances (0.19 mW) and the
lanes' metric and sum registers (0.13 and 0.12 mW). No single net stands
out: the ten drivers of most switching power are clock buffers of 0.026 to
0.042 mW each.

Two findings of the breakdown decided the work:

- The memories draw 9.4 mW and are enabled only on access (30.6% of cycles
  for the list store, 3.8% for the elastic buffer). The power check prices
  a memory's clock by its enables' probabilities taken as independent, so
  a read enable held low when the memory is idle would lower the figure
  without lowering the memory's power. No such change was made.
- 1,529 flip-flops take every core clock edge. Of these, 301 load under an
  enable through a hold multiplexer, and the data of most of them changes
  in under 5% of cycles. Their clock pins draw about 5.7 uW each in the
  power check's own tables whether they load or not. This is more than the
  plan's levers (P3) expected, and the RTL patch below goes after it.

Layout levers (run 41)
----------------------

Each trial ran the whole flow from synthesis of the 1.3 RTL to the final
database with spares before the tree (as 1.4), and then the power check on
its own final netlist. They ran with three or four threads side by side;
the release build with eight threads gave the same database as the
three-thread trial of the same settings.

=====  ==================================================  ========  ==========  ========  ========
Trial  Settings (beside the 1.3 flow at 140 MHz)           Overflow  Routed WNS  Tree      Power
                                                                     (ns)        buffers   (mW)
=====  ==================================================  ========  ==========  ========  ========
B      spares before the tree, 0.20 ns clock slew limit    0         +0.060      1,153     44.523
C      B, tree without ``sg13g2_buf_16``                   0         +0.087      1,290     44.635
D      B, sizing recovery above 0.25 ns                    0         +0.056      1,153     44.528
F2     B, synthesis mapped for area                        2         +0.288      1,222     44.612
G      B, placement density 0.70                           1         +0.171      1,185     44.219
H      F2, power-priced placement and repair               1         +0.057      1,220     44.264
I1     G, power price, channel mouths at 20%               0         +0.097      1,304     43.834
I2     I1, sizing recovery above 0.12 ns                   0         +0.085      1,304     43.795
I3     I1 at density 0.75                                  0         +0.079      1,259     43.928
I4     G, channel mouths at 20%, no power price            0         +0.158      1,201     44.528
J1     I2, routed repair to 0.13 ns                        0         +0.131      1,304     43.797
J2     J1, power price 2                                   0         +0.132      1,222     43.818
J3     J1, power price 3                                   0         +0.130      1,296     43.943
J4     J1, hold margin 0.05 ns                             0         +0.132      1,304     43.801
K1     J1, leaf clusters at most 40 um across              0         +0.132      3,096     46.956
K2     J1, leaf clusters at most 60 um across              0         +0.131      2,312     44.832
=====  ==================================================  ========  ==========  ========  ========

Trials with an overflow ran on with the route stage's limit raised, to read
their power only. C, F2, I3, J2, K1 and K2 ended with slew, load or fanout
misses after the routed repair.

- A new tree built to the 0.20 ns clock slew limit at the slow corner (B)
  saved 1.2 mW against 1.3's tree, nearly all of it in the buffers' own
  power (3.32 to 2.38 mW). 1.3's tree came from 1.0's, built without a
  clock slew limit and with larger buffers than the load needed.
- Mapping for area (F2) and leaving out the largest clock buffer (C) gave
  nothing. Sizing recovery alone (D) was taken back by the router's own
  repair, which found no area to save at that margin.
- A denser placement (G) shortened the logic's nets and saved 0.3 mW, but
  crowded the west mouth of the list-store channels (overflow 1 at
  x = 1116 to 1137 um, y = 208 to 338 um). Thinning the mouths to 20%
  cleared it.
- Pricing power in placement and repair, with the density and mouths of
  G and I4, saved another 0.7 mW (I1): registers stand closer to their
  clock leaves and repair picks smaller cells. Higher prices (J2, J3) and a
  smaller hold margin (J4) gave nothing more, and bounding the leaf
  clusters' span (K1, K2) only multiplied the tree's buffers.
- Setup at the routed stage fell to +0.06 to +0.10 ns in these trials,
  under the 0.10 ns margin, because repair aims at zero slack. From J1 on,
  the routed repair restores 0.13 ns.

The layout levers thus reach 43.8 mW (J1), 0.4 mW over the goal, after
three different attempts (the tree, mapping and sizing, and placement).

Clock gates on held register groups (run 42)
--------------------------------------------

``eco/low_power/rtl.patch`` puts ten register groups, 204 flip-flops, that
loaded under an enable through a hold multiplexer behind the clock-gate
wrapper. Each gate's enable is the condition under which its group already
loaded, with the synchronized core reset added where the group has a
reset, as for the committed set of the register file. The hold branch is
removed, so the register loads exactly when it did.

=================  ================================  =====  ========  ==========
Unit               Registers                         Flops  Enable    Estimate
                                                            open      (uW)
=================  ================================  =====  ========  ==========
``u_gain``         ``corr1_i/q``, ``corr2_i/q``         72  0.96%     428
``u_limit``        ``operand``, ``remainder``,          55  0.42%     356
                   ``root``
``u_limit``        ``step``                              4  2.09%     22
``u_ebuf``         ``fill_word``, ``issue_word``,       40  1.7 to    208
                   ``head_word``, ``pad_word``              5.5%
``u_lstore``       ``write_list``, ``read_list``        16  9.32%     68
``u_input``        ``data_count``                       17  9.38%     95
total                                                  204            1,177
=================  ================================  =====  ========  ==========

The estimate takes the clock-only power of a held flip-flop from the power
check's own cell tables on the 1.3 run (about 5.8 uW), the share of cycles
each enable is open from the 1.3 workload's activity, and the gates' own
power fitted from the 136 gates of 1.3 (2.08 uW plus 3.81 uW times the
open share). From the typical Liberty's clock-pin energy alone (21.1 fJ a
held edge) the same sum is 0.67 mW. The measured saving in run 42 against
J1 is 1.47 mW: 1.09 mW at the registers' clock pins and 0.57 mW in the
tree, which needs fewer leaf buffers for the gated groups. The eight
``found`` bits of the LLR unit were left out, since each has its own
enable and a gate for one flip-flop costs about what it saves. Port
registers, the reset synchronizers and the clock path are unchanged.

The locked testbench passes on the patched RTL with the 1.3 figures:

==========================  ======================  ======================
Check                       1.3                     1.5 RTL
==========================  ======================  ======================
Lines                       100% (1658 of 1658)     100% (1677 of 1677)
Branches                    99.882% (846 of 847)    99.883% (851 of 852)
Mutants, all                30 of 30                30 of 30
Mutants, control            17 of 20                17 of 20
Cycles per symbol           12                      12
Word latency (cycles)       97                      97
==========================  ======================  ======================

The one uncovered branch in both is the ``test_mode`` bypass of the reset
synchronizer. The three control survivors are those of 1.3. One mutant of
the new draw lands on a new gate (the reset term of the write-list gate) and
is caught. Each enable was also forced high in a copy and run against the
bench: eight of the ten copies fail it.

The gates of the distance limit (``u_root_gate`` and ``u_step_gate``) can
be forced open without any change at the ports, because the search reads
the limit only with ``done``. They are the only enables of the patch whose
mutants the locked bench cannot kill. The reset terms of ``step`` and
``data_count`` are redundant in the same way (``load`` clears ``step``
before ``busy`` rises, and ``data_count`` is read only while ``synced``,
which rises with the block end that clears it), so a later draw may show
them as survivors.

Three unit proofs failed at first on the patched sources, because their
harnesses left ``scan_en`` free, which opens every gate in a model without
a scan path. The harnesses now hold it low, as the table-write proof does,
and still pass on the 1.3 sources with their broken copies failing.

Proofs on the 1.5 sources
-------------------------

``make low-power-formal`` runs the proofs of the eight units that the
patch touches (``build_start``, ``derotator_reset``, ``list_store_index``,
``pad_flag``, ``pilot_select``, ``search_index``, ``table_write`` and
``tracker_angle``) on the 1.5 sources, and ``limit_gates``, a proof of its
own for the distance limit's two gates: 25 tasks, all proved. The new
proof runs two copies of the unit side by side, the second derived from
the RTL at run time with both gates' enables tied high. The search reads
``done`` in every cycle, and ``done_set`` and ``limit`` only while ``done``
is high, because the set's limit register is clocked by a gate whose
enable is ``limit_done & (limit_done_set == s)``. The proof shows ``done``
equal in both copies in every cycle after the first core reset, and
``done_set`` and ``limit`` equal while ``done`` is high. The unit's inputs
are free; ``scan_en`` is held at 0, as the interface's port table requires
in functional use. A ``releases`` file in the proof folder keeps it off the
1.3 sources, and naming it there fails::

  formal: FAIL, limit_gates fits the sources of release 1.5, not 1.3

``make low-power-formal-broken`` sees its three broken copies fail (a
load that does not restart the step count fails ``step_equal`` at step 5,
and a ``done`` held until the next load fails ``limit_equal`` at step 31).
``make formal`` on the 1.3 sources still proves its 24 tasks and leaves
the new proof out. The reset term of ``u_step_gate`` is not needed for any
port result: with it removed, the ``step`` task still passes, so a mutant
that drops it survives, as does one that drops the reset term of
``data_count``'s gate. Two broken copies of the older proofs
(``pad_flag``'s ``buffer__pad_word_behind`` and ``tracker_angle``'s
``correlation__restart_at_chip_one``) no longer apply to the 1.5 sources,
because the gates rewrote the lines they change; on 1.5 those two
properties have not been seen to fail.

Clock slew
----------

``scripts/clock_slew.tcl`` reads the final layout at one corner and one
mode a session, extracts it with the kit's rules and scales the
capacitance to the corner (1.12 slow, 1.0 typical, 0.88 fast). It traces
the clock network from the clock ports through buffers, clock gates and any
mux, and reports the slew at each of its pins; every pin where the timer
sees a clock must have been traced. ``make low-power-clock-slew`` runs the
six corner and mode pairs against 0.20 ns, and ``make
check-clock-slew-fails`` shows the check failing at 0.05 ns (8,523 pins
over on the 1.3 tree). The 1.3 baseline (``make clock-slew-baseline``,
with the 1.3 constraints, which set no limit) and 1.5:

==========  ======  =====================  ==========================
Corner      Mode    1.3 worst pin (ns)     1.5 worst pin (ns)
==========  ======  =====================  ==========================
slow        func    0.255 (gate CLK)       0.176 (buffer input)
slow        shift   0.255                  0.176
typical     func    0.153                  0.109
typical     shift   0.153                  0.109
fast        func    0.091                  0.069
fast        shift   0.091                  0.069
==========  ======  =====================  ==========================

The 1.3 tree fails 0.20 ns on one net: the last stage of the fabric_clk
delay chain, a ``sg13g2_buf_2``, drives about 400 um of wire to the tree's
root and to the clock gate of ``u_regs.u_committed_gate``. The first
patched trial of 1.5 had the same three pins at 0.25 ns after its routed
repair, so 1.5 builds the chain of ``sg13g2_buf_4``. The sign-off's own
clock check (150 ps at register clock pins, typical corner) reads 89.7 ps
on 1.3 and 95.7 ps on 1.5; the script's figure at the same 1.3 pin is
89.5 ps.

Sign-off of the working build (run 43)
--------------------------------------

``make low-power-final`` and the project's checks, then the sign-off with
``--record`` on the working build of 80595fa (the 1.3 layout read from a
fresh-clone build of e65a0e5, whose DEF is release 1.3's)::

  SIGNOFF PASS spume_msd_low_power: 30 passed; not applicable: rebuilt, levels, faults, record

================================  ==========  ==========
Figure                            1.3         1.5
================================  ==========  ==========
power_mw                          45.74       42.33
setup_slack_ns (slow)             +0.447      +0.159
hold_slack_ns (fast, shift)       +0.062      +0.055
hold, functional, fast            +0.093      +0.094
ir_drop_pct                       0.077       0.073
port_skew_ns                      0.083       0.083
clock_slew_ps (typical)           89.7        95.7
synth_cells                       52,195      52,022
cell_area_um2                     -           937,221
================================  ==========  ==========

The goals hold: ``power_mw`` 42.33 against at most 43.4, ``setup_slack_ns``
+0.159 against at least +0.10, the die area and the throughput. The
project's own checks passed: floorplan and scan targets at placement and
final (55.98% at the start, 59.9% final, eight chains of 787 and 788
flops, 142 spare flip-flops on none), scan shift, the four-state reset check
on the RTL and the final netlist, the five unit benches, port timing at both
corners, pins by edge, the spare report (reach 112.4 to 118.4 um by
function) and its failing run, and the clock slew check and its failing
run. The record check wrote its 20 rows to ``runs/signoff.csv``.

Fresh clone (run 45)
--------------------

A fresh clone of 6703d0f ran ``make -j3 signoff`` in 68 minutes::

  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spume_msd_flush: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_spares: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_revision: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS spume_msd_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spume_msd_low_power: 31 passed; not applicable: rebuilt, levels, faults
  check-release-defs: PASS, the final DEFs match runs/release_1.3_defs.sha256
  check-release-defs: PASS, the final DEFs match runs/release_1.4_defs.sha256

The 1.5 record check compared its figures with run 43's rows and passed;
its final DEF has the same sha256 as the working build's (b752409f...), and
the power breakdowns of 1.3 and 1.5 that ``make signoff`` ends with give
45.740 and 42.330 mW. ``runs/15_low_power_timing.rst`` compares the worst
slack of 1.3 and 1.5 by mode and corner (``make low-power-timing``): setup
at the slow corner falls from +0.447 to +0.159 ns, since sizing gives the
rest back, and hold stays within 0.043 ns of 1.3's everywhere.

An earlier fresh clone of the layout-only 1.5 (d40d201, run 44) was
stopped when the RTL patch replaced that design. The final DEFs of 1.0,
1.1, 1.2 and 1.4 that it had built already matched the 1.4 release's
sha256, with the changed placement and clock tree scripts, whose new
steps run only when the 1.5 settings ask for them.

Then ``signoff run signoff/spume_msd_low_power.toml --release`` in the same
clone (run 46, 9 minutes)::

  SIGNOFF PASS spume_msd_low_power: 31 passed; not applicable: rebuilt, levels, faults

with ``frozen`` (7 of 7), DRC (3 of 3), the goals (4 of 4) and the record
(22 of 22) passing. As in the earlier releases, the release run's DRC
leaves out the kit's extra rules, which the ``make signoff`` run of the
same commit ran clean.

CI (``.ci/run`` on a clean clone of 6703d0f with an empty HOME, beside run
45) passed: ``ci: 27 passed, 0 failed`` in 13.2 minutes. It runs ``make
-j2 ci``; 1.5 adds its bench, coverage and mutants, synthesis and
placement, constraint, floorplan and equivalence checks and the early
sign-off.

Not run
-------

- No trial spare-cell fix was timed on the 1.5 parasitics (review row Q4);
  the +0.159 ns of setup slack is the margin given for one.
- The broken copies of the older proofs were run on the 1.3 sources only;
  two of them no longer apply to the 1.5 RTL.
- The power figures rest on the kit's typical Liberty and on the memories'
  typical views, and leave out glitches, as the power check says.
- No metal density check was run, as in the earlier releases.
