# Spume-MSD routing

source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $::env(REPORTS)

# Routing resources
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Repair what the global routes break
# A repair on a met design still resizes and buffers widely, and the new cells crowd the
# channel mouths. Each repair therefore runs only on a miss, and hold repair mends only the
# ends that miss; the ECO stage restores the margin on the extracted wires.
estimate_parasitics -global_routing
set setup_missed [expr {[sta::worst_slack -max] < 0}]
set hold_missed [expr {[sta::worst_slack -min] < 0}]
if {$setup_missed || $hold_missed} {
    global_route -start_incremental
    if {$setup_missed} {
        repair_timing -setup
    }
    repair_timing -hold -hold_margin -0.001
    detailed_placement
    file delete $reports/congestion.rpt
    global_route -end_incremental
    check_placement -verbose
}

# Stop on overflow or a clear setup miss, before the long detailed route
# The congestion report lists each gcell edge over its capacity with the tracks it lacks.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    foreach {- tracks} [regexp -all -inline {congestion:([0-9]+)} [read [open $reports/congestion.rpt]]] {
        incr overflow $tracks
    }
}
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Global route: overflow %d, setup WNS %.3f ns, hold WNS %.3f ns" $overflow $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/groute_setup_paths.rpt
if {$overflow > $route_overflow_limit} {
    error "global route ends with an overflow of $overflow tracks; detailed routing not started"
}
if {$setup_slack < -$route_setup_limit} {
    error [format "setup misses by %.3f ns at global route; detailed routing not started" [expr {-$setup_slack}]]
}

# Repair antennas
repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

# Count what is left
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set violation_count [regexp -all -line {^violation type} [read [open $reports/drc.rpt]]]
puts "Detailed route: $violation_count DRC violations, $antenna_count antenna violations"

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
