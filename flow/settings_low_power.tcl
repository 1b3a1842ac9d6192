# Spume-MSD release 1.5: what differs from the 140 MHz settings of 1.0
# The outline, memories, power grid and feed points stay those of 1.3.

# Pins
# Those of 1.3, as for the 160 MHz grade (make grade-pins writes the file).
set pin_plan flow/spume_msd_160_pins.tcl

# Clocks
dict set mode_sdc func {constraints/spume_msd_func.sdc constraints/spume_msd_low_power.sdc}
dict set mode_sdc shift {constraints/spume_msd_shift.sdc constraints/spume_msd_low_power.sdc}

# Placement and repair
set power_price 1

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Power recovery
# Sizing gives back the slack above this margin, which leaves room for spare-cell fixes.
set power_recovery 100
set power_setup_margin 0.25
