# Spume-MSD timing ECO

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
set block [ord::get_db_block]
set reports $::env(REPORTS)
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/spef.tcl
define_process_corner -ext_model_index 0 nominal
set spef $reports/routed.spef
set summary [open $reports/eco.rpt w]

# Repair in rounds on the extracted routes
# Each corner reads the nominal extraction scaled as sign-off scales it. Rerouting moves
# other wires too, so each round is timed afresh.
for {set round 0} {1} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    foreach corner {slow fast} {
        scale_spef $spef $reports/routed_$corner.spef [dict get $spef_scale $corner]
        read_spef -corner $corner $reports/routed_$corner.spef
    }
    set setup_slack [sta::worst_slack -max -corner slow]
    # Judge hold at both corners, because port paths can miss at the slow one
    set hold_slack [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    set line [format "round %d: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, %d slew, load or fanout misses" \
        $round $setup_slack [sta::total_negative_slack -max -corner slow] \
        $hold_slack [expr {[sta::total_negative_slack -min -corner fast] + [sta::total_negative_slack -min -corner slow]}] $electrical]
    puts $line
    puts $summary $line
    set setup_missed [expr {$setup_slack < $eco_setup_margin}]
    set hold_missed [expr {$hold_slack < $eco_hold_margin}]
    if {(!$setup_missed && !$hold_missed && $electrical == 0) || $round == $eco_rounds} break

    # Note every cell before the repair
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair what misses
    global_route -start_incremental
    if {$electrical > 0} {
        repair_design
    }
    if {$setup_missed} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold_missed} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # Legalize only new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
                && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Reroute the nets of new, resized and moved cells
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $summary "round $round: rerouted [dict size $touched] nets"
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_$round.rpt -droute_end_iter 64 -verbose 1

    # Save before the next extraction, which drops the router's patches
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
}
close $summary

# Pass a design that needed no repair on as it was routed
if {$round == 0} {
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    file copy -force [file rootname $::env(STAGE_IN)].def [file rootname $::env(STAGE_OUT)].def
}

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
