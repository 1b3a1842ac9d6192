# Spume-MSD sign-off

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml",
  "signoff/spume_msd_modes.toml"]
design = "design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[files]
synth = "build/spume_msd/synth/spume_msd.v"
def = "build/spume_msd/final/spume_msd.def"
gds = "build/spume_msd/final/spume_msd.gds"
