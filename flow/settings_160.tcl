# Spume-MSD 160 MHz speed grade: what differs from the 140 MHz settings
# The outline, pins, memories, power grid and feed points are those of 1.3 and stay above.

# Pins
# Those of 1.3, whose outline and straps the grade keeps (make grade-pins writes the file).
set pin_plan flow/spume_msd_160_pins.tcl

# Clocks
dict set mode_sdc func {constraints/spume_msd_160_clocks.sdc constraints/spume_msd_func.sdc}

# Clock tree
# The memory reads leave about 0.2 ns at 6.25 ns, so their capture registers are clocked after
# the memories until the reads keep this setup margin (see flow/memory_clock.tcl).
set memory_read_margin 0.1
