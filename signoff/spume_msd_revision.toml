# Spume-MSD release 1.3 sign-off: the revision field, a metal-only fix on the routed database of release 1.2

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml",
  "signoff/spume_msd_modes.toml"]
name = "spume_msd_revision"
design = "$revision/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[vars]
revision = "build/spume_msd_revision"

[files]
synth = "$revision/synth/spume_msd.v"
def = "$revision/final/spume_msd.def"
gds = "$revision/final/spume_msd.gds"

[frozen]
start = "build/spume_msd_spares/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A metal-only revision: every cell of 1.2 keeps its place and size, fill and ties included, and nothing on Via4 or above changes. The netlist is not frozen, since the fix rewires five spares and two data inputs; the equivalence check against the synthesized 1.3 RTL covers it."

# Targets of the fix, set from its plan before the stage first routed: no cell changes, and the
# 11 nets whose pins change. Those are the two 1.2 nets tapped by a branch (the address-0 decode
# and the read handshake), the two read-data inputs that now feed the field's gates, the five
# new nets of the field, and the two tie nets that the five spares leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 11
max = 11

# The bench must fail on the 1.2 RTL, whose CAPABILITY has no revision field
[[fault]]
name = "revision_rtl"
build = "make revision-src REVISION_RTL_PATCH="
fails = "bench"
