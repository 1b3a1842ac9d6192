# Spume-MSD 160 MHz speed grade: the core clock that synthesis aims at
# At 6.25 ns the mapping spends 4% more area than the outline leaves for the netlist, so synthesis
# aims at 6.8 ns with high effort, within the area, and sizing and buffering in layout close 6.25 ns.
set ::core_period 6.8
