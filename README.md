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

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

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
