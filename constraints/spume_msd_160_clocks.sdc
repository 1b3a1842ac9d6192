# Spume-MSD 160 MHz speed grade: core_clk at 6.25 ns and fabric_clk at 12.5 ns
# Read ahead of the functional constraints, which take every other figure unchanged.
set ::core_period 6.25
