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
  "_071165_", "_071166_", "_071167_", "hold19029", "hold19030", "hold19031", "hold19032",
  "hold19033", "hold19034", "hold19035", "hold19036", "hold19037", "hold19038", "hold19039",
  "hold19040", "hold19041", "hold19042", "hold19043", "hold19044", "hold19045", "hold19046",
  "hold19047", "hold19048", "hold19049", "hold19050", "hold19052", "hold19053", "hold19054",
  "hold19055", "hold19056", "hold19057", "hold19058", "hold19060", "hold19061", "hold19062",
  "hold19063", "hold19064", "hold19066", "hold19067", "hold19068", "hold19069", "hold19070",
  "hold19071", "hold19072", "hold19073", "hold19074", "hold19075", "hold19076", "hold19077",
  "hold19078", "hold19079", "hold19080", "hold19081", "hold19082", "hold19083", "hold19085",
  "hold19086", "hold19089", "hold19096", "hold19102", "hold19103", "hold19106", "hold19114",
  "rebuffer12741"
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
