# Spume-MSD metal-only revision: final database

source flow/settings.tcl
source flow/spef.tcl
set reports $::env(REPORTS)

# Read the spliced layout at both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/spume_msd_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set failures {}

# Check the routes for rule violations, antennas and opens
# The spliced wiring is checked here as a whole, since the routes were made in a scratch copy.
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set violation_count [regexp -all -line {^violation type} [read [open $reports/drc.rpt]]]
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations" }
if {$violation_count > 0} { lappend failures "$violation_count DRC violations" }
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands wiring_faults] eq ""} {
    error "no check for opens: the layout hooks give no wiring_faults"
}
set fault_count [wiring_faults]
if {$fault_count > 0} { lappend failures "$fault_count opens or other wiring faults" }
if {[llength $failures]} {
    write_db $reports/failed.odb
    error "final checks failed: [join $failures {; }]"
}
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

# Time the extracted layout at sign-off's corners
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
