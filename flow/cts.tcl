# Spume-MSD clock tree

source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
read_mode_sdc func
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Buffer the ports
# Placement leaves some ports wired straight to logic, and every switching port needs a cell
# of its own between it and the logic.
buffer_ports
detailed_placement

# Free the slice registers for the tree
# dont_touch also bars new connections, so their clock pins could not join the tree.
# They stay FIRM, which keeps them on their sites.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
puts "Freed [llength $held] slice registers for the clock tree"

# Build the trees
# Options that only the present router takes come from its hook file in the tools folder.
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info exists power_price]} {
    price_power $power_price
}
if {[info exists clock_cluster_diameter]} {
    lappend clock_tree_options -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    {*}$clock_tree_options

foreach inst $held {
    $inst setDoNotTouch 1
}

# Count port budgets from the built tree
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A speed grade with little room on the memory reads clocks their capture registers after the memories
if {[info exists memory_read_margin]} {
    source flow/memory_clock.tcl
    delay_capture_clocks $reports/memory_clock.rpt $memory_read_margin $clock_delay_buffer 2
    puts [read [open $reports/memory_clock.rpt]]
}

# Delay fabric_clk to core_clk
# Paths between the two clocks are timed as synchronous, and the small fabric_clk tree
# arrives far earlier, so buffers are chained ahead of its root. The chain stops before it
# passes the core_clk mean at the slow corner, because the placement estimate overstates
# the long core_clk wires and that tree comes out 0.05 to 0.1 ns earlier once routed.
set core_mean [mean_clock_arrival core_clk slow]
set fabric_start [mean_clock_arrival fabric_clk slow]
set fabric_stages 0
set stage_delay 0.0
while {$fabric_stages < 20 && [mean_clock_arrival fabric_clk slow] + $stage_delay < $core_mean} {
    set fabric_mean [mean_clock_arrival fabric_clk slow]
    insert_buffer -buffer_cell $clock_delay_buffer -net fabric_clk \
        -buffer_name fabric_delay -net_name fabric_delay
    estimate_parasitics -placement
    incr fabric_stages
    set stage_delay [expr {[mean_clock_arrival fabric_clk slow] - $fabric_mean}]
}
puts [format "Delayed fabric_clk by %d stages from %.3f to %.3f ns against core_clk at %.3f ns" \
    $fabric_stages $fabric_start [mean_clock_arrival fabric_clk slow] $core_mean]

report_clock_skew -digits 3 > $reports/skew_before_repair.rpt
report_worst_slack -max -digits 3 > $reports/timing_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/timing_before_repair.rpt
puts [read [open $reports/timing_before_repair.rpt]]

# Repair setup, then hold
# Every end keeps a hold margin, because routing and extraction take some of it back,
# most at the SRAM data inputs. A low-power build gives the slack above its setup margin
# back as smaller cells in between.
repair_timing -setup
if {[info exists power_recovery]} {
    repair_timing -recover_power $power_recovery -setup_margin $power_setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_skew -digits 3 > $reports/skew.rpt
report_clock_skew -hold -digits 3 >> $reports/skew.rpt
set arrivals [open $reports/clock_arrival.rpt w]
foreach clock {core_clk fabric_clk} {
    foreach corner {slow fast} {
        puts $arrivals [format "%-10s %-4s mean arrival %6.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $arrivals
puts [read [open $reports/clock_arrival.rpt]]
set summary [open $reports/timing_summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %8.3f  TNS %10.3f  hold WNS %8.3f  TNS %10.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $summary
puts [read [open $reports/timing_summary.rpt]]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
