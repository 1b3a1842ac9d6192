# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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
        set cell [$driver getInst]
        set next ""
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
        }
        set net $next
    }
    return unknown
}

# Collect the scan flops
# A synchronizer's first stage is kept just ahead of its second, so that it feeds nothing
# but that flop and never ends a chain.
set scan_cells {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set domain [clock_root [$inst findITerm CLK]]
    set data_net [[$inst findITerm D] getNet]
    set first_stage 0
    if {$data_net ne "NULL"} {
        foreach bterm [$data_net getBTerms] {
            if {[$bterm getName] in $synchronizer_inputs} { set first_stage 1 }
        }
    }
    if {$first_stage} {
        set next ""
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { set next [$load getInst] }
        }
        dict set first_stages $next $inst
        continue
    }
    lappend scan_cells [list $inst $domain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Stitching [expr {[llength $scan_cells] + [dict size $first_stages]}] scan flops into $scan_chains chains"

# Split the die into stripes of equal flop count, one a chain
# A second stage counts twice, since its first stage rides along.
set scan_cells [lsort -integer -index 2 $scan_cells]
set total [expr {[llength $scan_cells] + [dict size $first_stages]}]
set stripes {}
set stripe {}
set count 0
foreach cell $scan_cells {
    lappend stripe $cell
    incr count [expr {[dict exists $first_stages [lindex $cell 0]] ? 2 : 1}]
    if {$count >= ([llength $stripes] + 1) * $total / double($scan_chains) && [llength $stripes] < $scan_chains - 1} {
        lappend stripes $stripe
        set stripe {}
    }
}
lappend stripes $stripe
set chains {}
foreach stripe $stripes {
    # Order a stripe up its west half and down its east half, so that both ends are at the
    # south edge, with the fabric-clock flops first behind one lockup latch
    set middle [lindex [lindex $stripe [expr {[llength $stripe] / 2}]] 2]
    set bin [expr {round(40.0 * $dbu)}]
    set keyed {}
    foreach cell $stripe {
        lassign $cell inst domain x y
        set row [expr {$y / $bin}]
        if {$x < $middle} {
            set key [list [expr {$domain eq "fabric_clk" ? 0 : 1}] 0 $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            set key [list [expr {$domain eq "fabric_clk" ? 0 : 1}] 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
        }
        lappend keyed [list $key $inst $domain]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
        foreach p [lindex $a 0] q [lindex $b 0] {
            if {$p < $q} { return -1 }
            if {$p > $q} { return 1 }
        }
        return 0
    }}} $keyed] {
        lassign $item key inst domain
        if {[dict exists $first_stages $inst]} {
            lappend ordered [list [dict get $first_stages $inst] $domain]
        }
        lappend ordered [list $inst $domain]
    }
    lappend chains $ordered
}

# Put a buffer at a scan port
proc port_buffer {name inst} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove the cells that drove a net which now has no load
# The net keeps the port's name, so a driver left on it would read as a second driver of the port.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0} return
        set next "NULL"
        if {$driver ne ""} {
            set cell [$driver getInst]
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
            puts "scan_stitch: removing [$cell getName], which drove [$net getName] alone"
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch each chain from scan_in to scan_out
set lockups 0
set out [open $::env(REPORTS)/scan_chains.rpt w]
set order [open $::env(REPORTS)/scan_chains.tsv w]
puts $out [format "%-6s %7s %8s %-12s %-50s %-50s" chain flops lockups domains first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cells [lindex $chains $chain]
    set first [lindex $cells 0 0]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set buffer [port_buffer scan_in_buffer_$chain $first]
    [$buffer findITerm A] connect [$bterm getNet]
    set net [odb::dbNet_create $block scan_in_$chain\_chain]
    [$buffer findITerm X] connect $net
    set previous_domain [lindex $cells 0 1]
    set chain_lockups 0
    set position 0
    foreach cell $cells {
        lassign $cell inst domain
        if {$domain ne $previous_domain} {
            # A lockup latch opens while the launching clock is low, so the capturing flop
            # still sees the old value if its clock arrives late.
            set box [$inst getBBox]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_$chain\_$position]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_lockup_tie_$chain\_$position]
            $tie setLocation [$box xMin] [$box yMin]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block scan_lockup_high_$chain\_$position]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [odb::dbNet_create $block scan_lockup_$chain\_$position]
            [$latch findITerm Q] connect $net
            incr chain_lockups
            set previous_domain $domain
        }
        # Slice registers are under dont_touch, which also bars new connections.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SCD] connect $net
        $inst setDoNotTouch $held
        puts $order [join [list $chain $position [$inst getName] $domain] \t]
        set net [[$inst findITerm Q] getNet]
        set launch $inst
        incr position
    }
    # Free the output from the tie that held it low before the chains existed
    set last [lindex $cells end 0]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$bterm getNet]
    if {$tied_net ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $tied_net
    }
    set port_net [odb::dbNet_create $block scan_out_$chain\_port]
    $bterm connect $port_net
    set buffer [port_buffer scan_out_buffer_$chain $last]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set domains [lsort -unique [lmap cell $cells {lindex $cell 1}]]
    puts $out [format "%-6d %7d %8d %-12s %-50s %-50s" $chain [llength $cells] $chain_lockups [join $domains ,] \
        [$first getName] [$last getName]]
    incr lockups $chain_lockups
}
puts $out "lockup latches: $lockups"
close $out
close $order
puts "Added $lockups lockup latches"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
            set loaded 1
        }
    }
    if {!$loaded} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
global_connect
