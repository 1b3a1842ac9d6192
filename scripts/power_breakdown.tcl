# Power breakdown by class, unit and net

# The sign-off's power run leaves the layout, parasitics, activity and port loads in its folder,
# and this script reads exactly those, so its total must equal the sign-off's power_mw.
set run $::env(SIGNOFF_RUN)
set out_prefix $::env(BREAKDOWN)
set typ_lib $::env(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
foreach required [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef $run/activity/activity.tcl \
        $run/power/ports.sdc $run/power/macro0.lib $run/power/macro1.lib $typ_lib] {
    if {![file exists $required]} {
        puts "power_breakdown: FAIL, $required is missing"
        exit 1
    }
}

# Load the layout as the power check does
read_liberty $typ_lib
read_liberty $run/power/macro0.lib
read_liberty $run/power/macro1.lib
read_db $run/layout/final.odb
set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
puts "power_breakdown: layout, parasitics and activity of $run read"

set block [ord::get_db_block]

# Find the clock network from the clock ports
# Buffers, inverters and clock gates pass the clock on; every other input that it reaches is a clock pin.
set tree_cells [dict create]
set gate_cells [dict create]
set clock_pins [dict create]
set clock_nets [dict create]
set frontier {}
foreach port {core_clk fabric_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "power_breakdown: FAIL, no clock port $port"
        exit 1
    }
    lappend frontier [$bterm getNet]
}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set cell [get_lib_cells -quiet */$master]
        set passes 0
        if {[string match *lgcp* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set gate_cells [string map {\\ {}} [$inst getName]] 1
                set passes 1
            }
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set tree_cells [string map {\\ {}} [$inst getName]] 1
            set passes 1
        } elseif {[string match *mux* $master]} {
            dict set tree_cells [string map {\\ {}} [$inst getName]] 1
            set passes 1
        }
        if {$passes} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend frontier [$other getNet]
                }
            }
        } else {
            dict set clock_pins [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}
puts "power_breakdown: clock network of [dict size $clock_nets] nets, [dict size $tree_cells] tree cells, [dict size $gate_cells] clock gates, [dict size $clock_pins] clock pins"

# Name the unit of each cell as the layout picture does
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
    if {[string match {*fill*} $master]} {
        continue
    }
    lappend cells $inst
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        dict set label [string map {\\ {}} [$inst getName]] $unit
    }
}
for {set round 0} {$round < 8} {incr round} {
    set next [dict create]
    foreach inst $cells {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $label $name]} {
            continue
        }
        set votes [dict create]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 24} {
                continue
            }
            foreach pin $pins {
                set other [string map {\\ {}} [[$pin getInst] getName]]
                if {[dict exists $label $other]} {
                    dict incr votes [dict get $label $other]
                }
            }
        }
        if {[dict size $votes]} {
            dict set next $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    set label [dict merge $label $next]
    puts "power_breakdown: unit map round $round, [dict size $next] cells named"
}

# Take each instance's power with the workload's activity
set scene [sta::cmd_scene]
set power [dict create]
set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    dict set power $name [list $cell {*}[sta::instance_power $inst $scene]]
    if {[regexp {^sg13g2_(s?df|dl)} $cell]} {
        lappend registers $inst
    }
}
puts "power_breakdown: [dict size $power] instances, [llength $registers] registers and latches"

# Take the registers' power again with only clock and reset moving
# What is left of their internal power is what the clock pins draw every edge.
# Read every duty first, since each change of activity makes the next read propagate again.
set clock_part [dict create]
set held {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output" || [$pin is_pwr_gnd]} {
            continue
        }
        if {[get_property $pin lib_pin_name] in {CLK GATE RESET_B}} {
            continue
        }
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set clock_part $name [lindex [sta::instance_power $inst $scene] 0]
}

# Sort into classes and units
proc add {table key values} {
    upvar $table sums
    if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0}
    }
    set sum {}
    foreach old [dict get $sums $key] new $values {
        lappend sum [expr {$old + $new}]
    }
    dict set sums $key $sum
}
set by_class [dict create]
set by_unit [dict create]
set by_cell [dict create]
set by_class_cell [dict create]
set leakage 0.0
set total 0.0
dict for {name entry} $power {
    lassign $entry cell internal switching leak all
    set total [expr {$total + $all}]
    add by_cell $cell [list $internal $switching $leak]
    set leakage [expr {$leakage + $leak}]
    if {[string match RM_IHPSG13* $cell]} {
        set class memories
    } elseif {[dict exists $gate_cells $name]} {
        set class "clock gates"
    } elseif {[dict exists $tree_cells $name]} {
        set class "clock tree buffers and nets"
    } elseif {[dict exists $clock_part $name]} {
        set clock_internal [dict get $clock_part $name]
        add by_class "register clock pins" [list $clock_internal 0.0 0.0]
        set internal [expr {$internal - $clock_internal}]
        set class "register data and outputs"
    } elseif {[string match {*buf*} $cell] || [string match {*inv*} $cell] || [string match {*dlygate*} $cell]} {
        set class "buffers and inverters outside the clock tree"
    } else {
        set class "combinational logic"
    }
    add by_class $class [list $internal $switching 0.0]
    add by_class_cell "$class\t$cell" [list $internal $switching 0.0]
    set unit [expr {[dict exists $label $name] ? [dict get $label $name] : "other"}]
    if {$class in {"clock tree buffers and nets" "clock gates"}} {
        set unit "clock tree"
    }
    add by_unit $unit [list [expr {$internal + ($class eq "register data and outputs" ? $clock_internal : 0.0)}] $switching $leak]
}
add by_class leakage [list 0.0 0.0 $leakage]

# Add the clock pins' share of the net switching
# The tree's switching power charges the clock pins' capacitance to the tree; this line shows it apart.
set pin_cap 0.0
foreach key [dict keys $clock_pins] {
    lassign [split $key /] name port
    set master [[[$block findInst $name] getMaster] getName]
    set lib_pin [get_lib_pins -quiet */$master/$port]
    if {$lib_pin ne ""} {
        set pin_cap [expr {$pin_cap + [get_property [lindex $lib_pin 0] capacitance]}]
    }
}

# Rank nets by switching power
# A cell's switching power is that of the net on its output, so the driver names the net.
set nets {}
dict for {name entry} $power {
    lassign $entry cell internal switching
    if {$switching > 0.0} {
        lappend nets [list $name $cell $switching]
    }
}
set nets [lsort -real -decreasing -index 2 $nets]
set groups [dict create]
foreach entry $nets {
    lassign $entry name cell switching
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set net_name $name
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net_name [[$iterm getNet] getName]
            }
        }
    }
    # Group register outputs by register name, and other logic by unit
    if {[dict exists $clock_nets $net_name]} {
        set group "clock nets"
    } elseif {[dict exists $clock_part $name]} {
        regsub -all {\[[0-9]+\]} $name {[*]} group
        regsub {\$_.*$} $group {} group
        set group "register outputs $group"
    } elseif {[string match RM_IHPSG13* $cell]} {
        set group "memory outputs"
    } else {
        set unit [expr {[dict exists $label $name] ? [dict get $label $name] : "other"}]
        set group "logic nets of $unit"
    }
    if {![dict exists $groups $group]} {
        dict set groups $group {0.0 0}
    }
    lassign [dict get $groups $group] sum count
    dict set groups $group [list [expr {$sum + $switching}] [incr count]]
}

# Write the tables
set file [open $out_prefix.txt w]
puts $file "Power breakdown of $run (typical corner, the sign-off's activity and parasitics)"
puts $file [format "total %.3f mW" [expr {$total * 1e3}]]
puts $file ""
puts $file [format "%-46s %10s %10s %10s %10s" class internal switching leakage total]
dict for {class values} $by_class {
    lassign $values internal switching leak
    puts $file [format "%-46s %10.3f %10.3f %10.4f %10.3f" $class [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leak * 1e3}] [expr {($internal + $switching + $leak) * 1e3}]]
}
puts $file [format "clock pins: %d, %.2f pF in all, %.3f mW to switch at the core clock" [dict size $clock_pins] $pin_cap \
    [expr {$pin_cap * 1e-12 * 1.2 * 1.2 * 140e6 * 1e3}]]
puts $file ""
puts $file [format "%-46s %10s %10s %10s %10s" unit internal switching leakage total]
foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] internal switching leak
    puts $file [format "%-46s %10.3f %10.3f %10.4f %10.3f" $unit [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leak * 1e3}] [expr {($internal + $switching + $leak) * 1e3}]]
}
puts $file ""
puts $file "ten drivers of the most switching power (mW)"
foreach entry [lrange $nets 0 9] {
    lassign $entry name cell switching
    puts $file [format "  %-60s %-22s %8.4f" $name $cell [expr {$switching * 1e3}]]
}
puts $file ""
puts $file "ten net groups of the most switching power (mW, nets)"
set ranked {}
dict for {group values} $groups {
    lappend ranked [list $group {*}$values]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
    lassign $entry group sum count
    puts $file [format "  %-60s %8.4f %6d" $group [expr {$sum * 1e3}] $count]
}
puts $file ""
puts $file "cells by power (mW, count)"
set ranked {}
dict for {cell values} $by_cell {
    lappend ranked [list $cell {*}$values]
}
set counts [dict create]
dict for {name entry} $power {
    dict incr counts [lindex $entry 0]
}
foreach entry [lrange [lsort -real -decreasing -command {apply {{a b} {
        expr {[lindex $a 1] + [lindex $a 2] - [lindex $b 1] - [lindex $b 2] > 0 ? 1 : -1}}}} $ranked] 0 19] {
    lassign $entry cell internal switching leak
    puts $file [format "  %-40s %8.3f %6d" $cell [expr {($internal + $switching + $leak) * 1e3}] [dict get $counts $cell]]
}
puts $file ""
puts $file "cells of each class (mW, cells over 0.1 mW)"
set counts_class [dict create]
dict for {key values} $by_class_cell {
    lassign $values internal switching
    set sum [expr {($internal + $switching) * 1e3}]
    if {$sum >= 0.1} {
        lassign [split $key \t] class cell
        puts $file [format "  %-46s %-26s %8.3f" $class $cell $sum]
    }
}
close $file
puts "power_breakdown: wrote $out_prefix.txt, total [format %.3f [expr {$total * 1e3}]] mW"
