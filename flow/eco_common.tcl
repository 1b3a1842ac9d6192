# Spume-MSD ECO procedures

# Read the start database with both corners and the functional constraints of its settings
proc read_start {} {
    global slow_libs fast_libs platform dont_use signal_layers layer_adjustments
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
    set ::db [ord::get_db]
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    set ::reports $::env(REPORTS)
    lassign $signal_layers bottom_layer top_layer
    set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Note every cell of the start with its master, place and status
proc note_start {} {
    global block log
    set ::start {}
    foreach inst [$block getInsts] {
        dict set ::start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    puts $log "start: [dict size $::start] cells without fill"
}

# Name a new cell or net as the database names one read from the netlist
# The netlist reader keeps an escaped identifier's brackets escaped (u_ebuf.head_word\[0\]$_DFFE_PP_).
# A name made without them is written to the netlist and SPEF alike, and the sign-off timer,
# which reads the database, then finds no cell or net of that name in the SPEF.
proc odb_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# The net that logic reads for a port: past the input buffer that 1.0 put on each input
# New logic on the port's own net would meet the port with no buffer between.
proc port_side_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
            }
        }
        error "input port [$bterm getName] has no buffer to read behind"
    }
    return $net
}

# Find or make the net that a patch reference names
proc patch_net {reference} {
    global block db
    lassign $reference kind name pin
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "no port $name" }
            return [port_side_net [$bterm getNet]]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "no cell $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$name/$pin has no net" }
            return $net
        }
        net {
            foreach candidate [list $name ${name}_net] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} { return [port_side_net $net] }
            }
            error "no net $name"
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [odb_name $name]] }
            return $net
        }
        tie {
            return [[[$block findInst $name] findITerm [expr {$pin eq "1" ? "L_HI" : "L_LO"}]] getNet]
        }
    }
    error "unknown reference $reference"
}

# Build the patch's cells, join the changed endpoints to them, and remove what drives nothing
# Sets added (every new cell), new_registers (each with its clock) and removed.
proc apply_patch {} {
    global block db log tie_high tie_low scan_equivalents eco_ties eco_cells eco_registers eco_reconnect

    # Make the tie cells
    set ::added {}
    foreach tie $eco_ties {
        lassign $tie name master
        set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
        set pin [expr {$master eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
        [$inst findITerm $pin] connect [odb::dbNet_create $block [odb_name ${name}_net]]
        lappend ::added $inst
    }

    # Make the copied gates
    foreach cell $eco_cells {
        lassign $cell name master connections
        set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
        foreach connection $connections {
            lassign $connection pin reference
            [$inst findITerm $pin] connect [patch_net $reference]
        }
        lappend ::added $inst
    }
    puts $log "copied gates: [llength $eco_cells], ties: [llength $eco_ties]"

    # Make the new registers as scan flops
    # Clock, scan data and scan enable are joined once they are placed.
    set ::new_registers {}
    foreach register $eco_registers {
        lassign $register name master connections
        set scan_master [dict get $scan_equivalents $master]
        set inst [odb::dbInst_create $block [$db findMaster $scan_master] [odb_name $name]]
        set domain ""
        foreach connection $connections {
            lassign $connection pin reference
            if {[lindex $reference 0] eq "clock"} {
                set domain [lindex $reference 1]
                continue
            }
            [$inst findITerm $pin] connect [patch_net $reference]
        }
        lappend ::new_registers [list $inst $domain]
        lappend ::added $inst
    }
    puts $log "new registers: [llength $eco_registers]"

    # Point the changed endpoints at their new cones
    # A sliced register is held by dont_touch, which is lifted only while its pin is joined anew.
    set released {}
    foreach change $eco_reconnect {
        lassign $change kind name pin reference
        if {$kind ne "pin"} { error "a changed output port needs a hand edit: $change" }
        set inst [$block findInst $name]
        set was_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $reference]
        $inst setDoNotTouch $was_held
        if {$old_net ne "NULL"} { lappend released [$old_net getName] }
    }
    puts $log "reconnected endpoints: [llength $eco_reconnect]"

    # Remove the gates that now drive nothing
    set ::removed {}
    while {[llength $released]} {
        set net [$block findNet [lindex $released 0]]
        set released [lrange $released 1 end]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *clk* [$net getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
        }
        lappend ::removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    puts $log "removed gates: [llength $::removed]"
    foreach name [lsort $::removed] {
        puts $log "  removed $name"
    }
}

# Give the new loads on each start net that keeps functional start loads a buffer beside its driver
# Without it the new wires hang on the start net, and repair puts its fanout buffers in
# front of the start's own loads, which slows paths the ECO never meant to touch (the
# synchronized resets into the output ports among them). A scan data or enable pin is no
# functional load. Sets taps, the new buffers.
proc tap_start_nets {master} {
    global block db log
    set new_cells {}
    foreach inst $::added { dict set new_cells [$inst getName] 1 }
    set new_loads {}
    foreach inst $::added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
            dict lappend new_loads [$net getName] $iterm
        }
    }
    set ::taps {}
    dict for {name iterms} $new_loads {
        set net [$block findNet $name]
        set driver ""
        set start_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![dict exists $new_cells [[$iterm getInst] getName]]
                      && [[$iterm getMTerm] getName] ni {SCD SCE}} {
                incr start_loads
            }
        }
        if {$start_loads == 0} continue
        if {$driver ne "" && [dict exists $new_cells [$driver getName]]} continue
        if {$driver ne ""} {
            lassign [$driver getLocation] x y
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set index [llength $::taps]
        set tap [odb::dbInst_create $block [$db findMaster $master] [odb_name eco_tap$index]]
        set tapped [odb::dbNet_create $block [odb_name eco_tap${index}_net]]
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tapped
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tapped
        }
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        lappend ::taps $tap
        puts $log "  tap $name: [llength $iterms] new loads beside [expr {$driver eq {} ? {its port} : [$driver getName]}], $start_loads functional start loads"
    }
    puts $log "tap buffers: [llength $::taps]"
}

# Place each new cell at the median of the cells that drive its inputs and take its outputs
# A reused net's other loads say nothing of where the cell belongs, so they are left out, and
# the median keeps one far pin from pulling the cell away from the rest.
proc place_by_median {insts} {
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $insts {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                    if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
                        lappend points [$other_inst getLocation]
                    }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [$box xMin] [$box yMin]]
                }
            }
            if {[llength $points]} {
                set high [expr {[llength $points] / 2}]
                set low [expr {([llength $points] - 1) / 2}]
                set xs [lsort -integer [lmap point $points {lindex $point 0}]]
                set ys [lsort -integer [lmap point $points {lindex $point 1}]]
                set x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2}]
                set y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
}

# Trace a clock pin back to its clock port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
        }
        set net $next
    }
    return unknown
}

# Trace the scan chains from their outputs
# A chain runs back through each flop's or lockup latch's scan or data input, and through
# buffers that hold repair put on it.
proc trace_chains {} {
    global block scan_chains
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set members {}
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        while {1} {
            if {[llength [$net getBTerms]] && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_in\[$chain\]"] >= 0} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "chain $chain is broken at [$net getName]" }
            set master [$driver getMaster]
            if {[$master findMTerm SCD] ne "NULL"} {
                set members [linsert $members 0 $driver]
                set net [[$driver findITerm SCD] getNet]
            } elseif {[$master findMTerm D] ne "NULL"} {
                set members [linsert $members 0 $driver]
                set net [[$driver findITerm D] getNet]
            } else {
                set net [[$driver findITerm A] getNet]
            }
            if {[llength $members] > 100000} { error "chain $chain does not end" }
        }
        lappend chains $members
    }
    return $chains
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A leaf net of the tree that also drives a clock gate, a buffer or a memory ends earlier than
# the leaves of registers, so only leaves whose sinks are all flip-flops take a new register.
proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# List the leaves of flip-flops, each with the clock net at its root and its buffer's place
# A leaf is named after the net that its tree starts from: a clock port, or a clock gate's output.
proc register_leaves {} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> port] && [register_leaf $net]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend leaves [list $net $port $x $y]
                }
            }
        }
    }
    return $leaves
}

# Find the nearest leaf of a clock with room for one more sink, with its distance
proc nearest_leaf {leaves domain x y} {
    global clock_cluster_size
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net port leaf_x leaf_y
        if {$port ne $domain || [sink_count $net] >= $clock_cluster_size} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Hang each new register on the nearest clock leaf with room
proc clock_registers {registers} {
    global log dbu
    set leaves [register_leaves]
    foreach entry $registers {
        lassign $entry inst domain
        lassign [$inst getLocation] x y
        lassign [nearest_leaf $leaves $domain $x $y] best best_distance
        if {$best eq ""} { error "no clock leaf of $domain has room for [$inst getName]" }
        [$inst findITerm CLK] connect $best
        puts $log [format "clock: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# Insert each new register ahead of its nearest flop of the same clock that the slices leave free,
# in a chain at most one flop longer than the shortest, so that the lengths differ by two at most
proc stitch_registers {registers} {
    global log dbu
    set chains [trace_chains]
    foreach entry $registers {
        lassign $entry inst domain
        lassign [$inst getLocation] x y
        set lengths {}
        set candidates {}
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            set flops {}
            foreach member [lindex $chains $chain] {
                if {[[$member getMaster] findMTerm SCD] eq "NULL"} continue
                lappend flops $member
                if {[clock_root [$member findITerm CLK]] eq $domain} { dict set candidates $chain 1 }
            }
            lappend lengths [llength $flops]
        }
        set shortest ""
        dict for {chain -} $candidates {
            if {$shortest eq "" || [lindex $lengths $chain] < $shortest} { set shortest [lindex $lengths $chain] }
        }
        set best ""
        set best_distance 0
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            if {![dict exists $candidates $chain] || [lindex $lengths $chain] > $shortest + 1} continue
            foreach member [lindex $chains $chain] {
                if {[[$member getMaster] findMTerm SCD] eq "NULL" || [$member isDoNotTouch]} continue
                if {[clock_root [$member findITerm CLK]] ne $domain} continue
                lassign [$member getLocation] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $member
                    set best_chain $chain
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "no chain takes [$inst getName]" }
        set scan_data [[$best findITerm SCD] getNet]
        [$best findITerm SCD] disconnect
        [$inst findITerm SCD] connect $scan_data
        [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
        set members [lindex $chains $best_chain]
        set position [lsearch -exact $members $best]
        lset chains $best_chain [linsert $members $position $inst]
        puts $log [format "scan: %s into chain %d ahead of %s, %.1f um away" [$inst getName] $best_chain [$best getName] \
            [expr {$best_distance / double($dbu)}]]
    }
}

# Write the chains as the placement stage reports them
proc write_chains {path} {
    set chains [trace_chains]
    set out [open $path w]
    puts $out [format "%-8s %6s %8s %-12s %-50s %-50s" chain flops lockups domains first last]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        set flops 0
        set lockups 0
        set domains {}
        foreach member $members {
            if {[[$member getMaster] findMTerm SCD] eq "NULL"} {
                incr lockups
                continue
            }
            incr flops
            set root [clock_root [$member findITerm CLK]]
            if {$root ni $domains} { lappend domains $root }
        }
        puts $out [format "%-8d %6d %8d %-12s %-50s %-50s" $chain $flops $lockups [join [lsort $domains] ,] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    close $out
    puts [read [open $path]]
}

# Remove the wires of nets, so that the router routes them again
proc unroute {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Read the tracks over capacity by gcell edge from a congestion report
proc route_congestion {report} {
    set edges {}
    if {[file exists $report]} {
        foreach line [split [read [open $report]] "\n"] {
            if {[regexp {^violation type: (.+)$} $line - kind]} continue
            if {[regexp {congestion:([0-9]+)} $line - tracks]} continue
            if {[regexp {^\s*bbox = (.+)$} $line - box]} {
                dict incr edges "$kind $box" $tracks
            }
        }
    }
    return $edges
}

# Count the tracks over capacity in the congestion report, beyond those of the start's baseline
proc route_overflow {report} {
    set overflow 0
    dict for {edge tracks} [route_congestion $report] {
        set before 0
        if {[dict exists $::route_baseline $edge]} { set before [dict get $::route_baseline $edge] }
        incr overflow [expr {max(0, $tracks - $before)}]
    }
    return $overflow
}
set route_baseline {}

# Note the overflow of the start's own global routes
# The start's detailed routes already resolve it, so only what the ECO adds counts.
proc note_route_baseline {} {
    global log reports
    file delete $reports/congestion_start.rpt
    global_route -end_incremental -congestion_report_file $reports/congestion_start.rpt
    set ::route_baseline [route_congestion $reports/congestion_start.rpt]
    set tracks 0
    dict for {edge count} $::route_baseline { incr tracks $count }
    puts $log "start global route overflow: $tracks tracks on [dict size $::route_baseline] gcell edges"
    global_route -start_incremental
}

# Hold every start cell against repair, and release it again
# Repair then sizes only new cells, and puts its buffers on new nets or on the start's nets that
# feed them, so that no start cell is resized or moved.
proc hold_start {} {
    global block start held
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            dict set held [$inst getName] [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        }
    }
}

proc release_start {} {
    global block start held
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            $inst setPlacementStatus [lindex [dict get $start $name] 2]
            $inst setDoNotTouch [dict get $held $name]
        }
    }
}

proc release_placement {} {
    global block start
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} { $inst setPlacementStatus [lindex [dict get $start $name] 2] }
    }
}

# Legalize what is new, around the locked start cells
proc legalize_new {} {
    global block start
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
}

# Route the nets around a crowded gcell edge again
# The changed cones sit in the buffer's logic, which 1.0 already filled close to the routing
# reserve, so an edge can end a track over it. The router then reroutes, with the nets it
# chose, every signal net with a pin near the edge, over a reach that grows each round.
proc relieve_overflow {overflow} {
    global block dbu log reports route_overflow_limit
    set relief_reach 15.0
    for {set round 1} {$overflow > $route_overflow_limit && $round <= 4} {incr round} {
        set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} \
            [read [open $reports/congestion.rpt]]]
        set reach [expr {$relief_reach * $round}]
        set nearby {}
        foreach {- x0 y0 x1 y1} $boxes {
            set x_low [expr {round(($x0 - $reach) * $dbu)}]
            set x_high [expr {round(($x1 + $reach) * $dbu)}]
            set y_low [expr {round(($y0 - $reach) * $dbu)}]
            set y_high [expr {round(($y1 + $reach) * $dbu)}]
            foreach inst [$block getInsts] {
                lassign [$inst getLocation] x y
                if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                    if {[string match clknet* [$net getName]]} continue
                    dict set nearby [$net getName] $net
                }
            }
        }
        global_route -start_incremental
        unroute [dict values $nearby]
        file delete $reports/congestion.rpt
        global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
        set overflow [route_overflow $reports/congestion.rpt]
        puts $log [format "relief round %d: %d nets within %.0f um of the crowded edges rerouted, global route overflow %d" \
            $round [dict size $nearby] $reach $overflow]
    }
    return $overflow
}

# Repair in rounds on the extracted routes, at both corners, with every start cell held
# The func constraints leave scan_en free, so shift paths are repaired with the others.
proc repair_rounds {} {
    global block log reports extraction_rules spef_scale eco_setup_margin eco_hold_margin eco_rounds route_overflow_limit
    for {set round 0} {1} {incr round} {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $reports/routed.spef
        foreach corner {slow fast} {
            scale_spef $reports/routed.spef $reports/routed_$corner.spef [dict get $spef_scale $corner]
            read_spef -corner $corner $reports/routed_$corner.spef
        }
        set setup_slack [sta::worst_slack -max -corner slow]
        set hold_slack [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
            + [sta::max_fanout_violation_count]}]
        puts $log [format "extracted round %d: setup WNS %.3f, hold WNS %.3f, %d slew, load or fanout misses" \
            $round $setup_slack $hold_slack $electrical]
        if {($setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical == 0)
                || $round == $eco_rounds} break

        # Note every cell before the repair
        set cells {}
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        hold_start
        global_route -start_incremental
        if {$electrical > 0} {
            repair_design
        }
        if {$setup_slack < $eco_setup_margin} {
            repair_timing -setup -setup_margin $eco_setup_margin
        }
        if {$hold_slack < $eco_hold_margin} {
            repair_timing -hold -hold_margin $eco_hold_margin
        }
        legalize_new
        release_start

        # Reroute the nets of new, resized and moved cells
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
        }
        unroute [dict values $touched]
        file delete $reports/congestion.rpt
        global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
        set overflow [route_overflow $reports/congestion.rpt]
        puts $log "extracted round $round: rerouted [dict size $touched] nets, global route overflow $overflow"
        if {$overflow > $route_overflow_limit} {
            close $log
            write_db $reports/failed.odb
            error "global route overflow $overflow in repair round $round"
        }
        detailed_route -output_drc $reports/drc_$round.rpt -droute_end_iter 64 -verbose 1
    }
}

# List the cells that the stage adds, for the picture
proc write_added {path} {
    global block start
    set out [open $path w]
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            puts $out [$inst getName]
        }
    }
    close $out
}
