# Spume-MSD metal-only revision: timing of the spares before routing

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set reports $::env(REPORTS)

# Read one corner and one mode
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/spume_msd_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set source [open $::env(CHANGED_NETS)]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    dict set changed [lindex [split $line \t] 0] 1
}
close $source

# Read the start's extracted parasitics without the changed nets
# Their pins no longer match the start's, so they are timed with no wire at all, which is
# pessimistic for hold on the new paths and leaves their setup a little optimistic.
set filtered $reports/start_${corner}_$mode.spef
set from [open $::env(START_SPEF)]
set to [open $filtered w]
set indexes {}
set skip 0
set section ""
while {[gets $from line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|END)\M} $line -> keyword]} { set section $keyword }
    if {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name] && [dict exists $changed $name]} {
        dict set indexes $index 1
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        set skip [expr {[dict exists $indexes $name] || [dict exists $changed $name]}]
    }
    if {!$skip} { puts $to $line }
    if {$section eq "END"} { set skip 0 }
}
close $from
close $to
read_spef $filtered
file delete $filtered

# Report the worst slack, and the paths through each spare in use
set out [open $reports/time_${corner}_$mode.rpt w]
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts $out [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $corner $mode $worst_setup $worst_hold]
set failures {}
set source [open $::env(SPARES_USED)]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    set name [lindex [split $line \t] 0]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach {check kind} {max setup min hold} {
            set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
            if {![llength $paths]} {
                lappend failures "no $kind path through [get_full_name $pin]"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts $out [format "%-22s %-5s slack %.3f ns" [get_full_name $pin] $kind $slack]
            if {$slack < 0} { lappend failures "[get_full_name $pin] $kind slack $slack" }
        }
        report_checks -through $pin -path_delay min -format full_clock_expanded -digits 3 >> $reports/paths_${corner}_$mode.rpt
        report_checks -through $pin -path_delay max -format full_clock_expanded -digits 3 >> $reports/paths_${corner}_$mode.rpt
    }
}
close $source

# Check the kit's fanout, slew and capacitance limits, which a new branch can break
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/electrical_${corner}_$mode.rpt
set violations [regexp -all {VIOLATED} [read [open $reports/electrical_${corner}_$mode.rpt]]]
puts $out "electrical limits: $violations violations"
if {$violations} { lappend failures "$violations fanout, slew or capacitance violations" }
close $out
puts [read [open $reports/time_${corner}_$mode.rpt]]
if {[llength $failures]} { error "timing of the spares: [join $failures {; }]" }
