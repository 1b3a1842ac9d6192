# Spume-MSD release 1.1 sign-off: the stream-end ECO on the routed database of release 1.0

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml",
  "signoff/spume_msd_modes.toml"]
name = "spume_msd_flush"
design = "build/spume_msd_flush/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[files]
synth = "build/spume_msd_flush/synth/spume_msd.v"
def = "build/spume_msd_flush/final/spume_msd.def"
gds = "build/spume_msd_flush/final/spume_msd.gds"

[frozen]
start = "build/spume_msd/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Registers of the change, each a new sink of its clock tree
  "u_ebuf.end_armed*", "u_ebuf.end_flush*", "u_ebuf.end_seen*", "u_ebuf.pad_valid*", "u_ebuf.pad_word*",
  "u_regs.stream_end*",
  # Gates of 1.0 that fed only the changed registers, and are removed with their old cones
  "_055278_", "_060608_", "_061516_", "_065408_", "_065505_", "_071798_", "_071803_", "_071808_",
  "_071809_", "_071833_", "_071834_", "_071839_", "_071844_", "_071845_", "_071846_", "_071847_",
  "_071848_", "_074441_", "_074442_", "_074443_", "_076560_", "_076561_", "_076562_", "_076563_",
  "_076564_", "_076565_", "_079675_", "_079676_", "_079677_", "_079679_", "_079680_", "_079681_",
  "_079682_", "_079683_", "_079684_", "_079685_", "_079686_", "_079687_", "_079688_", "_079689_",
  "_079690_", "_079691_", "_079692_", "_079693_", "_079694_", "_079695_", "_079696_", "_083669_",
  "_083931_", "_083932_", "_083933_", "rebuffer13521"
]
reason = "The new registers join the clock tree's leaves as new sinks, and the gates of 1.0 that drove only the changed registers' old next-state logic are removed with it. Timing repair holds every 1.0 cell, so none is resized or moved."

# Targets of the ECO, set before the layout first ran from the first patch of the synthesized
# RTL: 140 copied gates, 15 registers and 15 ties, 73 gates of 1.0 freed, and about 300 nets
# that gain or lose a pin, with up to 80 buffers of timing repair and their nets. The patch
# shrank later (the pad symbol comes from the derotator), and the targets were kept.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 73

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The new runs must fail on the 1.0 RTL, where the last odd sample of a stream waits for ever
[[fault]]
name = "frozen_rtl"
build = "make flush-src ECO_RTL_PATCH="
fails = "bench"
