# Spume-MSD constraints of one mode for hand-off

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# Write the mode's constraints as the built tree sees them
# The port delays count from the mean clock arrival, which is only known once the tree is built.
set ::clock_tree_built 1
read_mode_sdc $::env(VIEW_MODE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
write_sdc $::env(VIEWS)/spume_msd_$::env(VIEW_MODE).sdc
