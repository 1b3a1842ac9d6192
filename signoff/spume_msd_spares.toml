# Spume-MSD release 1.2 sign-off: the status clear and the spare cells, an ECO on the routed database of release 1.1

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml",
  "signoff/spume_msd_modes.toml"]
name = "spume_msd_spares"
design = "$spares/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[vars]
spares = "build/spume_msd_spares"

[files]
synth = "$spares/synth/spume_msd.v"
def = "$spares/final/spume_msd.def"
gds = "$spares/final/spume_msd.gds"

[frozen]
start = "build/spume_msd_flush/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Spare flip-flops, each a new clock pin though tied low
  "spare_*",
  # Registers of the clear, new sinks of the core_clk tree
  "u_input.status_clear_seen*",
  # Gates of 1.1 that fed only the sticky bits' old next-state logic, removed with it
  "_055291_", "_055292_", "_055293_", "_056320_", "_061391_", "_061556_", "_061559_", "_069220_",
  "_069333_", "_069334_"
]
reason = "The spare flip-flops and the clear's four registers are new clock pins, and the gates of 1.1 that drove only the sticky bits' old next state are removed with it. Timing repair holds every 1.1 cell, so none is resized or moved."

# Targets of the ECO, set from the spare plan and the synthesized patch before the stage ran on
# the patch: 1,391 planned spares, 17 copied gates, 4 registers and 4 ties, and 10 gates of 1.1
# freed. Nets were first set at 600: 321 spare tie nets and about 40 nets of the patch, with
# room for repair buffers. That left out the 1.1 nets that the router moves round the new
# cells, and the first sign-off measured 1,032. With the spares kept off sites under Metal1
# signal wires the stage measured 727, and the target was then raised to 800.
[[goal]]
figure = "cells_added"
max = 1460

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# The new checks must fail on the 1.1 RTL, where the clear can undo an event of its first core cycle
[[fault]]
name = "clear_rtl"
build = "make spares-src CLEAR_RTL_PATCH="
fails = "bench"
