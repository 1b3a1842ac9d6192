# Spume-MSD release 1.4 sign-off: the 160 MHz speed grade, a new layout of the 1.3 RTL in the 1.3 outline and pins

include = ["signoff/spume_msd_160.limits.toml", "signoff/spume_msd_power.toml", "signoff/spume_msd_common.toml"]
name = "spume_msd_160"
design = "$grade/src/design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience = 3

[vars]
grade = "build/spume_msd_160"
revision = "build/spume_msd_revision"

[files]
synth = "$grade/synth/spume_msd.v"
def = "$grade/final/spume_msd.def"
gds = "$grade/final/spume_msd.gds"

# The grade's clock file sets the core period that the functional constraints read.
[[mode]]
name = "func"
sdc = ["constraints/spume_msd_160_clocks.sdc", "constraints/spume_msd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spume_msd_shift.sdc"]

[frozen]
start = "$revision/final/spume_msd.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = "The chip places the 160 MHz macro where 1.3 sits: outline, every pin and the TopMetal1 supply straps stay those of 1.3. Placement, the clock tree and the layers up to Metal5 are new."
