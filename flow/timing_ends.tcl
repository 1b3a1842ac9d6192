# Failing setup ends with their start points, for the report by unit

set ends [open $reports/setup_ends.tsv w]
puts $ends "# slack_ns\tstart\tend"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $ends [format "%.3f\t%s\t%s" [get_property $path slack] $start $end]
}
close $ends
