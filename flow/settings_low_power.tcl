# Spume-MSD release 1.5: what differs from the 140 MHz settings of 1.0
# The outline, memories, power grid and feed points stay those of 1.3.

# Pins
# Those of 1.3, as for the 160 MHz grade (make grade-pins writes the file).
set pin_plan flow/spume_msd_160_pins.tcl

# Clocks
# Both modes add the 0.20 ns clock slew limit, which the tree is built to at the slow corner.
dict set mode_sdc func {constraints/spume_msd_func.sdc constraints/spume_msd_low_power.sdc}
dict set mode_sdc shift {constraints/spume_msd_shift.sdc constraints/spume_msd_low_power.sdc}

# Floorplan
# Denser placement crowds the west mouth of the list-store channels, where global routing
# overflowed by one or two tracks at the 1.3 density of 30%.
set mouth_density 20

# Placement and repair
# Placement and repair price power, which lines registers up for their clock leaves, and a
# denser placement shortens the logic's nets.
set place_density 0.70
set power_price 1

# Power recovery
# Sizing gives back the slack above 0.12 ns after the tree, and the routed repair restores
# 0.13 ns, so that the sign-off keeps at least 0.10 ns for spare-cell fixes.
set power_recovery 100
set power_setup_margin 0.12
set eco_setup_margin 0.13

# Clock tree
# The last stage of the fabric_clk delay chain drives the long wire to that tree's root, which
# a sg13g2_buf_2 takes to 0.25 ns at the slow corner, over the 0.20 ns limit.
set clock_delay_buffer sg13g2_buf_4
