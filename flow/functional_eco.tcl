# Spume-MSD functional ECO

source flow/settings.tcl
source flow/eco_common.tcl
read_start
source $::env(ECO_PATCH)
set log [open $reports/functional_eco.rpt w]

# Note every cell of the start with its master, place and status
remove_fillers
note_start
global_route -start_incremental
if {[info exists ::env(ECO_ROUTE_BASELINE)]} {
    note_route_baseline
}

# Build the patch
apply_patch
place_by_median $added
if {[info exists ::env(ECO_TAP_BUFFER)]} {
    tap_start_nets $::env(ECO_TAP_BUFFER)
    lappend added {*}$taps
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] has no place" }
}

# Legalize the new cells around the locked old ones
# No padding is given: padding of two to eight sites pushed new cells across a gcell edge of
# the buffer's reader logic that 1.0 fills to its routing reserve.
legalize_new
release_placement
check_placement -verbose

# Clock the new registers and put them on the scan chains
clock_registers $new_registers
stitch_registers $new_registers
write_chains $reports/scan_chains.rpt

# Join the supplies of the new cells
global_connect

# Reroute every net that gained, lost or moved a pin
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach change $eco_reconnect {
    lassign $change kind name pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    dict set touched [$net getName] $net
}
unroute [dict values $touched]
puts $log "nets to route: [dict size $touched]"

file delete $reports/congestion.rpt
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
set overflow [route_overflow $reports/congestion.rpt]
puts $log "global route overflow: $overflow"
set overflow [relieve_overflow $overflow]

# Time the new cells on the global routes
estimate_parasitics -global_routing
puts $log [format "global route: setup WNS %.3f, hold WNS %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Route and repair
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
source flow/spef.tcl
define_process_corner -ext_model_index 0 nominal
repair_rounds
close $log
puts [read [open $reports/functional_eco.rpt]]

write_added $reports/added_cells.txt
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
