# Spume-MSD release 1.4.1 sign-off: the reset-order fix, a functional ECO on the routed database of release 1.4

include = ["signoff/spume_msd_160.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml"]
name = "spume_msd_160_reset_fix"
design = "$fix/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[vars]
fix = "build/spume_msd_160_reset_fix"
grade = "build/spume_msd_160"

[files]
synth = "$fix/synth/spume_msd.v"
def = "$fix/final/spume_msd.def"
gds = "$fix/final/spume_msd.gds"

# The grade's clock file sets the core period that the functional constraints read.
[[mode]]
name = "func"
sdc = ["constraints/spume_msd_160_clocks.sdc", "constraints/spume_msd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spume_msd_shift.sdc"]

[frozen]
start = "$grade/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # Cells of 1.4 that fed only the changed endpoints (the active set's old load with its hold
  # delay cells and buffers, the old load enable and commit-sequence logic), removed with it
  "_050486_", "_060076_", "_066204_", "_066757_", "_066758_", "_068130_", "_072991_", "_072992_",
  "hold27898", "hold27900", "hold27901", "hold27902", "hold27903", "hold27904", "hold27905", "hold27906",
  "hold27907", "hold27908", "hold27910", "hold27911", "hold27912", "hold27913", "hold27914", "hold27915",
  "hold27916", "hold27917", "hold27918", "hold27919", "hold27920", "hold27921", "hold27922", "hold27923",
  "hold27924", "hold27925", "hold27926", "hold27927", "hold27928", "hold27929", "hold27931", "hold27932",
  "hold27933", "hold27934", "hold27935", "hold27937", "hold27938", "hold27939", "hold27940", "hold27942",
  "hold27944", "hold27947", "hold27948", "hold27949", "hold27951", "hold27952", "hold27956", "hold27957",
  "hold27959", "hold27961", "hold27965", "hold27973", "hold27977", "hold27978", "hold27981", "hold28112",
  "hold28118", "hold28214", "hold28217", "rebuffer8955"
]
reason = "The gates of 1.4 that fed only the active set's old load are removed with it. Timing repair holds every 1.4 cell, so none is resized or moved."

# Targets of the ECO, set from the first patch of the synthesized RTL before the stage ran:
# 78 copied gates, 68 cells of 1.4 freed (41 of them hold delay cells on the committed set's
# path into the core), with up to 100 repair cells to restore that hold, and about 300 nets
# that gain or lose a pin
# The tap buffers (one for each net of 1.4 that keeps functional loads and gains new ones)
# came after the first run of the stage and stay within these targets.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 68

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The new test must fail on the 1.3 RTL
[[fault]]
name = "reset_fix_rtl"
build = "make grade-reset-fix-src RESET_FIX_RTL_PATCH="
fails = "bench"
