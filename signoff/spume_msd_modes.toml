# Spume-MSD modes at 140 MHz

[[mode]]
name = "func"
sdc = ["constraints/spume_msd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spume_msd_shift.sdc"]
