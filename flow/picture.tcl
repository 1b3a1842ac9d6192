# Layout picture, coloured by unit

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the unit of every register and memory from its hierarchy
# Synthesis is flat, so only registers, memories and clock gates keep a unit's name.
set units {u_input u_derot u_track u_gain u_ebuf u_search u_lanes u_insert u_lstore u_llr u_regs}
proc unit_of {name} {
    global units
    if {[string match {u_search.g_lane*} $name]} {
        return u_lanes
    }
    set top [lindex [split $name {./}] 0]
    if {$top in $units} {
        return $top
    }
    return ""
}

set label [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {*fill*} $master] || [string match {*antenna*} $master]} {
        continue
    }
    lappend cells $inst
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        dict set label [$inst getName] $unit
    }
}

# Give each unnamed cell the unit most of its neighbours have
# Nets with many pins (clocks, resets, broadcasts) say nothing about a cell's unit and are skipped.
for {set round 0} {$round < 8} {incr round} {
    set found 0
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $label $name]} {
            continue
        }
        set votes [dict create]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 24} {
                continue
            }
            foreach pin $pins {
                set other [[$pin getInst] getName]
                if {[dict exists $label $other]} {
                    dict incr votes [dict get $label $other]
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set next $name $best
            incr found
        }
    }
    if {[info exists next]} {
        set label [dict merge $label $next]
        unset next
    }
    puts "Unit map round $round: $found cells named"
}

# Write the boxes for the drawing
set out [open $::env(IMAGE).tsv w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst $cells {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set unit [expr {[dict exists $label [$inst getName]] ? [dict get $label [$inst getName]] : "other"}]
    puts $out "$kind\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]\t$unit\t[$inst getName]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]\t[$bterm getName]"
        }
    }
}
close $out
