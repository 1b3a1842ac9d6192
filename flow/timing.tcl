# Placed timing

set reports $::env(REPORTS)
estimate_parasitics -placement

# Summary
report_worst_slack -max -digits 3 > $reports/timing_summary.rpt
report_tns -digits 3 >> $reports/timing_summary.rpt
report_worst_slack -min -digits 3 >> $reports/timing_summary.rpt
report_tns -min -digits 3 >> $reports/timing_summary.rpt
puts [read [open $reports/timing_summary.rpt]]

# Worst paths
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
source flow/timing_ends.tcl
