# Spume-MSD release 1.5 clock slew limit

# Limit the slew on every clock path in both modes
# At the slow corner 0.20 ns keeps a buffer-driven clock pin near 130 ps at the typical corner,
# inside the sign-off's 150 ps clock pin limit there; 0.25 ns would admit about 160 ps.
set_max_transition -clock_path 0.20 [all_clocks]
