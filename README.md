# Spume-MSD

Spume-MSD is the joint two-stream 16APSK detector of a multibeam satellite
terminal's baseband chip. It removes the residual carrier phase with a
pilot-aided loop, estimates the 2x1 channel of the own beam and the strongest
co-beam from orthogonal pilot blocks, runs a list sphere search over the 256
symbol pairs with four node-evaluation lanes, and sends four 6-bit max-log
soft bits per own symbol to the LDPC decoder. It is hardened as one flat IHP
SG13G2 macro, `spume_msd`, with six SRAMs.

Two releases are current, both in the same outline and with the same pins.
Release 1.5.1 runs at 140 MHz and is a drop-in replacement for releases 1.3
and 1.5, at 7.5% lower power than 1.3, and release 1.4.1 runs at 160 MHz.
Each is its release (1.5 or 1.4) with the reset-order fix, made by a
functional ECO: after both resets, in either order, the defaults are in
force and STATUS reads 0. Releases 1.0 to 1.5 are superseded, but they stay
buildable and `make signoff` still signs them off.

![Layout of release 1.5.1, coloured by unit](doc/spume_msd_reset_fix_layout.png)

The picture shows the final 1.5.1 layout with each cell coloured by its unit:
input stage blue, derotator cyan, phase tracker purple, gain estimator pink,
elastic buffer brown, search orange, lanes red, list insertion green, list
store olive, LLR unit yellow and register file lavender. Dark grey cells
belong to no single unit (clock tree, ties and spares among them). The six
SRAMs are the grey blocks with white frames, and the pins are the white
marks on the edges. `make reset-fix-unit-picture` draws it from the 1.5.1
database, which `make reset-fix-final` rebuilds.

## Targets and results

The figures of 1.5.1 come from its recorded sign-off on the working build
of the design, flow and configurations of commit 96875ab (run 52), and a
fresh clone of 9039cb2 gave the same figures and final DEFs (run 53), with
the release run of 1.5.1 in that clone (run 54). Those of 1.4.1 come from
its recorded sign-off on the working build of e3d9168 (run 49), with the
fresh clone and release run of 83dad0c (runs 50 and 51); run 53 rebuilt it
with the same final DEF. Run numbers are those of `runs/README.rst`, and
the figures of every release are in `doc/releases.rst`.

| Target | Requirement | 1.5.1, 140 MHz (run 52) | 1.4.1, 160 MHz (run 49) |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (1.4.1: 160 MHz) | setup slack +0.159 ns | setup slack +0.114 ns |
| Hold, fast corner | met in both modes | +0.094 ns functional, +0.054 ns shift | +0.096 ns functional, +0.075 ns shift |
| Fabric clock | 70 MHz (1.4.1: 80 MHz), edge-aligned | met | met |
| Scan shift | 25 MHz, 8 chains | met, chains of 787 and 788 flops | met, chains of 787 and 788 flops |
| Throughput | one symbol per 12 cycles | 12.00 cycles | 12.00 cycles (13.3 Msym/s) |
| End of a stream | every word sent within 7 + 12 W + 94 cycles | met, a single held word out in 94 cycles | met, a single held word out in 94 cycles |
| Port budgets | 2.5 ns samples, 3.6 ns soft bits, 7.0 ns AXI4-Lite | met, core_clk port register skew 0.061 ns (limit 0.5) | met, core_clk port register skew 0.256 ns (limit 0.5) |
| Size | about 31,000 cells, 62,000 ceiling | 52,267 synthesized cells; the ECO adds 112 cells to 1.5 and removes 72 | 52,512 synthesized cells; the ECO adds 109 cells to 1.4 and removes 68 |
| Outline | 2,491,547 um^2 at 56% starting utilization | 59.9% final (1.5 started at 55.98%) | 62.0% final (1.4 started at 55.92%) |
| Static IR drop | 3% per rail | 0.059% VDD, 0.073% VSS | 0.088% VDD, 0.074% VSS |
| Power on the workload | 1.5.1: at most 43.4 mW | 42.33 mW | 53.35 mW |
| Clock slew | 150 ps at register pins (1.5.1: 0.20 ns at every tree pin) | 96 ps (tree pins 0.176 ns slow) | 88 ps |
| Bit slices | no register out of its slice | 0 of 1,253 | 0 of 1,253 |
| Global route | no overflow | none added by the ECO | none added by the ECO |
| DRC, LVS, antennas | clean | clean | clean |
| Coverage | 90% of lines and branches | 100%, 99.9% | 100%, 99.9% |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| Status clear | one core cycle | met | met |
| Both resets | defaults in force and STATUS 0, in either order | met (new test, proof reset_pair) | met (new test, proof reset_pair) |
| CAPABILITY | tells software the release | 0x0000_0134 (REVISION 3, as 1.3) | 0x0000_0134 (REVISION 3, as 1.3) |
| Spare cells | every standard cell within 150 um of a cluster holding the mix | 1.5's 1,988 in 130 clusters, none in use; every logic cell within 118.4 um of a spare of each function | 1.4's 1,960 in 132 clusters, none in use; every logic cell within 119.9 um of a spare of each function |
| Outline, pins, placement | those of 1.3; the ECO keeps the release's placement and clock tree | frozen checks pass | frozen checks pass |

## Releases

| Release | What it is | Sign-off configuration | Commit | Sign-off and release runs |
|---|---|---|---|---|
| 1.0 | the detector at 140 MHz | `signoff/spume_msd.toml` | a58223e | 10, 11 |
| 1.1 | end of a stream, by a functional ECO on 1.0 | `signoff/spume_msd_flush.toml` | c82adab | 14, 15, 16 |
| 1.2 | one-cycle status clear and spare cells, by an ECO on 1.1 | `signoff/spume_msd_spares.toml` | ec828d0 | 19, 20, 21 |
| 1.3 | REVISION field, by a metal-only fix of 1.2 | `signoff/spume_msd_revision.toml` | 783854b | 25, 26, 27 |
| 1.4 | 160 MHz speed grade, a new layout of the 1.3 RTL | `signoff/spume_msd_160.toml` | 74052fc | 31, 32, 33 |
| 1.5 | 140 MHz at lower power, replaces 1.3 | `signoff/spume_msd_low_power.toml` | 45a1f99 | 43, 45, 46 |
| 1.4.1 | 1.4 with the reset-order fix, by a functional ECO on 1.4 | `signoff/spume_msd_160_reset_fix.toml` | 83dad0c | 49, 50, 51 |
| 1.5.1 | 1.5 with the reset-order fix, by a functional ECO on 1.5 | `signoff/spume_msd_reset_fix.toml` | 9039cb2 | 52, 53, 54 |

A release's commit can add records and documents to the commit that its
runs were made on, and `doc/releases.rst` names both. After release 1.4 the
bench and the proofs were updated, with no layout change, and all five
configurations of that time were signed off again from a fresh clone of
e65a0e5 (run 39). A fresh clone of e710179 signed off all six again with
the same figures (run 47). Release 1.4.1 is the design, flow and
configurations of 83dad0c, and release 1.5.1 those of 9039cb2, which lays
1.5.1 out on the final database of the 1.5 release; the commits after
9039cb2 add documents and records only. Every release rebuilds to its
recorded final DEF on build machines with or without AVX-512, since the
spare plan runs numpy's x86-64-v3 kernels on all of them (`make
check-spare-plans`, `runs/18_release_rebuild.rst`).

## What is closed and what is open

Every release above ends with SIGNOFF PASS from the `signoff` command, and
nothing is pending in `signoff/pending`. Every review finding has a row in
the design review with its test or run, or the reason it has none. The
design is 1.7 times the planned 31,000 cells, within the 62,000 ceiling.

These items stay open, each with the document and section that gives the
details. The weaknesses of the superseded releases are listed with each
release in `doc/releases.rst`.

| Open item or weakness | Where |
|---|---|
| Release 1.5.1, like 1.5, moves the clock insertion and the port timing against 1.3 (up to 1.15 ns, within the budgets), and the ECO makes outputs up to 0.068 ns later than 1.5's, so re-time the chip with the 1.5.1 views | integration notes, Low-power release (release 1.5) and Reset-order fix |
| The 1.5 and 1.5.1 layouts rebuild as released only with numpy's x86-64-v3 sort kernels as numpy 2.4.6 has them; the spare plan stops where numpy lacks them, and CI's spare plan check fails if a later numpy orders equal keys otherwise | releases, Releases 1.4.1 and 1.5.1 |
| A fabric reset that takes effect on the edge that accepts the first data sample after a core reset gives the defaults but leaves COMMIT_PENDING set until the next frame start | interface, Resets |
| The bench allows twelve runs, so the reset-order test runs inside the resets-together run, and the sign-off's mutant draw has no mutant in the fix's logic | releases, Releases 1.4.1 and 1.5.1 |
| Apply both resets at power-up, since a fabric reset alone leaves the commit state unknown | integration notes, Resets and Known weaknesses |
| A spare flip-flop fix on 1.5.1 needs a clock leaf with fewer than eight sinks or a buffer of its own, and no trial fix has been timed on 1.5 or 1.5.1 | design review, Release 1.5 (Q3, Q4) |
| 1.4's synthesis aims at 6.8 ns to stay within the outline, so its setup margin, and 1.4.1's, is +0.114 ns | releases, Release 1.4 |
| 1.4 clocks five memories' capture registers late to close the memory reads, so its core_clk port register skew, and 1.4.1's, is 0.256 ns (limit 0.5 ns) | releases, Release 1.4 |
| Three control mutants of the sign-off's draw survive; proofs show that none changes anything at the ports | releases, Test update after release 1.4 |
| In 1.5, two new clock gates and two reset terms change nothing at the ports, so a later mutant draw may count them | releases, Release 1.5 |
| Two broken copies of older proofs do not apply to the 1.5 sources, so those two properties have not been seen to fail on 1.5 | releases, Release 1.5 |
| The power check prices each memory by independent enable probabilities, so an idle read enable held low would lower the figure without lowering the power | releases, Release 1.5 |
| Some properties rest on reading rather than a test (loop gains around a core reset, the memories' bit columns, the pins' reset length) | releases, Test update after release 1.4 |
| Spare reach is measured over logic cells only | releases, Release 1.4 |
| Power and static drop take the SRAMs' current from the kit's Liberty power tables, so they rest on the kit's abstract views | integration notes, Hand-off views |
| No run checks metal density, and the release runs' DRC leaves out the kit's extra rules (`make signoff` runs them) | releases, Release 1.3 |

## Building and testing

The test command is `make -j2 ci`. `.ci/run` installs what it needs and
calls it. It runs the bench, coverage and mutants of all eight
configurations, the cases check of the reset-order test, the flows of 1.0,
1.4 and 1.5 through placement with their constraint, floorplan and
equivalence checks, an early sign-off of each, and the spare plans of 1.4
and 1.5 against those of the release layouts. A clean clone of 94e4ae8
passed all 32 in 10.5 minutes.

`make signoff` rebuilds every release from a clean checkout, runs the
project's own checks on each layout and then the sign-off command on each
configuration, and compares all eight final DEFs with the release records.
Run it with `-j3` at most, since four sign-off runs at once used up the
machine's 47 GB (three together with the proofs did too, run 49). On a
fresh clone of 9039cb2, with eight configurations, it took 100 minutes
(run 53), part of them beside a CI run.

`make reset-fix-views` builds the hand-off views of release 1.5.1 (GDS,
LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC) under
`build/spume_msd_reset_fix/`, and `make grade-reset-fix-views` those of
release 1.4.1 under `build/spume_msd_160_reset_fix/`. `make views` builds
those of release 1.0 under `build/spume_msd/`. Every later release has
targets of the same pattern, `make PREFIX-final PREFIX-views PREFIX-signoff
PREFIX-picture`, with the prefix `flush` (1.1), `spares` (1.2), `revision`
(1.3), `grade` (1.4), `low-power` (1.5), `grade-reset-fix` (1.4.1) or
`reset-fix` (1.5.1). The proofs, outside CI, are `make formal` (1.3),
`make low-power-formal` (1.5) and `make reset-fix-formal` and `make
grade-reset-fix-formal` (1.5.1 and 1.4.1), each with a `-broken` target
that runs its broken copies. `doc/releases.rst` lists every command beside
its release.

The build folder is `build/`. Every stage saves a database that the next
one starts from, and a stage runs again only when the content of its inputs
changes.

## What the project needs

You need the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3 with numpy 2.4 (the
spare plan runs its x86-64-v3 kernels, and like synthesis and layout needs
an x86-64-v3 processor), and for the
proofs Yosys with SymbiYosys and the Yices and z3 solvers. The synthesis,
layout, simulation and equivalence tools and the commands that call them
are described in `tools/README.rst`.

## Documents

- `doc/plan.rst`, the specification: function, floorplan, clocking, sizes and margins
- `doc/interface.rst`, the interface: ports, registers and the outcome of every collision
- `doc/integration.rst`, the integration notes: the hand-off views, port timing, and what the chip must provide
- `doc/releases.rst`, the releases: every release with its figures, runs, commands, pictures and weaknesses
- `doc/design_review.rst`, the design review: the review findings and the test or run for each
- `runs/`: the table of runs and a record of each run that decided something
