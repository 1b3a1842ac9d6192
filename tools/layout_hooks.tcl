# Router options beyond OpenROAD's

# Bound the clock trees' skew
# The tree builder otherwise spends skew on the data paths, which took core_clk to 470 ps.
set clock_tree_options {-max_skew 0.15}

# Count opens, dead ends and rings of the routed wiring
# The router's own check, which OpenROAD lacks; a flow without it finds no such proc and stops.
proc wiring_faults {} {
    return [check_wiring]
}

# Price power against area and period
# With a weight given, registers' clock pins are priced by their clocks, and from 1 on placement
# lines registers up for their clock. Slack beyond the target goes to area and power.
proc price_power {weight} {
    set_opt_config -area_per_power $weight -spend_slack 1
}
