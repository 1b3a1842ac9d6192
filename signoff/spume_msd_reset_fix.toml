# Spume-MSD release 1.5.1 sign-off: the reset-order fix, a functional ECO on the routed database of release 1.5

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml"]
name = "spume_msd_reset_fix"
design = "$fix/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[vars]
fix = "build/spume_msd_reset_fix"
low_power = "build/spume_msd_low_power"

[files]
synth = "$fix/synth/spume_msd.v"
def = "$fix/final/spume_msd.def"
gds = "$fix/final/spume_msd.gds"

# Both modes keep the clock slew limit of 1.5.
[[mode]]
name = "func"
sdc = ["constraints/spume_msd_func.sdc", "constraints/spume_msd_low_power.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spume_msd_shift.sdc", "constraints/spume_msd_low_power.sdc"]

[frozen]
start = "$low_power/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # Cells of 1.5 that fed only the changed endpoints (the active set's old load with its hold
  # delay cells and buffers, the old load enable and commit-sequence logic), removed with it
  "_053800_", "_054666_", "_069673_", "_069703_", "_069713_", "_071162_", "_071163_", "_071164_",
  "_071165_", "_071166_", "_071167_", "hold18983", "hold18984", "hold18985", "hold18986", "hold18987",
  "hold18988", "hold18989", "hold18990", "hold18991", "hold18992", "hold18993", "hold18994", "hold18995",
  "hold18996", "hold18997", "hold18998", "hold18999", "hold19000", "hold19001", "hold19002", "hold19003",
  "hold19004", "hold19006", "hold19007", "hold19008", "hold19009", "hold19010", "hold19011", "hold19012",
  "hold19014", "hold19015", "hold19016", "hold19017", "hold19018", "hold19020", "hold19021", "hold19022",
  "hold19023", "hold19024", "hold19025", "hold19026", "hold19027", "hold19028", "hold19029", "hold19030",
  "hold19031", "hold19032", "hold19033", "hold19034", "hold19035", "hold19036", "hold19037", "hold19039",
  "hold19040", "hold19044", "hold19048", "hold19055", "hold19056", "hold19060", "hold19070", "rebuffer12741"
]
reason = "The gates of 1.5 that fed only the active set's old load are removed with it. Timing repair holds every 1.5 cell, so none is resized or moved."

# The goals of 1.5
[[goal]]
figure = "power_mw"
max = 43.4

[[goal]]
figure = "setup_slack_ns"
min = 0.10

# Targets of the ECO, set from the first patch of the synthesized RTL before the stage ran:
# 81 copied gates, 72 cells of 1.5 freed (51 of them hold delay cells on the committed set's
# path into the core), with up to 100 repair cells to restore that hold, and about 300 nets
# that gain or lose a pin
# The tap buffers (one for each net of 1.5 that keeps functional loads and gains new ones)
# came after the first run of the stage and stay within these targets.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 72

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The new test must fail on the 1.5 RTL
[[fault]]
name = "reset_fix_rtl"
build = "make reset-fix-src RESET_FIX_RTL_PATCH="
fails = "bench"
