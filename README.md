# Spume-MSD

Spume-MSD is the joint two-stream 16APSK detector of a multibeam satellite
terminal's baseband chip. It removes the residual carrier phase with a
pilot-aided loop, estimates the 2x1 channel of the own beam and the strongest
co-beam from orthogonal pilot blocks, runs a list sphere search over the 256
symbol pairs with six node-evaluation lanes, and sends four 6-bit max-log soft
bits per own symbol to the LDPC decoder. It is hardened as one flat IHP SG13G2
macro, `spume_msd`, at 140 MHz, with six SRAMs.

![Routed layout of spume_msd](doc/spume_msd_layout.png)

The picture is drawn by `flow/picture.tcl` from the routed layout (`make picture`).

## Targets and results

Figures come from the clean `make signoff` of commit b33b4ee (run 6 in
`runs/README.rst`), which ended with **SIGNOFF PASS**. The RTL is frozen at
commit 8e8d5b3.

| Target | Requirement | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 210 ps setup uncertainty | 140 MHz | met, setup slack +0.123 ns |
| Hold, fast and slow corners, 50 ps uncertainty | met | +0.036 ns (fast), +0.060 ns (slow) |
| Fabric clock | 70 MHz, edge-aligned | met; tree insertion matched to core_clk (1.692 against 1.686 ns) |
| Scan shift mode | 25 MHz, 8 chains | met; chains of 859 and 860 flops, shift simulation passes |
| Throughput | one symbol per 8 cycles at six lanes | 8.00 cycles a symbol on the sustained workload |
| Port budgets | 2.5 ns samples, 3.6 ns soft bits, 7.0 ns AXI4-Lite | met at every corner; port register skew 0.372 ns (limit 0.5) |
| Size | about 31,000 cells (estimate) | 70,349 synthesized cells at six lanes (see `runs/01_trial_synthesis.rst`) |
| Outline | 3:2 at 56% starting utilization | 2,072.16 x 1,383.48 um; 58.2% placed, 59.4% final |
| Static IR drop | 3% per rail | 0.087% |
| Power on the workload | none given | 59.6 mW |
| Bit slices | no register out of its slice | 0 of 1,377 |
| DRC, LVS, antennas | clean | clean (kit deck with its extra rules) |
| Coverage | 90% of lines and branches | 100% and 99.9% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 |

## What is closed and what is open

Closed: the specification, model, RTL and testbench; constraints for both
modes; the flow from synthesis to GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF and SDC (`make views`); the review findings R1 to R10,
S1 to S5 and T1 to T8 each with its test or run in `doc/design_review.rst`;
RTL freeze and the outline; a clean `make signoff` with SIGNOFF PASS.

Open, in `signoff/pending`:

- `prestage_rate`: the search pre-stage keeps up with four-cycle symbols as
  the plan asked, which the throughput requirement does not need and which
  costs about a third of the die (review finding T5).
- `groute_overflow`: global route ends a few tracks over its reserve at the
  list-store channel mouths (2 in run 6), and detailed routing starts within
  a tolerance of 10 tracks rather than at zero. It then ends clean.

Known weaknesses: three control mutants survive (`runs/04_verification.rst`);
a stream that stops after an odd number of data samples holds its last soft
bits until it goes on; the design is 2.3 times the size estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants; flow through placement; constraint, floorplan and equivalence checks; early sign-off |
| `make place` | synthesis, floorplan, power grid, scan, bit slices, placement and scan stitching |
| `make final gds views` | clock trees, routing, ECO, fill, the GDS and the hand-off views |
| `make signoff` | everything above from a clean checkout, then the full sign-off run |
| `make picture` | the layout picture above |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The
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
- `doc/integration.rst`: what the chip must provide, and the hand-off views
- `runs/`: the table of runs and a record of each run that decided something
