# Spume-MSD metal-only revision: routes of the changed nets

source flow/settings.tcl
source flow/eco_common.tcl
set reports $::env(REPORTS)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/route.rpt w]

# Read the changed nets
set changed {}
set source [open $::env(CHANGED_NETS)]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] name kind tap lost gained
    dict set changed $name [list $kind $tap [split $gained ,]]
}
close $source

# Turn a net's wiring into special wiring, which the router keeps as it is
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Box round the changed nets' pins
set xs {}
set ys {}
dict for {name entry} $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
}
set margin [expr {round(60.0 * $dbu)}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts $log [format "region: %.1f %.1f %.1f %.1f um" {*}[lmap value $region {expr {$value / double($dbu)}}]]

# Write the region for the splice, which fails on a route outside it
# Outside it this scratch copy has no wires, so a route there could overlap 1.2 wires in the layout.
set out [open $reports/region.txt w]
puts $out $region
close $out

# Hold every unchanged net
# Nets that cross the region keep their shapes as obstructions. The rest lose their wires in this
# scratch copy, since only the changed nets' routes are taken from it.
set held 0
set shapes 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [$box xMax] >= [lindex $region 0] && [$box xMin] <= [lindex $region 2]
                && [$box yMax] >= [lindex $region 1] && [$box yMin] <= [lindex $region 3]} {
            incr shapes [hold_wire $net]
            incr held
            lappend held_nets $net
        } else {
            odb::dbWire_destroy $wire
        }
    }
    $net setSpecial
}
puts $log "held: $held nets in the region, $shapes shapes"

# Leave each branch net only its tap and the new pins
# Routed with every pin, the router would draw the whole net again over its 1.2 wires, so only
# the branch is routed here and later joined to the 1.2 wiring. The 1.2 shapes on the tap pin stay
# with the net, so that the branch's via keeps clear of theirs. The rest are held on a net of their
# own with the net's other pins, so that no other changed net is routed over them.
proc split_wire {net tap} {
    global block
    set tap_box [[$block findInst [file dirname $tap]] findITerm [file tail $tap]]
    set tap_box [$tap_box getBBox]
    set holder [odb::dbNet_create $block held[$net getName]]
    set own [odb::dbSWire_create $net ROUTED]
    set other [odb::dbSWire_create $holder ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set swire [expr {[$box xMax] >= [$tap_box xMin] && [$box xMin] <= [$tap_box xMax]
            && [$box yMax] >= [$tap_box yMin] && [$box yMin] <= [$tap_box yMax] ? $own : $other}]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $holder setSpecial
    return $holder
}
set holders {}
dict for {name entry} $changed {
    lassign $entry kind tap gained
    if {$kind ne "branch"} continue
    set net [$block findNet $name]
    set holder [split_wire $net $tap]
    lappend holders $holder
    lappend held_nets $net
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$pin ne $tap && $pin ni $gained} {
            $iterm disconnect
            $iterm connect $holder
        }
    }
    puts $log "branch: $name from $tap to [join $gained {, }]"
}

# Route the changed nets on Metal1 to Metal4
# Global routing stops with an error where overflow remains, since congestion is not allowed.
set_routing_layers -signal Metal1-Metal4
foreach {layer adjustment} $layer_adjustments {
    if {$layer ne "Metal5"} { set_global_routing_layer_adjustment $layer $adjustment }
}
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
set overflow [route_overflow $reports/congestion.rpt]
puts $log "global route overflow: $overflow"
if {$overflow > 0} {
    close $log
    error "global route overflow $overflow"
}

# Route in detail
# Where a branch net's own 1.2 shapes on its tap meet the shapes held for the rest of it, the router
# counts a short between two fixed wires of what is one net in the layout. The final stage checks
# the spliced layout itself.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Drop the held wiring, so that the scratch copy holds only the new routes
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach net $holders {
    odb::dbNet_destroy $net
}
close $log
puts [read [open $reports/route.rpt]]
write_def $::env(STAGE_OUT)
