# Spume-MSD bit-slice placement

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# Read the outline and the memory strips
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    regexp {^(u_ebuf|u_lstore)[./]u_ram_([0-9])} [$inst getName] -> unit index
    set box [$inst getBBox]
    dict set memory $unit$index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Find the registers of the sliced units
# A register is any instance with a clock pin that is not a clock gate; its name is
# unit.register[index]...$tag, as synthesis flattens it.
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} { return 1 }
    }
    return 0
}
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(u_derot|u_insert|u_search[./](?:u_lane_([0-9]+)|g_lane\[([0-9]+)\][./]u_lane))[./](\w+)((?:\[[0-9]+\])*)} \
            $name -> unit first second base indexes]} continue
    if {[string match u_search* $unit]} { set unit lane_$first$second }
    if {![is_register $inst]} continue
    set indexes [regexp -all -inline {[0-9]+} $indexes]
    dict set registers $inst [dict create name $name unit $unit base $base indexes $indexes]
}
puts "Found [dict size $registers] registers in the lanes, the list insertion and the derotator"

# Count the lanes that the netlist holds
set lanes {}
dict for {inst info} $registers {
    if {[regexp {^lane_([0-9]+)$} [dict get $info unit] -> lane]} { dict set lanes $lane 1 }
}
set lane_count [dict size $lanes]
if {$lane_count == 0} { error "no lane registers found" }
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lanes $lane]} { error "lane $lane has no registers, found lanes [lsort -integer [dict keys $lanes]]" }
}
puts "Found $lane_count lanes"

# Stage each register by its distance from the unit's outputs
# A register that feeds anything outside its own unit is the last stage; one that feeds
# only such registers is the stage before, and so on. Stages then run west to east.
proc reached_registers {inst} {
    set found {}
    set visited [dict create $inst 1]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]]} { dict set found port 1 }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[dict exists $visited $cell]} continue
            dict set visited $cell 1
            if {[is_register $cell] || [[$cell getMaster] isBlock]} {
                dict set found $cell 1
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
            }
        }
    }
    return [dict keys $found]
}
set far 99
dict for {inst info} $registers {
    set level $far
    set inside {}
    foreach reached [reached_registers $inst] {
        if {$reached eq $inst} continue
        if {[dict exists $registers $reached] && [dict get $registers $reached unit] eq [dict get $info unit]} {
            lappend inside $reached
        } else {
            set level 0
        }
    }
    dict set registers $inst level $level
    dict set registers $inst feeds $inside
}
set changed 1
while {$changed} {
    set changed 0
    dict for {inst info} $registers {
        foreach next [dict get $info feeds] {
            set level [expr {[dict get $registers $next level] + 1}]
            if {$level < [dict get $registers $inst level]} {
                dict set registers $inst level $level
                set info [dict get $registers $inst]
                set changed 1
            }
        }
    }
}

# Slice by unit
# Lanes: column by lane, band by bit. Insertion: column by list entry, band by field and bit.
# Derotator: column by I or Q, band by bit; an output bit b is made from product bit b + 11,
# so it shares that band. Single-bit registers go to each unit's control band.
set derot_sides {coef_cos I product_ic I product_qs I derot_i I coef_sin Q product_qc Q product_is Q derot_q Q}
set derot_offsets {derot_i 11 derot_q 11}
set widths {}
dict for {inst info} $registers {
    set key [dict get $info unit].[dict get $info base]
    set index [lindex [dict get $info indexes] end]
    if {$index eq ""} { set index 0 }
    if {![dict exists $widths $key] || [dict get $widths $key] <= $index} { dict set widths $key [expr {$index + 1}] }
}
dict for {inst info} $registers {
    set unit [dict get $info unit]
    set base [dict get $info base]
    set indexes [dict get $info indexes]
    set column ""
    set band control
    if {[regexp {^lane_([0-9]+)} $unit -> lane] && [llength $indexes] == 1} {
        set column $lane
        set band [lindex $indexes 0]
    } elseif {$unit eq "u_insert" && [llength $indexes] == 2} {
        lassign $indexes column band
        set field [lindex [split $base _] end]
    } elseif {$unit eq "u_insert" && [llength $indexes] == 1 && [dict get $widths $unit.$base] > 16} {
        set entry_width [expr {([dict get $widths $unit.$base] + 15) / 16}]
        set column [expr {[lindex $indexes 0] / $entry_width}]
        set band [expr {[lindex $indexes 0] % $entry_width}]
        set field [lindex [split $base _] end]
    } elseif {$unit eq "u_derot" && [dict exists $derot_sides $base] && [llength $indexes] == 1} {
        set column [dict get $derot_sides $base]
        set band [lindex $indexes 0]
        if {[dict exists $derot_offsets $base]} { incr band [dict get $derot_offsets $base] }
    }
    if {$unit eq "u_insert" && $band ne "control"} {
        dict set registers $inst field $field
    }
    if {[string match lane_* $unit]} { set unit u_search.lanes }
    dict set registers $inst group $unit
    dict set registers $inst column $column
    dict set registers $inst band $band
}

# Stack the insertion's fields in bands, metric bits first
set field_width {}
dict for {inst info} $registers {
    if {[dict exists $info field]} {
        set field [dict get $info field]
        set width [expr {[dict get $info band] + 1}]
        if {![dict exists $field_width $field] || [dict get $field_width $field] < $width} {
            dict set field_width $field $width
        }
    }
}
set offset 0
foreach field [lsort [dict keys $field_width]] {
    dict set field_offset $field $offset
    incr offset [dict get $field_width $field]
}
dict for {inst info} $registers {
    if {[dict exists $info field]} {
        dict set registers $inst band [expr {[dict get $info band] + [dict get $field_offset [dict get $info field]]}]
    }
}

# Lay out each unit's region
# Lanes fill the middle column between the strips, the insertion sits east of it at the
# channel mouths, and the derotator stands beside the sample pins.
lassign [dict get $memory u_ebuf0] - - ebuf_right ebuf0_top
lassign [dict get $memory u_ebuf1] - ebuf1_bottom
lassign [dict get $memory u_lstore1] lstore_left - - lstore1_top
lassign [dict get $memory u_lstore2] - lstore2_bottom
set keep [expr {$macro_halo + $slice_margin}]
set regions [dict create \
    u_search.lanes [list [expr {$ebuf_right + $keep}] [expr {$core_bottom + $slice_margin}] \
        [expr {$lstore_left - $keep}] [expr {$core_top - $slice_margin}]] \
    u_insert [list [expr {$lstore_left + $keep}] [expr {$lstore1_top + $keep}] \
        [expr {$lstore_left + $keep + $insert_width}] [expr {$lstore2_bottom - $keep}]]]
set derot_bands 1
dict for {inst info} $registers {
    if {[dict get $info group] eq "u_derot" && [dict get $info band] ne "control"} {
        set derot_bands [expr {max($derot_bands, [dict get $info band] + 2)}]
    }
}
set derot_height [expr {$derot_bands * $derot_band_rows * $row_height}]
set die_middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
dict set regions u_derot [list [expr {$core_left + $slice_margin}] [expr {$die_middle - $derot_height / 2}] \
    [expr {$core_left + $slice_margin + $derot_width}] [expr {$die_middle + $derot_height / 2}]]
set column_names {u_search.lanes {} u_insert {} u_derot {I Q}}
for {set lane 0} {$lane < $lane_count} {incr lane} { dict lappend column_names u_search.lanes $lane }
for {set entry 0} {$entry < 16} {incr entry} { dict lappend column_names u_insert $entry }

# Place a group of cells in rows from the lower left of a box
# A cell that does not fit is left to global placement, and the report shows it outside.
proc place_in_box {cells box} {
    global dbu row_height site_width row_orient core_bottom
    lassign $box x0 y0 x1 y1
    set row [expr {int(ceil(($y0 - $core_bottom) / $row_height - 1e-6))}]
    set x $x0
    foreach inst $cells {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set site_x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
        if {$site_x + $width > $x1 + 1e-6} {
            set x $x0
            set site_x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
            incr row
        }
        set y [expr {$core_bottom + $row * $row_height}]
        if {$y + $row_height > $y1 + 1e-6 || $site_x + $width > $x1 + 1e-6} {
            puts "Slice full at ([format %.2f $x0], [format %.2f $y0]): [$inst getName] is left to placement"
            continue
        }
        set location_y [expr {round($y * $dbu)}]
        $inst setOrient [dict get $row_orient $location_y]
        $inst setLocation [expr {round($site_x * $dbu)}] $location_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$site_x + $width}]
    }
}

set slice_map [open $reports/slices.tsv w]
puts $slice_map "register\tunit\tslice\tstage\tx0\ty0\tx1\ty1"
dict for {group region} $regions {
    lassign $region x0 y0 x1 y1
    set x0 [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
    set y0 [expr {$core_bottom + ceil(($y0 - $core_bottom) / $row_height - 1e-6) * $row_height}]
    set columns [dict get $column_names $group]
    set bands 0
    set stages 0
    set members {}
    dict for {inst info} $registers {
        if {[dict get $info group] ne $group} continue
        lappend members $inst
        if {[dict get $info band] ne "control"} { set bands [expr {max($bands, [dict get $info band] + 1)}] }
        if {[dict get $info level] < $::far} { set stages [expr {max($stages, [dict get $info level] + 1)}] }
    }
    set column_width [expr {($x1 - $x0) / [llength $columns]}]
    set control_width 0.0
    foreach inst $members {
        if {[dict get $registers $inst band] eq "control" || [dict get $registers $inst column] eq ""} {
            set control_width [expr {$control_width + [[$inst getMaster] getWidth] / double($dbu)}]
        }
    }
    set control_height [expr {(ceil($control_width / ($x1 - $x0)) + 1) * $row_height}]
    set band_height [expr {($y1 - $y0 - $control_height) / max($bands, 1)}]
    set band_height [expr {floor($band_height / $row_height) * $row_height}]
    set control_height [expr {$y1 - $y0 - $bands * $band_height}]
    puts [format "%s: %d registers, %d columns of %.1f um, %d bands of %.2f um, %d stages" \
        $group [llength $members] [llength $columns] $column_width $bands $band_height $stages]

    # Group the registers by slice
    set cells {}
    foreach inst $members {
        set info [dict get $registers $inst]
        set level [dict get $info level]
        set stage [expr {$level >= $::far ? 0 : $stages - 1 - $level}]
        set band [dict get $info band]
        set column [dict get $info column]
        if {$band eq "control" || $column eq ""} {
            set key control
        } else {
            set key [list [lsearch $columns $column] $band]
        }
        dict lappend cells $key [list $stage [dict get $info name] $inst]
    }

    # Place each slice in stage order from west to east, and write its box
    dict for {key entries} $cells {
        set entries [lsort -index 0 -integer [lsort -dictionary -index 1 $entries]]
        if {$key eq "control"} {
            set slice_box [list $x0 $y0 $x1 [expr {$y0 + $control_height}]]
            set label control
        } else {
            lassign $key column band
            set cx0 [expr {$x0 + $column * $column_width}]
            set by0 [expr {$y0 + $control_height + $band * $band_height}]
            set slice_box [list $cx0 $by0 [expr {$cx0 + $column_width}] [expr {$by0 + $band_height}]]
            set label "[lindex $columns $column] bit $band"
        }
        place_in_box [lmap entry $entries {lindex $entry 2}] $slice_box
        foreach entry $entries {
            lassign $entry stage name
            puts $slice_map [join [list $name $group $label $stage {*}[lmap v $slice_box {format %.3f $v}]] \t]
        }
    }
}
close $slice_map

# Report every sliced register and whether it lies inside its slice
set out [open $reports/slices.rpt w]
set map [open $reports/slices.tsv]
gets $map
set outside 0
set counts {}
while {[gets $map line] >= 0} {
    lassign [split $line \t] name group label stage x0 y0 x1 y1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= round($x0 * $dbu) && [$box yMin] >= round($y0 * $dbu)
        && [$box xMax] <= round($x1 * $dbu) && [$box yMax] <= round($y1 * $dbu)}]
    if {!$inside} { incr outside }
    dict incr counts $group
    lappend lines [format "%-50s %-15s %-14s %5s %10.2f %10.2f %s" $name $group $label $stage \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$inside ? "inside" : "OUTSIDE"}]]
}
close $map
puts $out "registers outside their slice: $outside"
dict for {group count} $counts {
    puts $out "registers of $group: $count"
}
puts $out ""
puts $out [format "%-50s %-15s %-14s %5s %10s %10s %s" register unit slice stage x_um y_um where]
puts $out [join $lines \n]
close $out
puts "Sliced registers outside their slice: $outside"

write_db $::env(STAGE_OUT)
