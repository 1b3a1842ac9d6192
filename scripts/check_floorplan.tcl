# Floorplan and scan checks

source flow/settings.tcl

set failures 0

proc result {name passed detail} {
    global failures
    puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}
proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Starting utilization
# Measure it as the floorplan does, on the floorplan's database with every flop counted as
# its scan twin, because placement adds ties and buffers to the later databases.
set tolerance 0.5
read_db $::env(FLOORPLAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_equivalents [$master getName]]} {
        set master [$db findMaster [dict get $scan_equivalents [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set starting [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100 * $utilization}]
result utilization [expr {$utilization == 0.56 && abs($starting - $target) <= $tolerance}] \
    [format "starting %.2f%%, target %.0f%% within %.1f points (cells with scan flops %.0f um2, memories %.0f um2, core %.0f um2)" \
        $starting $target $tolerance $cell_area $macro_area $core_area]
ord::clear

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The die and core are the fixed numbers of the settings, whole sites and rows from the die's corner.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set wanted [lmap value [list 0 0 {*}$die_size {*}$core_box] {expr {round($value * $dbu)}}]
set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set fixed [expr {$found eq $wanted}]
set row_site [[lindex [$block getRows] 0] getSite]
set on_grid [expr {[$core xMin] % [$row_site getWidth] == 0 && [$core dx] % [$row_site getWidth] == 0
    && [$core yMin] % [$row_site getHeight] == 0 && [$core dy] % [$row_site getHeight] == 0}]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
    if {$margin < $core_margin - 1e-6 || $margin > $core_margin + 4.0} { set margin_ok 0 }
}
result outline [expr {abs($die_width / $die_height - $aspect) < 0.01 && $margin_ok && $fixed && $on_grid}] \
    [format "die %.2f x %.2f um, ratio %.3f, core margins %s um%s%s" $die_width $die_height \
        [expr {$die_width / $die_height}] [lmap m $margins {format %.2f $m}] \
        [expr {$fixed ? "" : ", not the die and core of the settings"}] [expr {$on_grid ? "" : ", core off the site and row grid"}]]

# Placed utilization
# Placement adds tie cells and buffers, so this figure lies above the starting one. Fill cells
# are left out, since a finished layout such as 1.2's, where 1.3 starts, already has them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
result placed [expr {$placed >= $target - 1 && $placed <= $target + 12}] \
    [format "placed %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" $placed $cell_area $macro_area $core_area]

# Memories, orientation and pin side
set expected {u_ebuf0 MX u_ebuf1 R0 u_lstore0 MX u_lstore1 R0 u_lstore2 MX u_lstore3 R0}
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_ebuf|u_lstore)[./]u_ram_([0-9])[./]} [$inst getName] -> unit index]} {
        result memory 0 "[$inst getName] is in no known unit"
        continue
    }
    dict set found $unit$index $inst
}
foreach {key orient} $expected {
    if {![dict exists $found $key]} {
        result memory 0 "$key missing"
        continue
    }
    set inst [dict get $found $key]
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result memory [expr {[$inst getOrient] eq $orient && $on_grid && $fixed && $inside}] \
        [format "%-26s %s (wanted %s) at (%.2f, %.2f)%s%s%s" [$inst getName] [$inst getOrient] $orient \
            [microns [$box xMin]] [microns [$box yMin]] [expr {$on_grid ? "" : ", off grid"}] \
            [expr {$fixed ? "" : ", not fixed"}] [expr {$inside ? "" : ", outside the core"}]]
    dict set memory_box $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs around the memories
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {key edges} $memory_box {
        lassign $edges x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {key edges} $memory_box {
        lassign $edges x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            lappend intruders [$row getName]
        }
    }
}
result keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or rows within $macro_halo um of a memory [lrange $intruders 0 4]"

# Pin sides
lassign [dict get $memory_box u_ebuf0] - - ebuf_right ebuf0_top
lassign [dict get $memory_box u_ebuf1] - ebuf1_bottom
lassign [dict get $memory_box u_lstore1] lstore_left - - lstore1_top
lassign [dict get $memory_box u_lstore2] - lstore2_bottom
set sides [list \
    {s_axis_*} west [list $ebuf0_top $ebuf1_bottom] \
    {m_axis_*} east [list $lstore1_top $lstore2_bottom] \
    {s_axil_* core_clk fabric_clk core_rst_n fabric_rst_n} north [list $ebuf_right $lstore_left] \
    {test_mode scan_*} south [list $ebuf_right $lstore_left]]
foreach {patterns side span} $sides {
    lassign $span low high
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        incr count
        set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $side {
            west { set ok [expr {[$box xMin] == [$die xMin] && $y > $low && $y < $high}] }
            east { set ok [expr {[$box xMax] == [$die xMax] && $y > $low && $y < $high}] }
            north { set ok [expr {[$box yMax] == [$die yMax] && $x > $low && $x < $high}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && $x > $low && $x < $high}] }
        }
        if {!$ok} { lappend wrong $name }
    }
    result pins [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins [join $patterns {, }] on the $side edge between the strips; misplaced: [lrange $wrong 0 4]"
}

# Routing layers
# Signals stay on Metal1 to Metal5, and TopMetal2 stays empty for the chip.
lassign $signal_layers bottom_layer top_layer
set pin_layers_found {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers_found [[$box getTechLayer] getName] 1
        }
    }
}
set signal_pins [dict keys [dict remove $pin_layers_found TopMetal1]]
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_ok [expr {$top_layer eq "Metal5" && $bottom_layer in $allowed && $top_metal2 == 0}]
foreach layer $signal_pins {
    if {$layer ni $allowed} { set layers_ok 0 }
}
result routing-layers $layers_ok \
    "signals on $bottom_layer to $top_layer, port pins on [join [lsort [dict keys $pin_layers_found]] {, }], $top_metal2 TopMetal2 shapes"

# Scan chains
# Follow each chain from its scan_in port through the scan data pins to its scan_out port.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    # A clock tied low, as on a spare flop, ends at a tie cell, which has no input to follow.
    for {set depth 0} {$depth < 32 && $net ni {NULL {}}} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return unknown
}
# Find the next chain element behind a net, through buffers, delay cells and inverters that repair put in
# Every net walked is kept in chain_nets, so that a spare flop on a chain wire is found too.
proc chain_successor {net port lockup_latch} {
    global chain_nets
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set chain_nets $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [list "" 1] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_latch)} { return [list $inst 0] }
            if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])
                    && ![dict exists $seen $inst]} {
                dict set seen $inst 1
                lappend queue [[$inst findITerm X] getNet]
            }
            # Repair puts inverter pairs on long scan wires too, so inverters are followed as well.
            # The scan shift simulation checks that the data arrive true.
            if {[string match sg13g2_inv_* $master] && ![dict exists $seen $inst]} {
                dict set seen $inst 1
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list "" 0]
}

# Count design and spare scan flops apart
# Spare flops (spare_*) have their scan input tied low and belong on no chain.
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        incr scan_flops
    }
}
set chain_nets {}
set spares_on_chain {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set problems {}
    set domain ""
    set after_lockup 0
    set last ""
    set visited {}
    while {$net ne "NULL"} {
        lassign [chain_successor $net "scan_out\[$chain\]" $lockup_latch] next reached_port
        if {$reached_port} break
        if {$next eq "" || [dict exists $visited $next]} {
            lappend problems "broken after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        dict set visited $next 1
        set master [[$next getMaster] getName]
        if {$master eq $lockup_latch} {
            set after_lockup 1
        } elseif {[[$next getMaster] findMTerm SCD] ne "NULL"} {
            set clock [clock_of $next]
            if {$domain ne "" && $clock ne $domain && !$after_lockup} {
                lappend problems "clock changes at [$next getName] without a lockup latch"
            }
            set domain $clock
            set after_lockup 0
            set last $next
            incr length
            if {[string match spare_* [$next getName]]} {
                dict set spares_on_chain [$next getName] "chain $chain"
                incr stitched -1
            }
        }
        set net [[$next findITerm Q] getNet]
    }
    if {$last ne ""} {
        set data [[$last findITerm D] getNet]
        foreach bterm [expr {$data eq "NULL" ? {} : [$data getBTerms]}] {
            if {[$bterm getName] in $synchronizer_inputs} { lappend problems "ends on a synchronizer's first stage" }
        }
    }
    lappend lengths $length
    incr stitched $length
    result scan-chain [expr {[llength $problems] == 0 && $length > 0}] \
        "chain $chain: $length flops[expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"
}

# Find spare flops whose scan input or output sits on a chain wire
foreach inst $spare_flops {
    foreach pin {SCD Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [dict exists $chain_nets $net] && ![dict exists $spares_on_chain [$inst getName]]} {
            dict set spares_on_chain [$inst getName] "a chain wire at $pin"
        }
    }
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set spare_count [llength $spare_flops]
set on_chain [dict size $spares_on_chain]
result scan-balance [expr {$stitched == $scan_flops && $spread <= 2}] \
    "$stitched of $scan_flops scan flops on $scan_chains chains, lengths differ by $spread[expr {$spare_count ? ", $spare_count spare flops left out" : ""}]"
if {$spare_count} {
    set placed_on {}
    dict for {name where} $spares_on_chain {
        lappend placed_on "$name on $where"
    }
    result scan-spares [expr {$on_chain == 0}] \
        "$spare_count spare flops (spare_*), $on_chain on a chain[expr {$on_chain ? ": [join [lrange $placed_on 0 4] {, }]" : ""}]"
}

# Bit slices
if {[info exists ::env(SLICE_MAP)] && [file exists $::env(SLICE_MAP)]} {
    set map [open $::env(SLICE_MAP)]
    gets $map
    set outside 0
    set total 0
    while {[gets $map line] >= 0} {
        lassign [split $line \t] name group label stage x0 y0 x1 y1
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        incr total
        if {$inst eq "NULL"} {
            incr outside
            continue
        }
        set box [$inst getBBox]
        if {!([$box xMin] >= round($x0 * $dbu) && [$box yMin] >= round($y0 * $dbu)
                && [$box xMax] <= round($x1 * $dbu) && [$box yMax] <= round($y1 * $dbu))} {
            incr outside
        }
    }
    close $map
    result slices [expr {$outside == 0 && $total > 0}] "$outside of $total sliced registers outside their slice"
} else {
    result slices 0 "no slice map"
}

if {$failures} {
    puts "Floorplan check failed: $failures"
    exit 1
}
puts "Floorplan check passed"
