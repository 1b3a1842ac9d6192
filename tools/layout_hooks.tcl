# Router options beyond OpenROAD's

# Bound the clock trees' skew
# The tree builder otherwise spends skew on the data paths, which took core_clk to 470 ps.
set clock_tree_options {-max_skew 0.15}

# Count opens, dead ends and rings of the routed wiring
# The router's own check, which OpenROAD lacks; a flow without it finds no such proc and stops.
proc wiring_faults {} {
    return [check_wiring]
}
