# Spume-MSD finish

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set failures {}

# Rename nets that share a name with an instance
# Verilog keeps one name space for both, and the netlist would not read back.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "Renamed net [$net getName] to [$net getName]_net"
        $net rename [$net getName]_net
    }
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routes
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set violation_count [regexp -all -line {^violation type} [read [open $reports/drc.rpt]]]
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations" }
if {$violation_count > 0} { lappend failures "$violation_count DRC violations" }

# Report the sliced registers on the final layout
set map [open $::env(SLICE_MAP)]
gets $map
set total 0
set outside {}
while {[gets $map line] >= 0} {
    lassign [split $line \t] name unit slice stage x0 y0 x1 y1
    incr total
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        lappend outside "$name missing"
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= round($x0 * $dbu) && [$box yMin] >= round($y0 * $dbu)
        && [$box xMax] <= round($x1 * $dbu) && [$box yMax] <= round($y1 * $dbu)}]
    if {!$inside || [$inst getPlacementStatus] ne "FIRM"} {
        lappend outside [format "%s at (%.2f, %.2f) %s" $name [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [$inst getPlacementStatus]]
    }
}
close $map
set out [open $reports/slices.rpt w]
puts $out "registers outside their slice or no longer FIRM: [llength $outside] of $total"
foreach line $outside {
    puts $out $line
}
close $out
puts "Sliced registers outside their slice: [llength $outside] of $total"
if {[llength $outside]} { lappend failures "[llength $outside] sliced registers outside their slice" }

# Measure utilization without the fill
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set out [open $reports/area.rpt w]
puts $out [format "cells %d, cell area %.0f um2, memories %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $out
puts [read [open $reports/area.rpt]]

# Save before extraction, which drops the router's patches
# A layout that fails its checks is kept among the reports, never as the stage's result.
if {[llength $failures]} {
    write_db $reports/failed.odb
    error "final checks failed: [join $failures {; }]"
}
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

# Time the extracted layout at sign-off's corners
source flow/spef.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/final.spef
foreach corner {slow fast} {
    scale_spef $reports/final.spef $reports/final_$corner.spef [dict get $spef_scale $corner]
    read_spef -corner $corner $reports/final_$corner.spef
}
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
report_clock_skew -digits 3 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
