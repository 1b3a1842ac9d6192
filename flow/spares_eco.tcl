# Spume-MSD spare cells and status-clear ECO

source flow/settings.tcl
source flow/eco_common.tcl
read_start
source $::env(ECO_PATCH)
source $::env(SPARE_PLAN)
set log [open $reports/spares_eco.rpt w]

# Note every cell of the start with its master, place and status
remove_fillers
note_start
global_route -start_incremental

# Place the spare cells on the free sites that the plan chose
# They are locked, and held once tied, so that neither legalization nor repair moves or resizes them.
set orients {N R0 FS MX S R180 FN MY}
set spares {}
foreach cell $spare_cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend spares $inst
}
puts $log "spare cells: [llength $spare_cells]"

# Tie every spare input through its cluster's tie cells
set spare_nets {}
foreach tie $spare_ties {
    lassign $tie name pin loads
    set net [odb::dbNet_create $block ${name}_net]
    [[$block findInst $name] findITerm $pin] connect $net
    foreach load $loads {
        lassign $load cell input
        [[$block findInst $cell] findITerm $input] connect $net
    }
    lappend spare_nets $net
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
puts $log "spare tie nets: [llength $spare_nets]"

# Build the patch
apply_patch
place_by_median $added
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] has no place" }
}

# Buffer the new loads of a start net whose driver is far from them
# Read straight from the driver, the long wire slowed the core reset's inverter by 0.4 ns on
# its paths to the ports. A buffer beside the driver leaves it one short load.
set isolated 0
set far_loads {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} continue
        dict lappend far_loads [$net getName] $iterm
    }
}
dict for {name loads} $far_loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![dict exists $start [$driver getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
    if {$distance <= 100.0} continue
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] clear_buffer$isolated]
    set buffered [odb::dbNet_create $block clear_buffered$isolated]
    foreach load $loads {
        $load disconnect
        $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr isolated
    puts $log [format "buffer: %d new loads of %s, %.1f um from its driver" [llength $loads] $name $distance]
}
puts $log "nets buffered from their new loads: $isolated"

# Give each new register the nearest leaf of its own clock with room, and draw it toward the leaf
# Placed by its data alone, a register can land far from every leaf of flip-flops of its clock,
# so it is drawn to within 40 um of the leaf's buffer before it is legalized.
set leaf_reach 40.0
set reach [expr {round($leaf_reach * $dbu)}]
set reserved {}
set register_leaves {}
foreach entry $new_registers {
    lassign $entry inst domain
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves] {
        lassign $leaf net port leaf_x leaf_y
        set taken [expr {[sink_count $net] + ([dict exists $reserved [$net getName]] ? [dict get $reserved [$net getName]] : 0)}]
        if {$port ne $domain || $taken >= $clock_cluster_size} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no clock leaf of $domain has room for [$inst getName]" }
    lassign $best net - leaf_x leaf_y
    dict incr reserved [$net getName]
    lappend register_leaves [list $inst $net]
    if {$best_distance <= $reach} continue
    set share [expr {double($reach) / $best_distance}]
    $inst setLocation [expr {round($leaf_x + ($x - $leaf_x) * $share)}] [expr {round($leaf_y + ($y - $leaf_y) * $share)}]
    puts $log [format "place: %s drawn from %.1f to %.1f um of %s" [$inst getName] [expr {$best_distance / double($dbu)}] \
        $leaf_reach [$net getName]]
}

# Legalize the new cells around the locked start and spare cells
legalize_new
release_placement
check_placement -verbose

# Clock the new registers on their leaves and put them on the scan chains
foreach entry $register_leaves {
    lassign $entry inst net
    [$inst findITerm CLK] connect $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
    }
    lassign [$inst getLocation] x y
    puts $log [format "clock: %s on %s, %.1f um from its buffer" [$inst getName] [$net getName] \
        [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]]
}
stitch_registers $new_registers
write_chains $reports/scan_chains.rpt

# Join the supplies of the new cells
global_connect

# Route every net that is new or gained, lost or moved a pin
set touched {}
foreach net $spare_nets {
    dict set touched [$net getName] $net
}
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
if {$overflow > $route_overflow_limit} {
    close $log
    write_db $reports/failed.odb
    error "global route overflow $overflow"
}

# Time the new cells on the global routes
estimate_parasitics -global_routing
puts $log [format "global route: setup WNS %.3f, hold WNS %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Route and repair
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
source flow/spef.tcl
define_process_corner -ext_model_index 0 nominal
repair_rounds
close $log
puts [read [open $reports/spares_eco.rpt]]

write_added $reports/added_cells.txt
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
