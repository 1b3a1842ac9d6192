# Spume-MSD release 1.1 sign-off: the stream-end ECO on the routed database of release 1.0

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml"]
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
  "_047432_", "_047433_", "_047434_", "_055278_", "_056187_", "_061516_", "_065264_", "_065265_",
  "_065266_", "_065267_", "_065268_", "_065269_", "_065270_", "_065271_", "_065272_", "_065273_",
  "_065274_", "_065275_", "_065276_", "_065277_", "_065278_", "_065279_", "_065280_", "_065281_",
  "_065282_", "_065283_", "_065284_", "_065285_", "_065286_", "_065287_", "_065288_", "_065289_",
  "_065290_", "_065291_", "_065292_", "_065293_", "_065294_", "_065295_", "_065296_", "_065297_",
  "_065298_", "_065299_", "_065300_", "_065301_", "_065302_", "_065303_", "_065304_", "_065305_",
  "_065306_", "_065307_", "_065308_", "_065309_", "_065310_", "_065311_", "_065312_", "_065313_",
  "_065314_", "_065315_", "_065316_", "_065317_", "_065318_", "_065319_", "_065320_", "_065321_",
  "_065322_", "_065323_", "_065407_", "_065450_", "_069173_", "_069174_", "_074441_", "_074442_",
  "_074443_",
]
reason = "The new registers join the clock tree's leaves as new sinks, and the gates of 1.0 that drove only the changed registers' old next-state logic are removed with it; no other 1.0 cell is moved, resized or removed."

# Targets of the ECO, set from the patch of the synthesized RTL before the layout ran:
# 140 copied gates, 15 registers and 15 ties, 73 gates of 1.0 freed, and about 300 nets
# that gain or lose a pin. Timing repair may add up to 80 buffers and their nets.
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
