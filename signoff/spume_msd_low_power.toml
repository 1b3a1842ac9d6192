# Spume-MSD release 1.5 sign-off: the 140 MHz product at lower power, a new layout of the 1.3 RTL in the 1.3 outline and pins

include = ["signoff/spume_msd.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml"]
name = "spume_msd_low_power"
design = "$low_power/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[vars]
low_power = "build/spume_msd_low_power"
revision = "build/spume_msd_revision"

[files]
synth = "$low_power/synth/spume_msd.v"
def = "$low_power/final/spume_msd.def"
gds = "$low_power/final/spume_msd.gds"

# Both modes add the clock slew limit of 1.5 to the 1.3 constraints.
[[mode]]
name = "func"
sdc = ["constraints/spume_msd_func.sdc", "constraints/spume_msd_low_power.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spume_msd_shift.sdc", "constraints/spume_msd_low_power.sdc"]

[frozen]
start = "$revision/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = "1.5 replaces 1.3 in the chip: outline, every pin and the TopMetal1 supply straps stay those of 1.3. Placement, the clock tree and the layers up to Metal5 are new."

# Five percent below the 45.7 mW of 1.3 on the same workload, corner and settings
[[goal]]
figure = "power_mw"
max = 43.4

# Setup slack kept at the slow corner for spare-cell fixes of the 1.2 and 1.3 kind
[[goal]]
figure = "setup_slack_ns"
min = 0.10
