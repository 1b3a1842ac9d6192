# Spume-MSD global route

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_mode_sdc func
source $platform/setRC.tcl
set reports $::env(REPORTS)

# Routing resources
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# The router writes no congestion report when it ends clean, so an old one is removed first.
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Count the overflow
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    foreach {- tracks} [regexp -all -inline {congestion:([0-9]+)} [read [open $reports/congestion.rpt]]] {
        incr overflow $tracks
    }
}
puts "Global route: overflow $overflow tracks"

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/timing_summary.rpt
report_tns -digits 3 >> $reports/timing_summary.rpt
report_worst_slack -min -digits 3 >> $reports/timing_summary.rpt
report_tns -min -digits 3 >> $reports/timing_summary.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/setup_paths.rpt
puts [read [open $reports/timing_summary.rpt]]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
