Release 1.0
===========

Release 1.0 is commit a58223e. It was built and signed off from a fresh
clone of that commit on this machine, in two runs one after the other:

- ``make signoff THREADS=8``: synthesis through the final layout and views,
  the project's own checks (floorplan and scan targets, scan shift through
  all eight chains, four-state reset check, unit benches, port timing of the
  Liberty, pins by edge) and the full sign-off run, in 30.8 minutes;
- ``signoff run signoff/spume_msd.toml --release -j 8 --out
  build/signoff/release``, the release bars with nothing open, in 11.4
  minutes.

Both ended with SIGNOFF PASS. The ``record`` check passed in both, so every
main figure lies within 2% of ``runs/signoff.csv`` from the closure run
(run 10); the figures are the same to the last digit, as the flow runs at a
fixed thread count.

Lines of the ``make signoff`` run::

  PASS   utilization            starting 56.08%, target 56% within 0.5 points
  PASS   slices                 0 of 1253 sliced registers outside their slice
  Floorplan check passed
  XCHECK PASS
  units: 5 benches, 0 failed
  port timing: PASS, 0 interface corners over budget or unread
  pin edges: 188 signal pins read
  PASS  drc          3 of 3 items passed, 1733 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines of the release run::

  PASS  bench        16 of 16 items passed, 16 s
  PASS  slack        30 of 30 items passed, 158 s
  PASS  clocks       16 of 16 items passed, 253 s
  PASS  lvs          11 of 11 items passed, 650 s
  PASS  drc          3 of 3 items passed, 666 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 675 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_cycles_per_symbol=12 ... die_area_um2=2.4915e+06 ... setup_slack_ns=0.44994 hold_slack_ns=0.060788
  SIGNOFF PASS spume_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not checked: the release run's DRC leaves out the kit's extra
rules for a design of over 10,000 cells, as the sign-off command does at
every release; the ``make signoff`` run of the same commit ran them, clean.
Neither run checked the kit's density rules, because the block carries no
metal fill: the chip's fill step adds it, and density is judged on the
chip. The SRAMs are black boxes to DRC and LVS (the kit's own layouts).
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in
this configuration: no ECO against a frozen design, no committed views, no
hardened sub-block and no project-specific fault.

``make views`` in the clone built the GDS, the LEF abstract, Liberty at
both corners, the netlist, SPEF at both corners and the SDC of both modes,
as doc/integration.rst describes. None is committed.
