# Spume-MSD hand-off views

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# Read one corner only
# With both corners loaded, every timing model would take the slow clock-to-output.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# Read the constraints without input drivers
# The timing model would count the clock port's driving cell into every arc, so its
# constraints are the functional ones less set_driving_cell.
set model_sdc $views/spume_msd_${corner}_model.sdc
set target [open $model_sdc w]
foreach file [dict get $mode_sdc func] {
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $target $line
        }
    }
    close $source
}
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract and scale to the corner
# The kit's rules are nominal, and sign-off takes its corners 12% above and below them.
source flow/spef.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/nominal_$corner.spef
scale_spef $views/nominal_$corner.spef $views/spume_msd_$corner.spef [dict get $spef_scale $corner]
file delete $views/nominal_$corner.spef
read_spef $views/spume_msd_$corner.spef

# Timing model
write_timing_model -library_name spume_msd_$corner $views/spume_msd_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/spume_msd.lef
    write_verilog $views/spume_msd.v
}
