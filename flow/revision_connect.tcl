# Spume-MSD metal-only revision: spare connections

source flow/settings.tcl
source flow/eco_common.tcl
read_start
set log [open $reports/connect.rpt w]
note_start

# Layers that a metal-only fix below Via4 must leave as they are
set held_layers {Metal5 TopMetal1 TopMetal2}

# Read the plan
# A fourth column names the net that a pin of the layout must be on before it moves.
set plan {}
set expected {}
set source [open $::env(FIX_PLAN)]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] ni {3 4}} { error "plan line not understood: $line" }
    lappend plan [lrange $fields 0 2]
    if {[llength $fields] == 4} { dict set expected [join [lrange $fields 0 1] /] [lindex $fields 3] }
}
close $source
puts $log "plan: [llength $plan] pins"

# Tell a tie net by its driver
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Check that each spare of the plan is still unused
# A used spare reads a net other than a tie or drives one; only spare outputs may drive new nets.
set used {}
foreach row $plan {
    lassign $row name pin -
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "plan names no cell of the layout: $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "plan names no pin of $name: $pin" }
    if {[string match spare_* $name]} {
        dict set used $name $inst
    } elseif {![$iterm isInputSignal]} {
        error "$name/$pin: only a spare may drive a net of the fix"
    }
}
dict for {name inst} $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tie_net $net]} {
            error "spare $name is in use: [[$iterm getMTerm] getName] reads [$net getName]"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "spare $name is in use: it drives [$net getName]"
        }
    }
}

# Move each pin of the plan to its net
# The spares are dont_touch from 1.2 on, which the move lifts only for its own edits.
dict for {name inst} $used {
    $inst setDoNotTouch 0
}
set lost {}
set gained {}
set created {}
foreach row $plan {
    lassign $row name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {[dict exists $expected $name/$pin]} {
        set want [dict get $expected $name/$pin]
        if {$old eq "NULL" || [$old getName] ne $want} {
            error "$name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $want as the plan says"
        }
    }
    if {$old ne "NULL"} {
        dict lappend lost [$old getName] $name/$pin
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set created $net_name 1
    }
    $iterm connect $net
    dict lappend gained $net_name $name/$pin
}
dict for {name inst} $used {
    $inst setDoNotTouch 1
}

# Find the layers of a net's wires and vias
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict set layers [[$via getBottomLayer] getName] 1
            dict set layers [[$via getTopLayer] getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Sort the changed nets
# A net that only gains pins keeps its wiring and gains a branch from its driver's pin, which the
# branch reaches on Metal1 whatever layers the rest of the net uses. A sink pin nearer the new
# ones was tried first; the router could not reach it beside its 1.2 via. A net that loses a pin
# is routed again whole, so it must have nothing on Metal5 or above, whose shapes the fix may not
# change.
set changed [open $reports/changed_nets.tsv w]
puts $changed "# net\tkind\ttap\tlost\tgained"
set reroute {}
foreach name [lsort -unique [concat [dict keys $lost] [dict keys $gained]]] {
    set net [$block findNet $name]
    set layers [wire_layers $net]
    set high [lmap layer $layers {expr {$layer in $held_layers ? $layer : [continue]}}]
    set tap "-"
    if {[dict exists $created $name]} {
        set kind new
    } elseif {[dict exists $lost $name]} {
        set kind reroute
        if {[llength $high]} { error "$name must be routed again but has wires on [join $high {, }]" }
        lappend reroute $net
    } else {
        set kind branch
        set new_pins [dict get $gained $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "$name has no driving cell to branch from" }
        set tap [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lassign [$driver getAvgXY] - driver_x driver_y
        set best_distance 0
        foreach pin $new_pins {
            lassign [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getAvgXY] - x y
            set best_distance [expr {max($best_distance, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        puts $log [format "branch: %s from %s, %.1f um from its farthest new pin" $name $tap [expr {$best_distance / double($dbu)}]]
    }
    set lost_pins [expr {[dict exists $lost $name] ? [join [dict get $lost $name] ,] : "-"}]
    set gained_pins [expr {[dict exists $gained $name] ? [join [dict get $gained $name] ,] : "-"}]
    puts $changed "$name\t$kind\t$tap\t$lost_pins\t$gained_pins"
    puts $log "net: $name $kind, wires on [expr {[llength $layers] ? [join [lsort $layers] {, }] : {none}}]"
}
close $changed
unroute $reroute

# Check that every other spare input is still tied
set spares 0
set untied {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $used [$inst getName]] && $pin in [lmap row $plan {join [lrange $row 0 1] /}]} continue
        if {![tie_net [$iterm getNet]]} { lappend untied $pin }
    }
}
if {[llength $untied]} { error "spare inputs off their ties: [join $untied {, }]" }

# List the spares in use
set out [open $reports/spares_used.tsv w]
puts $out "# spare\tcell\tx\ty\tpins"
dict for {name inst} $used {
    lassign [$inst getLocation] x y
    set pins [lmap row $plan {expr {[lindex $row 0] eq $name ? "[lindex $row 1]=[lindex $row 2]" : [continue]}}]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [join $pins ,]]
}
close $out
puts $log "spares: [dict size $used] used of $spares"

# Check that no cell changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { error "cell $name is new" }
    lassign [dict get $start $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} { error "cell $name changed" }
}
puts $log "cells: none added, moved or resized"
close $log
puts [read [open $reports/connect.rpt]]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
