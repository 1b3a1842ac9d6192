# Spume-MSD

Spume-MSD is the joint two-stream 16APSK detector of a multibeam satellite
terminal's baseband chip. It removes the residual carrier phase with a
pilot-aided loop, estimates the 2x1 channel of the own beam and the strongest
co-beam from orthogonal pilot blocks, runs a list sphere search over the 256
symbol pairs with four node-evaluation lanes, and sends four 6-bit max-log
soft bits per own symbol to the LDPC decoder. It is hardened as one flat IHP
SG13G2 macro, `spume_msd`, at 140 MHz, with six SRAMs, and as a second
product at 160 MHz (release 1.4), in the same outline and pins. Release 1.5
is the 140 MHz product at 7.5% lower power, a drop-in replacement for 1.3.

![Layout of spume_msd, coloured by unit](doc/spume_msd_layout.png)

The picture shows the final layout with each cell coloured by its unit:
input stage blue, derotator cyan, phase tracker purple, gain estimator pink,
elastic buffer brown, search (pre-stage, tables, issue) orange, lanes red,
list insertion green, list store olive, LLR unit yellow, register file lavender.
The six SRAMs are the grey blocks with white frames, and the pins are the
white marks on the edges. It is drawn by `flow/picture.tcl` and
`flow/picture.py` (`make picture`).

## Targets and results

Release 1.0 figures come from the clean `make signoff` of commit 156ce4c
(run 10 in `runs/README.rst`), release 1.1 figures from the clean
`make signoff` of a fresh clone of commit 63f81b4 (run 14), which rebuilt
1.0 and then the ECO, and release 1.2 figures from the clean `make signoff`
of a fresh clone of commit ac5ccac (run 19), which rebuilt 1.0, 1.1 and
then the 1.2 ECO, and release 1.3 figures from the clean `make signoff`
of a fresh clone of commit a8dc477 (run 25), which rebuilt all four.
Release 1.4 figures come from the recorded `make grade-signoff` of the
working build of commit 6b3d804 (run 31, rows in `runs/signoff.csv`); the
`make -j3 signoff` of a fresh clone of 74052fc (run 32) rebuilt all five
configurations and gave the same (its record check matched run 31's rows,
and the 1.4 final DEF has the same sha256), and the `--release` run of the
1.4 configuration in that clone (run 33) passed. Each ended with **SIGNOFF PASS** with nothing pending.
After the test update (below), the `make -j3 signoff` of a fresh clone of
e65a0e5 (run 39) signed off all five configurations again with the new
bench, with the same figures and the same final DEFs. The 1.0 RTL is frozen at commit e1bb77b (the
RTL of 4d04c4d); 1.1 is that RTL with the patch in `eco/stream_flush/`,
1.2 adds the patch in `eco/status_clear/`, and 1.3 the patch in
`eco/revision/`. Release 1.4 is the 1.3 RTL, unchanged, laid out anew for
160 MHz. Release 1.5 figures come from the recorded sign-off of the working
build of commit 80595fa (run 43, rows in `runs/signoff.csv`, **SIGNOFF
PASS**); the `make -j3 signoff` of a fresh clone of 6703d0f (run 45)
rebuilt all six configurations and gave SIGNOFF PASS on each with the
same figures (the 1.5 record check matched run 43's rows, the 1.5 final
DEF has the same sha256, and the 1.0 to 1.4 final DEFs are release 1.4's),
and the `--release` run of 1.5 in that clone (run 46) passed.
Release 1.5 is the 1.3 RTL with the patch in `eco/low_power/`, laid out
anew at 140 MHz.

| Target | Requirement | Release 1.0 (run 10) | Release 1.1 (run 14) | Release 1.2 (run 19) | Release 1.3 (run 25) | Release 1.4, 160 MHz (run 31) | Release 1.5, low power (run 43) |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 210 ps setup uncertainty | 140 MHz; 160 MHz for the 1.4 grade | met, setup slack +0.450 ns | met, +0.448 ns | met, +0.447 ns | met, +0.447 ns | met at 160 MHz (6.25 ns), setup slack +0.114 ns: the worst path closes at 6.14 ns, 163 MHz | met, setup slack +0.159 ns (goal at least +0.10 ns) |
| Hold, fast and slow corners, 50 ps uncertainty | met in both modes | +0.093 ns functional and +0.061 ns shift at the fast corner; +0.234 ns at the slow corner | +0.093 ns and +0.061 ns at the fast corner; +0.236 ns at the slow corner | +0.093 ns and +0.062 ns at the fast corner; +0.237 ns at the slow corner | +0.093 ns and +0.062 ns at the fast corner; +0.236 ns at the slow corner | +0.101 ns functional and +0.075 ns shift at the fast corner; +0.283 ns at the slow corner | +0.094 ns functional and +0.055 ns shift at the fast corner; +0.337 ns at the slow corner |
| Fabric clock | 70 MHz (1.4: 80 MHz), edge-aligned | met; mean clock arrival 1.518 ns against 1.520 ns for core_clk at the slow corner | met; 1.520 ns against 1.524 ns | met; 1.521 ns against 1.525 ns | met; 1.521 ns against 1.525 ns | met at 80 MHz; mean clock arrival 1.369 ns against 1.458 ns for core_clk at the slow corner | met; mean clock arrival 1.488 ns against 1.543 ns for core_clk at the slow corner |
| Scan shift mode | 25 MHz, 8 chains | met; chains of 785 and 786 flops, shift simulation passes | met; chains of 786 to 788 flops, shift simulation passes | met; chains of 786 to 788 flops, 107 spare flops on none, shift simulation passes | met; the chains of 1.2, unchanged; shift simulation passes | met; chains of 787 and 788 flops, 140 spare flops on none, shift simulation passes | met; chains of 787 and 788 flops, 142 spare flops on none, shift simulation passes |
| Throughput | one symbol per 48/4 = 12 cycles at four lanes | 12.00 cycles a symbol on the sustained workload; 8.000 with 8-cycle symbols | the same | the same | the same | the same (12.00 and 8.000), now 13.3 Msym/s | the same (12.00 and 8.000) |
| End of a stream | every accepted sample's word sent, within 7 + 12 W + 94 cycles | none (the last odd word waits) | met; bench runs bit-exact, single held word out in 94 cycles | the same as 1.1 | the same as 1.1 | the same as 1.1; word latency 97 cycles, as in 1.3 | the same as 1.1; word latency 97 cycles, as in 1.3 |
| Port budgets | 2.5 ns samples, 3.6 ns soft bits, 7.0 ns AXI4-Lite | met at every corner; port register skew 0.081 ns (limit 0.5) | met at every corner; 0.083 ns | met at every corner; 0.083 ns | met at every corner; 0.083 ns | met at every corner at 6.25 ns; port register skew 0.256 ns (limit 0.5) | met at every corner; port register skew 0.083 ns (limit 0.5) |
| Size | about 31,000 cells (estimate), 62,000 ceiling | 52,449 synthesized cells; 51,263 without buffers and ties | 52,305 synthesized cells of the patched RTL; the layout is 1.0's with 181 cells added and 52 removed | 52,715 synthesized cells of the patched RTL; the layout is 1.1's with 1,425 cells added (1,391 spares) and 10 removed | 52,195 synthesized cells of the patched RTL, for the equivalence check; the layout is 1.2's with no cell added, removed, moved or resized | 51,677 synthesized cells of the 1.3 RTL (6.8 ns aim, high effort); 65,852 placed cells, 1,960 of them spares | 52,022 synthesized cells of the patched RTL (204 flip-flops behind ten new clock gates); 62,988 placed cells, 1,988 of them spares |
| Outline | 3:2 at 56% starting utilization, fixed outline of 2,491,547 um^2 (locked goal) | 1,932.96 x 1,288.98 um, 2.492 mm^2; 56.08% at the start, 58.3% placed, 59.3% final | the same outline (frozen) | the same outline (frozen) | the same outline (frozen) | the 1.3 outline and pins (frozen against 1.3); 55.92% at the start, 58.6% placed, 62.0% final | the 1.3 outline and pins (frozen against 1.3); 55.98% at the start, 57.8% placed, 59.9% final |
| Static IR drop | 3% per rail | 0.077% (VDD), 0.073% (VSS) | 0.077% (VDD), 0.074% (VSS) | 0.077% (VDD), 0.075% (VSS) | 0.077% (VDD), 0.074% (VSS) | 0.088% (VDD), 0.074% (VSS) | 0.059% (VDD), 0.073% (VSS) |
| Power on the workload | none given | 45.8 mW (typical corner) | 46.0 mW | 46.0 mW | 45.7 mW (the 1.3 bench's workload) | 53.3 mW (the 1.3 bench's workload at 160 MHz) | 42.3 mW (the 1.3 bench's workload; goal at most 43.4 mW) |
| Bit slices | no register out of its slice | 0 of 1,253 | 0 of 1,253 | 0 of 1,253 | 0 of 1,253 | 0 of 1,253 | 0 of 1,253 |
| Global route | no overflow before detailed routing | 0 tracks | 0 tracks (functional stage) | 0 tracks (ECO stage) | 0 tracks (the 11 changed nets) | 0 tracks | 0 tracks |
| DRC, LVS, antennas | clean | clean (kit deck with its extra rules) | clean (the same) | clean (the same) | clean (the same); no opens | clean (kit deck with its extra rules) | clean (kit deck with its extra rules) |
| Coverage | 90% of lines and branches | 100% and 99.9% | 100% and 99.9% | 100% and 99.9% | 100% and 99.9% | 100% and 99.9% | 100% and 99.9% |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| ECO: cells added, removed, moved; nets rerouted | within the configuration's goals | - | 181, 52, 0 (0 resized); 495, against goals of 250, 73, 0 and 600 | 1,425, 10, 0 (0 resized); 727, against goals of 1,460, 10, 0 and 800 (nets first 600) | 0, 0, 0 (0 resized); 11, against goals of 0, 0, 0 and exactly 11 | - (a new layout) | - (a new layout) |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for listed exceptions | - | pass | pass | pass, with base layers and the layers from Via4 up | pass against 1.3: ports, pins, pin order, outline, TopMetal1, TopVia2 and TopMetal2 | pass against 1.3: ports, pins, pin order, outline, TopMetal1, TopVia2 and TopMetal2 |
| Status clear | acts in one core cycle; an event in either cycle keeps its bit | two cycles (F8) | two cycles (F8) | met; 224 checks of `pilot_faults` pass, 8 fail on the 1.1 RTL | the same as 1.2 | the same as 1.2 | the same as 1.2 |
| CAPABILITY | tells software the release | 0x0000_0104 | 0x0000_0104 | 0x0000_0104 | 0x0000_0134, REVISION 3; the bench reads the word and each field in every run, and fails on the 1.2 RTL | 0x0000_0134, as 1.3 | 0x0000_0134, as 1.3 |
| Spare cells | every standard cell within 150 um of a cluster holding the mix | none | none | 1,391 in 92 clusters (2.3%); farthest cell 139.5 um from a cluster centre; by function 184.4 um for the flip-flop, 161.2 for the multiplexer and 158.5 for the inverter | 5 used, 1,386 left; reach by function from its nearest unused spare 140.0 to 146.6 um for five functions, over 150 um for the flip-flop (184.4), multiplexer (161.2) and inverter (158.5), as on 1.2 | 1,960 in 132 clusters (3.3%), the 1.2 mix and an antenna diode each, placed before the clock tree; reach by function 112.4 to 119.9 um, none over 150 um | 1,988 in 130 clusters (3.2%), the 1.2 mix and an antenna diode each, placed before the clock tree; reach by function 112.4 to 118.4 um, none over 150 um |
| Clock slew | sign-off: 150 ps at register clock pins, typical corner; 1.5: 0.20 ns at every clock tree pin, three corners, both modes | 71 ps at register pins, typical (sign-off) | 90 ps | 90 ps | 90 ps; every tree pin 0.255 ns slow, 0.153 ns typical (`make clock-slew-baseline`, no limit set) | 88 ps | 96 ps at register pins, typical; every tree pin within 0.176 ns slow, 0.109 ns typical, 0.069 ns fast (`make low-power-clock-slew`) |

## What is closed and what is open

Closed: the specification, model, RTL and testbench; constraints for both
modes; the flow from synthesis to GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF and the SDC of both modes (`make views`); the review
findings R1 to R10, S1 to S5, T1 to T8, C1 to C5 and D1 to D5, each with its
test or run in `doc/design_review.rst`; the closure revision (pre-stage
period of 8 cycles, four lanes, list-store reads first); the second RTL
freeze and the fixed outline; global route at zero overflow; a clean
`make signoff` with SIGNOFF PASS and an empty `signoff/pending`. Release
1.1: the end of a stream as a functional ECO on the 1.0 database, its
review rows E1 to E5 and F1 to F7, and its sign-off. Release 1.2: the
status clear fixed (review row F8) and 1,391 spare cells added, as an ECO
on the 1.1 database, its review rows G1 to G17, and its sign-off. Release
1.3: the REVISION field (review row G8) as a metal-only fix made of five
of 1.2's spares, its review rows H1 to H6 and J1 to J12, the spare report
by function against 1.2's reach, a test that kills the first-block flag
survivor of another mutant draw, and its sign-off (below). Release 1.4: the
160 MHz speed grade as a new layout of the 1.3 RTL in the 1.3 outline and
pins, its review rows K1 to K5 and L1 to L9, spares placed with the
netlist that reach every logic cell within 150 um for each function, and
its sign-off (below). Test update after 1.4: the 1.3 bench's weaknesses
closed with three new checks and unit proofs of every survivor that
rested on reading, with review rows M1 to M5 and N1 to N4, and all five
configurations signed off again with the new bench (below). Release 1.5:
the power breakdown of 1.3 by class, unit and net, a tree built to a
0.20 ns clock slew limit with its own check at every clock tree pin,
power-priced and denser placement, clock gates on ten held register groups
(`eco/low_power/`), 42.3 mW against the 43.4 mW goal, review rows P1 to P4
and Q1 to Q8, and its sign-off (below).

Open: nothing is pending in any of the six configurations. Known weaknesses, each with
its effect at the ports in `doc/integration.rst`: three control mutants of
the sign-off's draw survive, because no port sequence reaches the state
they change; proofs now show that each changes nothing at the ports
(`runs/14_test_update.rst`), but the draw still counts them; a fabric reset alone before any
core reset leaves the commit state unknown, so both resets are needed at
power-up; the design is 1.7 times the planned 31,000 cells. In releases
1.0 and 1.1 a status clear can undo an event of its first core cycle;
release 1.2 fixes that. CAPABILITY reads the same in releases 1.0 to 1.2;
1.3 adds REVISION. The 1.2 goal for nets rerouted was raised from 600 to
800 after the first sign-off measured 1,032; the record gives the cause
and the fix.

Weaknesses found in release 1.3's work (`runs/12_revision_eco.rst`):

- Measured from each function's nearest spare, 1.2's spare plan leaves the
  flip-flop (184.4 um, 408 cells beyond 150 um), the multiplexer (161.2
  um) and the inverter (158.5 um) over the 150 um that it was planned for;
  its own report measured only to cluster centres (139.5 um). 1.3 makes
  none of them worse. No spare flip-flop has been used in a fix yet.
- Draws of mutants with seeds 2 and 3 left survivors besides the
  first-block flag, which the 1.3 bench now kills. Two more were caught
  by new checks (a read offered while read data waits, and resets that
  end apart). The rest are closed by the test update after 1.4.
- The scratch copy's route report holds false shorts where a tapped net's
  own shapes meet its held ones, so the layout is checked only after the
  splice; timing before routing sees the new nets with no wire.
- As before: the release runs' DRC leaves out the kit's extra rules (the
  `make signoff` runs run them clean), no run checks metal density, and no
  spare of 1.2 or 1.3 is an antenna diode (1.4 has one in each cluster).

Weaknesses found in release 1.5's work (`runs/15_low_power.rst`):

- Two of the ten new gates (the distance limit's root and step) and the
  reset terms of `step` and `data_count` change nothing at the ports, so
  mutants that force them open or drop the terms survive the locked bench.
  `make low-power-formal` proves the two gates changeless at the ports; the
  two reset terms are only argued (the step gate's proof also passes
  without its term), and a later draw may count them.
- Two broken copies of older proofs (`pad_flag`'s pad-word copy and
  `tracker_angle`'s restart copy) do not apply to the 1.5 sources, so
  those two properties have not been seen to fail on 1.5.
- Leaf clusters of the 1.5 tree hold up to eight sinks and are sized to
  the slew limit, so a metal fix that uses a spare flip-flop needs a leaf
  with room or a buffer of its own (review row Q3). No trial spare fix was
  timed on 1.5's parasitics (Q4).
- The power check prices a memory by its enables' probabilities taken as
  independent; holding an idle memory's read enable low would lower the
  figure without lowering the memory's power. 1.5 does not do that, and no
  check would notice it if a later change did.
- The 1.5 insertion is 0.038 ns later at the slow corner than 1.3's, and
  the port timing moves by up to 1.15 ns within the budgets (the AXI4-Lite
  outputs), so the chip's
  timing must be run again with the 1.5 views (Q5).

Weaknesses found in release 1.4's work (`runs/13_grade.rst`):

- The grade's synthesis aims at 6.8 ns, not 6.25 ns, because mapping at
  6.25 ns spends 4% more area than the outline leaves; layout sizing and
  buffering close the rest, so 1.4's margin (+0.114 ns) is a quarter of
  1.3's (+0.447 ns at 140 MHz).
- The memory reads close only because the capture registers of five of
  the six memories are clocked one or two buffers late. This moves the
  core_clk port register skew to 0.256 ns (limit 0.5 ns, 1.3: 0.083 ns),
  and the registers that the list store's captures launch lose up to
  0.26 ns, which timing repair wins back.
- The spare reach is measured over logic cells; tie cells and antenna
  diodes are left out, as in 1.2 and 1.3.
- 1.4 was signed off with the 1.3 bench unchanged; the test update after
  1.4 signs it off again with the new bench.

## Release 1.0

Release 1.0 is commit a58223e. From a fresh clone of it, `make signoff`
and then `signoff run signoff/spume_msd.toml --release` both ended with
**SIGNOFF PASS**, with nothing open and the same figures as the table above
(run 11, `runs/09_release.rst`). The release run's DRC leaves out the kit's
extra rules, which the `make signoff` run of the same commit ran clean, and
neither checks metal density, since the block has no metal fill.

`make views` builds the release's hand-off views under `build/spume_msd/`:
the GDS (`final/spume_msd.gds`), the LEF abstract, Liberty at the slow and
fast corners, the netlist, SPEF at both corners and the SDC of the `func` and
`shift` modes (`views/`). `doc/integration.rst` describes each of them and
what the chip must provide.

## Release 1.1

Release 1.1 adds the end of a stream: software writes `STREAM_END` (bit 1 of
the commit register) once the front end has stopped, and the block sends the
soft bits of every sample it holds (specification, End of a stream). It is
built as a functional ECO on the final database of release 1.0, which `make`
still rebuilds from the frozen RTL and scripts. The RTL, model and test
changes are patches in `eco/stream_flush/`, which `make flush-src` applies
to a copy under `build/spume_msd_flush/src/`. `scripts/eco_patch.py` finds
the registers whose next state changed by simulating both netlists over
random register and port values, and copies their new fan-in cones into the
layout, reusing 1.0 nets of the same function and support.
`flow/functional_eco.tcl` places the new cells without moving a 1.0 cell,
hangs the 15 new flops on clock leaves of flip-flops and in the scan chains,
routes incrementally and repairs timing with every 1.0 cell held; the flow's
own finish stage then fills the rows and writes the final database.
`signoff/spume_msd_flush.toml` is its sign-off configuration, with the same
locked limits, a `[frozen]` table started from the 1.0 final database and
the ECO's own goals.

Release 1.1 is commit c82adab. From a fresh clone of it, `make signoff`
and then `signoff run signoff/spume_msd_flush.toml --release` ended with
**SIGNOFF PASS**: 30 checks passed for `signoff/spume_msd.toml` and 32 for
`signoff/spume_msd_flush.toml` in the first, 32 in the second, each with
its record check comparing the figures with `runs/signoff.csv`, and nothing
open (run 16, `runs/10_stream_end_eco.rst`). Its design is that of commit
63f81b4, the later commits adding only records, the timing table's script
and documents. A fresh clone of 63f81b4 ran
`make signoff` (run 14): SIGNOFF PASS for `signoff/spume_msd.toml` (29
passed) and for `signoff/spume_msd_flush.toml` (31 passed, frozen, goals
and the fault included), with the project's own checks on both layouts.
Then, in the same clone, `signoff run signoff/spume_msd_flush.toml
--release` ended with SIGNOFF PASS, 32 passed and nothing open, the record
check included (run 15, `runs/10_stream_end_eco.rst`). The first fresh-clone run (run 13) failed
1.1's parasitics, port buffers, hold and port skew, which the fixes of
63f81b4 removed; the record gives the causes. As in 1.0, the release run's DRC leaves out the
kit's extra rules, which the `make signoff` runs ran clean, and no run
checks metal density, since the block has no metal fill.

![Layout of release 1.1, with the cells that the ECO added marked](runs/spume_msd_flush_layout.png)

The picture is the 1.1 layout of run 14 drawn as the one above, with the
181 cells that the ECO added marked as white squares framed in red
(`make flush-picture`). Most sit beside the elastic buffer (brown, left of
centre) and the register file (lavender, top); the rest are new flops placed
near the clock leaves and scan neighbours that took them.

`make flush-views` builds the hand-off views of 1.1 under
`build/spume_msd_flush/`, named as those of 1.0 (`final/spume_msd.gds`,
`views/`); `doc/integration.rst` says what changed for the chip.

## Release 1.2

Release 1.2 fixes the sticky-status clear, which now acts in exactly one
core cycle, so an event in either core cycle of the clear keeps its bit
(interface, STATUS), and adds 1,391 spare cells in 92 clusters, so that a
later fix can be made in metal alone (specification, Spare cells). It is
built as an ECO on the final database of release 1.1, which `make` still
rebuilds. The RTL and test changes are patches in `eco/status_clear/`,
applied after those of 1.1 by `make spares-src`. `scripts/spare_plan.py`
puts the clusters on a staggered 130 um grid in the free sites of 1.1's
rows, and `flow/spares_eco.tcl` places and ties them, brings in the
clear's cones (4 registers, 17 gates, 4 ties and 9 buffers that keep the
new loads off 1.1's drivers) without moving a 1.1 cell, routes
incrementally and repairs with every 1.1 cell held. The procedures that it
shares with the 1.1 stage are in `flow/eco_common.tcl`; the 1.1 stage
rebuilt from them gives a bit-identical layout. `make spares-report`
checks the reach of the clusters. `signoff/spume_msd_spares.toml` is the
sign-off configuration, with the same locked limits, a `[frozen]` table
started from the 1.1 final database and the ECO's own goals.

Release 1.2 is commit ec828d0. From a fresh clone of it (run 21),
`make -j3 signoff` rebuilt 1.0, 1.1 and 1.2 and ended with **SIGNOFF
PASS** for all three configurations (30, 32 and 32 checks passed, the
record checks included), and `signoff run signoff/spume_msd_spares.toml
--release` then ended with SIGNOFF PASS, 32 passed and nothing open. Its
design is that of commit ac5ccac, the later commits adding only records,
documents and the tools README.

From a fresh clone of commit ac5ccac (run 19), `make -j3 signoff` rebuilt
1.0, 1.1 and 1.2 and ended with **SIGNOFF PASS** for all three
configurations: 30 checks passed for `signoff/spume_msd.toml`, 32 for
`signoff/spume_msd_flush.toml` and 32 for `signoff/spume_msd_spares.toml`
(frozen, goals, the fault and the record comparison included), with the
project's own checks on the three layouts. Then, in the same clone,
`signoff run signoff/spume_msd_spares.toml --release` ended with SIGNOFF
PASS, 32 passed and nothing open (run 20, `runs/11_spares_eco.rst`). The
`[frozen]` check shows no 1.1 cell moved or resized; the spare report's
farthest standard cell is 139.5 um from a cluster. The first sign-off of
the working build (run 17) missed the goal for nets rerouted, 1,032
against 600; the spare plan now keeps clusters off sites under Metal1
signal wires (727), and the goal was raised to 800, as the record and the
configuration say. As in 1.0 and 1.1, the release run's DRC leaves out the
kit's extra rules, which the `make signoff` run ran clean, and no run
checks metal density.

![Layout of release 1.2, with the spare clusters and the clear's cells marked](runs/spume_msd_spares_layout.png)

The picture is the 1.2 layout drawn as the one above, with the 1,391 spare
cells and the clear's 34 cells marked as white squares framed in red
(`make spares-picture`). The clusters stand on the staggered grid, moved
off the memories and the two blockages east of the list insertion.

`make spares-views` builds the hand-off views of 1.2 under
`build/spume_msd_spares/`, named as those of 1.0; `doc/integration.rst`
says what changed for the chip and how a later fix uses the spares.

## Release 1.3

Release 1.3 adds REVISION to CAPABILITY: bits 7:4 read 3, so the register
reads 0x0000_0134, and a driver can tell that `STREAM_END` and the
one-cycle status clear are present (interface, Register map). Software
compares only the defined fields, since bits 7:4 read 0 before 1.3. It is
the block's first metal-only revision: every cell of 1.2 keeps its master
and place, fill and ties included, the new logic is five of 1.2's spares,
and nothing on Via4 or above changes (specification, Revision field in
metal). The RTL and test changes are patches in `eco/revision/`, applied
after those of 1.1 and 1.2 by `make revision-src`. The fix reads 1.2's
own address-0 decode and read handshake, so it needs three NOR gates and
two inverters of cluster c084, beside the read-data register, listed with
their connections in `eco/revision/metal_fix.tsv`. The stages
`flow/revision_connect.tcl`, `revision_time.tcl`, `revision_route.tcl` and
`revision_final.tcl` connect the spares on 1.2's final database, time them
on 1.2's parasitics at both corners in both modes before routing, route
the 11 changed nets on Metal1 to Metal4 in a scratch copy in which every
other net's wires are held, and splice the routes into the layout
(`scripts/splice_routes.py`). The two 1.2 nets that the fix reads keep
their wiring and gain a branch from their driver. `signoff/spume_msd_revision.toml`
is the sign-off configuration, with the same locked limits, a `[frozen]`
table started from the 1.2 final database that keeps the base layers and
the layers from Via4 up, and goals of no cell changed and exactly 11 nets
rerouted, set from the plan before the stage first routed.

Release 1.3 is commit 783854b. From a fresh clone of it (run 27),
`make -j3 signoff` rebuilt 1.0, 1.1, 1.2 and 1.3 and ended with **SIGNOFF
PASS** for all four configurations (30, 32, 32 and 32 checks passed, the
record checks included), and `signoff run signoff/spume_msd_revision.toml
--release` then ended with SIGNOFF PASS, 32 passed and nothing open. Its
design is that of commit a8dc477, the later commit adding only records and
documents.

From a fresh clone of commit a8dc477 (run 25), `make -j4 signoff` rebuilt
1.0, 1.1, 1.2 and 1.3 and ended with **SIGNOFF PASS** for
`signoff/spume_msd.toml` (30 checks passed), `signoff/spume_msd_flush.toml`
(32) and `signoff/spume_msd_revision.toml` (32, frozen, goals, the fault
and the record comparison included), after the project's own checks on
each layout. The machine ran out of memory with four sign-off runs at
once and ended the 1.2 run, so `make spares-signoff` was run again in the
same clone: SIGNOFF PASS, 32 passed. Run `make signoff` with `-j3` at most.
Then, in the same clone, `signoff run signoff/spume_msd_revision.toml
--release` ended with SIGNOFF PASS, 32 passed and nothing open (run 26).
The 1.3 final DEF is bit-identical with that of the working build's
recorded sign-off (run 24).

The project's own checks on the 1.3 layout are floorplan and scan
targets, scan shift through all eight chains, the four-state reset check,
slices, port timing of the 1.3 Liberty, pins by edge, the spare report
against 1.2's reach and the GDS layer comparison. `[frozen]` shows no cell
added, removed, moved or resized and nothing changed on Via4 or above; 11
nets were rerouted, as planned, and worst setup and hold equal 1.2's in
every mode and corner within 0.001 ns (`runs/12_revision_timing.rst`).
The first sign-off of the working build (run 22) failed the kit's fanout
limit on the handshake net that the first plan tapped; the record gives
the fix. As before, the release run's DRC leaves out the kit's extra
rules, which the `make signoff` run ran clean, and no run checks metal
density.

![Layout of release 1.3, with the five spares in use marked](runs/spume_msd_revision_layout.png)

The picture is the 1.3 layout drawn as the one above, with the five spares
that the fix uses marked as white squares framed in red
(`make revision-picture`), in cluster c084 beside the register file
(lavender, top).

`make revision-views` builds the hand-off views of 1.3 under
`build/spume_msd_revision/`, named as those of 1.0. The LEF has the same
pins as 1.2's, and a chip taped out with 1.2 needs new masks for Metal1 to
Metal4 and Via1 to Via3 only (`make revision-layers` compares the two
GDS files); `doc/integration.rst` gives the spares used and left.

## Release 1.4

Release 1.4 is a second product of the 1.3 design: Spume-MSD at 160 MHz
core and 80 MHz fabric (13.3 Msym/s at four lanes), in the 1.3 outline
and pins, so that the chip can place it where 1.3 sits (specification, 160
MHz speed grade). It is a new layout from synthesis of the unchanged 1.3
RTL, in `build/spume_msd_160/` (`grade.mk`); 1.0 to 1.3 stay as they are,
and `make check-release-defs` holds their final DEFs to those of 783854b
(`runs/release_1.3_defs.sha256`). The grade's clock file
(`constraints/spume_msd_160_clocks.sdc`) sets the core period that the
1.3 functional constraints read, so the two grades' constraints differ only
in the clocks and the reset bounds; `flow/settings_160.tcl` holds what else
differs: the 1.3 pins (`flow/spume_msd_160_pins.tcl`, written from the 1.3
final DEF by `make grade-pins`), and the margin of the memory reads.

What changed in the flow for 6.25 ns, each with its path before and after
in `runs/13_grade.rst`:

- Synthesis at 6.25 ns met timing at placement nearly (-0.151 ns) but
  spent 875,553 um^2, over the 854,109 um^2 that the outline leaves at 56%
  starting utilization (K3). It aims at 6.8 ns with high effort instead
  (`constraints/spume_msd_160_synth.sdc`): 840,007 um^2, 55.92%.
- After the clock tree the only misses were memory reads (-0.041 ns, K5):
  the late derate on a memory's branch against the early one on its capture
  registers'. The capture registers of a memory whose reads keep under
  0.1 ns get a clock buffer of their own on each leaf, one or two stages,
  before timing repair (`flow/memory_clock.tcl`).
- Spares go in at placement, before the clock tree: the 1.2 mix and an
  antenna diode in each of 132 clusters, over movable cells that
  legalization moves aside, until every placed cell is within 120 um of a
  spare of each function (`flow/spares.tcl`, `scripts/spare_plan.py`).
  On the final layout the report by function gives 112.4 to 119.9 um, and
  it fails with the flip-flops near the register file taken
  (`make check-grade-spare-report`).
- The floorplan places 1.3's pins in place of the pin placer, which had
  followed the new netlist and failed `[frozen]` on 171 pins (run 30).

`signoff/spume_msd_160.toml` includes the locked 160 MHz limits, names the
grade's clock file in the functional mode, and has a `[frozen]` table that
starts from the 1.3 final DEF and keeps ports, pins, pin order, outline and
the TopMetal1, TopVia2 and TopMetal2 layers (K4). Its design description is
written from the 1.3 copy's with the clocks' periods and targets changed,
and `make check-grade-description` fails on any other difference and on
periods other than the locked limits' (K2; seen to fail on three damaged
copies). The bench is the locked 1.3 bench: word latency 97 cycles, as in
1.3 (K1), with no RTL change.

The recorded sign-off of the working build (run 31, commit 6b3d804) ended
with **SIGNOFF PASS**, 30 checks passed: setup +0.114 ns at the slow corner
(the worst path would close at 163 MHz), hold +0.101 ns functional and
+0.075 ns shift at the fast corner, 53.3 mW on the workload at 160 MHz,
IR drop 0.088% and 0.074%. `runs/13_grade_timing.rst` compares the worst
slack with 1.3's by mode and corner (`make grade-timing`). The project's
own checks on the layout are the pins and description checks, floorplan
and scan targets at placement and on the final layout, scan shift
through all eight chains of the final netlist, the four-state reset check
on the RTL and on the final netlist with the kit's cell models (`make
grade-xcheck-netlist`, seen to fail with `s_axis_tready` cut from its
driver), the unit benches, port timing of the 1.4 Liberty at 6.25 ns,
pins by edge and the spare report. The clock trees: core_clk port
register skew 0.256 ns and fabric_clk 0.033 ns at the slow corner (limit
0.5 ns), the mean arrival of fabric_clk 0.089 ns ahead of core_clk's at
the slow corner and 0.066 ns at the fast one, and a clock slew of at most
88 ps at the typical corner (limit 150 ps; the SDC sets none).

Release 1.4 is commit 74052fc. From a fresh clone of it, `make -j3
signoff` (run 32, about 80 minutes) ended with **SIGNOFF PASS** for all
five configurations (`spume_msd` 30 checks passed, `spume_msd_flush`,
`spume_msd_spares` and `spume_msd_revision` 32 each, `spume_msd_160` 31
with its record check) and `check-release-defs` passed; then
`signoff run signoff/spume_msd_160.toml --release` (run 33) ended with
**SIGNOFF PASS**, 31 checks passed, `frozen` holding the 1.3 outline and
pins (7 of 7) and DRC clean (3 of 3, 730 s). Nothing is pending.

![Layout of release 1.4, with the spare clusters marked](runs/spume_msd_160_layout.png)

The picture is the 1.4 layout drawn as the one above, with the spare
cells marked in red (`make grade-picture`; antenna diodes are not drawn).

`make grade-views` builds the hand-off views of 1.4 under
`build/spume_msd_160/`, named as those of 1.0; `doc/integration.rst`
gives the port timing of both grades side by side and what changes for the
chip.

## Test update after release 1.4

The bench and the proofs changed after release 1.4; the RTL, constraints,
flow and the five layouts did not, and their final DEFs are those of
release 1.4 (`make check-release-defs`). The record is
`runs/14_test_update.rst`.

| Weakness of the 1.3 bench | Now |
|---|---|
| A core that also loads the committed set in the second cycle after a core reset passed | commits on each core edge from R-1 to R+3 of five core resets, each changing the scale, ring ratio and initial radius, and the pilot spacing on the edges; four broken copies fail |
| The status-clear checks could not see a clear acting a fabric cycle late | the 1.2 bench already failed such a copy through its calibration; six clears per bit with the event on fixed edges E-2 to E+3 now test the rule directly |
| The list store's write-phase mutant (seed 3's 7) was reachable by no run | caught by `core_reset`, which ends with an empty list after a 152-list segment |
| Nine survivors and the phase-tracker bit rested on reading | 24 k-induction tasks (`make formal`) show that each changes nothing at the ports, every unit assumption discharged down to the pins; 36 broken copies fail (`make formal-broken`) |

Figures: the sign-off's draw and coverage are unchanged on all five
configurations (30 of 30, 17 of 20, 100% and 99.9%); the seed-3 draw
rises from 27 to 28 of 30; a new draw with seed 4, run once, gave 27 of 30
and 19 of 20, and of its four survivors two are co-beam index bits that
the proofs cover, one was answered afterwards by a proof and one by a
test; no recorded bench figure moved. A fresh clone of e65a0e5 ran `make -j3
signoff` (run 39): **SIGNOFF PASS** on all five configurations with the
new bench, every record check passing and the five final DEFs those of
release 1.4.

Still open: the loop gains kp and ki are not shown by any commit around a
core reset, since the first block after a reset does not use them; the
memory macros' column-by-column behaviour, on which the list store's proof
rests, is read from the kit's model and not proved; the pins' reset
length, static `test_mode` and `scan_en` at 0 are taken from the
interface's port table; the 1.0 to 1.2 benches have no timed commit
around a core reset; the sign-off's own draw still counts the three
proved control survivors.

## Release 1.5

Release 1.5 is the 140 MHz product at lower power, a drop-in replacement
for 1.3: the same function, registers (REVISION stays 3), pins, outline,
port budgets and latencies (specification, Low-power layout and clock
gates). It is a new layout from synthesis in `build/spume_msd_low_power/`
(`low_power.mk`), of the 1.3 RTL with the patch in `eco/low_power/`; 1.0
to 1.4 stay as they are. Its goal is at most 43.4 mW on the bench's
workload at the typical corner, 5% below 1.3's 45.7 mW, with at least
0.10 ns of setup slack left at the slow corner for spare-cell fixes.

`make revision-breakdown` splits the power of the 1.3 layout by class,
unit and net from the files that the sign-off's power check read
(`scripts/power_breakdown.tcl`; its total equals the check's). Every change
below names the line it reduces, with the trial that measured it in
`runs/15_low_power.rst`:

| Change | Line it reduces | Effect |
|---|---|---|
| A new tree, built to a 0.20 ns clock slew limit at the slow corner in both modes (`constraints/spume_msd_low_power.sdc`) | clock tree buffers and nets, 7.25 mW | -1.2 mW |
| Power-priced placement and repair, placement density 0.70, list-store channel mouths at 20% (`flow/settings_low_power.tcl`) | combinational logic and buffers, 12.6 mW | -0.7 mW |
| Clock gates on ten register groups that loaded through a hold multiplexer, 204 flip-flops (`eco/low_power/rtl.patch`) | register clock pins, 10.87 mW, and the tree | -1.5 mW |
| Mapping for area, a tree without the largest buffer, sizing recovery alone, bounded leaf clusters | - | none or worse; not kept |

The layout levers alone reached 43.8 mW after three attempts (the tree,
mapping and sizing, placement). The breakdown showed more within reach
than the plan's levers: 301 flip-flops took every clock edge although they
load under an enable. The patch gates ten such groups (port registers and
groups with an enable of their own for each bit left out) with their load
condition, so every register loads in exactly the cycles it
did; the locked bench passes on it with the 1.3 figures (coverage 100% and
99.9%, mutants 30 of 30 and 17 of 20). The distance limit's two gates can
be forced open without any change at the ports, and `make
low-power-formal` proves that by induction, beside the proofs of the eight
units that the patch touches (25 tasks; `make low-power-formal-broken`
sees the new proof's three broken copies fail).

`make low-power-clock-slew` reads the slew at every pin of the clock tree
(9,154 pins: buffers, clock gates, register and memory clock pins) at the
slow, typical and fast corners in both modes on the final layout, and makes
`make signoff` fail where one is over 0.20 ns; `make
check-clock-slew-fails` sees it fail at 0.05 ns. 1.5's worst pin is
0.176 ns at the slow corner (0.109 ns typical). `make clock-slew-baseline`
reports the 1.3 tree without a limit: 0.255 ns at the slow corner, on the
clock gate that the last buffer of the fabric_clk delay chain drives, which
is why 1.5 builds that chain of `sg13g2_buf_4`.

The recorded sign-off of the working build (run 43, commit 80595fa) ended
with **SIGNOFF PASS**, 30 checks passed: 42.3 mW (register clock pins
9.70 mW, memories 9.36, combinational 8.07, clock tree 5.54, register data
5.19, other buffers 4.10), setup +0.159 ns at the slow corner, hold
+0.094 ns functional and +0.055 ns shift at the fast corner, IR drop
0.059% and 0.073%, port register skew 0.083 ns, `frozen` holding the 1.3
outline and pins, DRC, LVS and antennas clean. The project's own checks on
the layout are those of 1.4 (floorplan and scan targets at placement and
final, scan shift, four-state reset on RTL and netlist, unit benches, port
timing, pins by edge, spare report) and the clock slew check.
`runs/15_low_power_timing.rst` compares the worst slack with 1.3's by
mode and corner (`make low-power-timing`).

From a fresh clone of 6703d0f, `make -j3 signoff` (run 45, 68 minutes)
ended with **SIGNOFF PASS** for all six configurations (`spume_msd` 30
checks passed, `spume_msd_flush`, `spume_msd_spares` and
`spume_msd_revision` 32 each, `spume_msd_160` and `spume_msd_low_power` 31
each with their record checks), `check-release-defs` passed against the
1.3 and 1.4 records, and the breakdowns gave 45.740 mW for 1.3 and
42.330 mW for 1.5. Then `signoff run signoff/spume_msd_low_power.toml
--release` in that clone (run 46) ended with **SIGNOFF PASS**, 31 checks
passed, `frozen` holding the 1.3 outline and pins and the goals met. CI
(`.ci/run`, empty HOME, clean clone of 6703d0f) passed 27 checks in 13.2
minutes. Nothing is pending.

![Layout of release 1.5, with the spare clusters marked](runs/spume_msd_low_power_layout.png)

The picture is the 1.5 layout drawn as the one above, with the spare
cells marked in red (`make low-power-picture`). The denser placement
leaves the logic in tighter blocks than in 1.3.

Release 1.5 is commit 45a1f99, with the design of 6703d0f; the commits after
6703d0f add only records and documents.

`make low-power-views` builds the hand-off views of 1.5 under
`build/spume_msd_low_power/`, named as those of 1.0; `doc/integration.rst`
gives the power by class, clock insertion and port timing of 1.3 and 1.5
side by side.

## Using the repository

| Command | What it does |
|---|---|
| `make -j2 ci` | the test command: feed-point check, bench, coverage and mutants of the six configurations, the 1.1, 1.2 and 1.3 case checks, the 1.4 description check; the 1.0, 1.4 and 1.5 flows through placement; constraint, floorplan and equivalence checks and early sign-off of each |
| `make place` | synthesis, floorplan, power grid, scan, bit slices, placement and scan stitching |
| `make final gds views` | clock trees, routing, ECO, fill, the GDS and the hand-off views |
| `make signoff` | everything above from a clean checkout, the project's own checks (floorplan, scan shift, four-state reset, unit benches, port timing, pins), then the full sign-off run, for release 1.0, the ECOs of 1.1 and 1.2, the metal-only fix of 1.3 and the 160 MHz grade of 1.4 and the low-power 1.5, the check that 1.0 to 1.4 are unchanged, and the power breakdowns of 1.3 and 1.5 and the 1.3 clock slew baseline; with `-j3` at most, since four sign-off runs at once used up 47 GB |
| `make flush-final flush-views` | the patched copy, its synthesis, the functional ECO on the 1.0 database, fill, GDS and views of 1.1 |
| `make flush-signoff` | the project's own checks on the 1.1 layout, then the sign-off run of `signoff/spume_msd_flush.toml` |
| `make flush-picture` | the 1.1 layout picture with the added cells marked |
| `make eco-timing` | the table of worst setup and hold of 1.0 and 1.1 by mode and corner, from the two sign-off runs |
| `make spares-final spares-views` | the 1.2 patched copy, its synthesis, the spare plan, the ECO on the 1.1 database, fill, GDS and views of 1.2 |
| `make spares-signoff` | the project's own checks on the 1.2 layout, the spare report among them, then the sign-off run of `signoff/spume_msd_spares.toml` |
| `make spares-picture` | the 1.2 layout picture with the spares and the clear's cells marked |
| `make spares-timing` | the table of worst setup and hold of 1.1 and 1.2 by mode and corner, from the two sign-off runs |
| `make revision-final revision-views` | the 1.3 patched copy and its synthesis, the spare connections on the 1.2 database, their timing before routing, the routes of the changed nets, the final checks, GDS and views of 1.3 |
| `make revision-signoff` | the project's own checks on the 1.3 layout (the spare report against 1.2's reach and the GDS layer comparison among them), then the sign-off run of `signoff/spume_msd_revision.toml` |
| `make revision-picture` | the 1.3 layout picture with the spares in use marked |
| `make revision-timing` | the table of worst setup and hold of 1.2 and 1.3 by mode and corner, from the two sign-off runs |
| `make grade-final grade-views` | the 1.4 description, synthesis of the 1.3 RTL for the 160 MHz grade, floorplan with the 1.3 pins, placement, spares, clock trees, routing, ECO, fill, GDS and views under `build/spume_msd_160/` |
| `make grade-signoff` | the project's own checks on the 1.4 layout, then the sign-off run of `signoff/spume_msd_160.toml` |
| `make grade-picture` | the 1.4 layout picture with the spare clusters marked |
| `make low-power-final low-power-views` | the 1.5 patched copy, its synthesis, floorplan with the 1.3 pins, placement, spares, clock trees, routing, ECO, fill, GDS and views under `build/spume_msd_low_power/` |
| `make low-power-signoff` | the project's own checks on the 1.5 layout (the clock slew check and its failing run among them), then the sign-off run of `signoff/spume_msd_low_power.toml` |
| `make low-power-breakdown`, `make revision-breakdown` | the power of 1.5 or 1.3 by class, unit and net, from the files of its sign-off run |
| `make low-power-clock-slew`, `make clock-slew-baseline` | the slew at every clock tree pin at three corners and both modes, of 1.5 against 0.20 ns, and of 1.3 as figures only |
| `make low-power-formal`, `make low-power-formal-broken` | the proofs of the units that the 1.5 patch touches and of the distance limit's gates, on the 1.5 sources, and the broken copies of the latter |
| `make low-power-picture` | the 1.5 layout picture with the spare clusters marked |
| `make grade-timing` | the table of worst setup and hold of 1.3 and 1.4 by mode and corner, from the two sign-off runs |
| `make low-power-timing` | the same for 1.3 and 1.5 |
| `make grade-pins` | rewrites `flow/spume_msd_160_pins.tcl` from the 1.3 final DEF |
| `make check-release-defs` | fails when a final DEF of 1.0 to 1.3 differs from release 1.3's, or one of the five from release 1.4's |
| `make formal` | the unit proofs of `tests/formal` on the 1.3 sources, and the simulation that matches the proofs' clock-gate model with the kit cell; fails on any task not proved |
| `make formal-broken` | each proof on its broken copies, every one of which must fail |
| `make bench-broken` | the bench on the broken RTL copies of `tests/broken`, every one of which must fail with its listed messages |
| `make spare-reach-baseline` | rewrites the committed reach of 1.2's spares by function from the 1.2 layout |
| `make outline` | the outline that a netlist gives, used once at RTL freeze |
| `make feed-points` | writes the static-drop feed points from the outline |
| `make units` | the unit benches |
| `make picture` | the layout picture above |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make -j2 ci`. The
build folder is `build/`, and every stage saves a database that the next one
starts from; a stage reruns only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3 with numpy.
The synthesis, layout, simulation and equivalence tools and the commands that
call them are described in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/integration.rst`: the hand-off views, port timing, and what the chip must provide
- `runs/`: the table of runs and a record of each run that decided something
