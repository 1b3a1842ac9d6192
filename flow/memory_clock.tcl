# Capture registers of the memory reads clocked after their memory
# A memory read leaves little room at a short period, and its capture registers read A_DOUT
# straight at the pins. A memory clock that arrives with its registers' is not enough, since the
# late derate on the memory's branch and the early one on the registers' take some 0.15 ns more,
# and moving the memory's pin up the tree drove long wires that lost more than the level gained.
# So the capture registers get their clock through a buffer of their own on each leaf, a stage
# at a time, until the reads keep the margin; what they launch is reported beside it.

proc capture_registers {memory} {
    set found {}
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    } elseif {[[$load getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] $inst
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

proc read_slack {name} {
    set paths [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "memory_clock: no timed read from $name"
    }
    return [get_property [lindex $paths 0] slack]
}

proc launch_slack {registers} {
    set pins [lmap inst $registers {get_pins [$inst getName]/CLK}]
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "memory_clock: no timed path from the capture registers"
    }
    return [get_property [lindex $paths 0] slack]
}

proc capture_hold {registers} {
    set cells [lmap inst $registers {get_cells [$inst getName]}]
    set paths [find_timing_paths -to $cells -path_delay min -group_path_count 1]
    return [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
}

proc delay_capture_clocks {report margin buffer stages} {
    set block [ord::get_db_block]
    set out [open $report w]
    puts $out "# memory, buffers a leaf, read slack before and after, worst slack launched by its capture registers before and after, worst hold into them after (ns, margin $margin)"
    set short {}
    set count 0
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        set name [$memory getName]
        set captures [capture_registers $memory]
        if {![llength $captures]} {
            close $out
            error "memory_clock: no capture register found for $name"
        }
        set before [read_slack $name]
        set launch_before [launch_slack $captures]
        set added 0
        while {$added < $stages && [read_slack $name] < $margin} {
            # One buffer for the capture registers of each leaf net
            set leaves {}
            foreach inst $captures {
                set pin [$inst findITerm CLK]
                dict lappend leaves [[$pin getNet] getName] "[$inst getName]/CLK"
            }
            dict for {leaf pins} $leaves {
                incr count
                insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer \
                    -buffer_name capture_delay_$count -net_name capture_delay_$count
            }
            estimate_parasitics -placement
            incr added
        }
        set after [read_slack $name]
        puts $out [format "%-28s %d %7.3f %7.3f %7.3f %7.3f %7s  %d capture registers%s" $name $added $before $after \
            $launch_before [launch_slack $captures] [capture_hold $captures] [llength $captures] \
            [expr {$after < $margin ? ", under the margin" : ""}]]
        if {$after < 0} { lappend short $name }
    }
    close $out
    # A read that still misses after the last stage stops the flow
    if {[llength $short]} {
        error "memory_clock: reads of [join $short {, }] still miss after $stages stages (see $report)"
    }
}
