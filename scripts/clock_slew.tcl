# Clock tree slew

source flow/settings.tcl
source flow/spef.tcl

set started [clock seconds]
set report $::env(REPORT)
file mkdir [file dirname $report]

# Stop with the reason as the report's last lines
# A check that cannot measure every pin must not pass, in report-only use as well.
proc fail {reason} {
    puts "clock_slew: FAIL, $reason"
    set out [open $::report a]
    puts $out "\n$reason\nclock_slew: FAIL"
    close $out
    exit 1
}

# Empty the report, so that no earlier result stands after a crash
set out [open $report w]
close $out

# Read the settings of this session
foreach name {STAGE_IN SLEW_CORNER SLEW_MODE SLEW_SDC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set report_only [expr {[info exists ::env(SLEW_REPORT_ONLY)] && $::env(SLEW_REPORT_ONLY) eq "1"}]
if {!$report_only} {
    if {![info exists ::env(SLEW_LIMIT)] || ![string is double -strict $::env(SLEW_LIMIT)] || $::env(SLEW_LIMIT) <= 0} {
        fail "SLEW_LIMIT must be a slew in ns, or SLEW_REPORT_ONLY set to 1"
    }
    set limit $::env(SLEW_LIMIT)
}

# Add the typical corner
# The flow builds and times at the slow and fast corners only, and the sign-off's clock pin
# limit holds at the typical one. The kit's rules are nominal, so its parasitics are unscaled.
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend typ_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
dict set spef_scale typ 1.0
if {![info exists ${corner}_libs] || ![dict exists $spef_scale $corner]} {
    fail "no Liberty files or parasitic scale for corner $corner"
}

# Check the inputs
set sdc_files $::env(SLEW_SDC)
foreach file [list $::env(STAGE_IN) {*}[set ${corner}_libs] {*}$sdc_files $extraction_rules] {
    if {![file isfile $file]} {
        fail "input $file is missing"
    }
}
puts "clock_slew: $::env(STAGE_IN) at corner $corner in mode $mode"

# Read one corner
foreach lib [set ${corner}_libs] {
    if {[catch {read_liberty $lib} message]} {
        fail "Liberty file $lib not read: $message"
    }
}
read_db $::env(STAGE_IN)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach file $sdc_files {
    if {[catch {read_sdc $file} message]} {
        fail "constraints $file not read: $message"
    }
}
if {![llength [all_clocks]]} {
    fail "the constraints define no clock"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract and scale to the corner
set nominal_spef [file rootname $report]_nominal.spef
set corner_spef [file rootname $report].spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $nominal_spef
scale_spef $nominal_spef $corner_spef [dict get $spef_scale $corner]
read_spef $corner_spef
file delete $nominal_spef $corner_spef

# Trace the clock network from the clock ports
# Buffers, inverters, muxes, other logic and clock gates at their clock pin pass the clock on.
# Every other input that it reaches ends the trace: a register, latch or memory clock pin, or
# another pin of a sequential cell, which is listed apart as a clock reaching data.
set latch_clocks [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_clocks [get_full_name $pin] 1
}
set kind_of [dict create]
set drivers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![dict exists $kind_of [get_full_name $source]]} {
            dict set kind_of [get_full_name $source] port
            lappend drivers $source
        }
    }
}
set traced_nets {}
for {set next 0} {$next < [llength $drivers]} {incr next} {
    set net [get_nets -quiet -of_objects [lindex $drivers $next]]
    if {$net eq ""} {
        continue
    }
    lappend traced_nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $kind_of $name]} {
            continue
        }
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$cell eq ""} {
            fail "[get_full_name [get_cells -of_objects $pin]] on the clock network has no cell in the corner's Liberty"
        }
        set port [get_property $pin liberty_port]
        set passes 1
        if {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
            if {![get_property $port is_clock]} {
                set kind data
                set passes 0
            }
        } elseif {[get_property $cell is_memory]} {
            set kind [expr {[get_property $port is_register_clock] ? "memory" : "data"}]
            set passes 0
        } elseif {[get_property $cell is_sequential]} {
            set kind data
            if {[get_property $port is_register_clock]} {
                set kind [expr {[dict exists $latch_clocks $name] ? "latch" : "register"}]
            }
            set passes 0
        } else {
            # Tell a mux by its output function, whatever its name
            set kind logic
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set function [get_property [get_property $output liberty_port] function]
                if {[regexp {^\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)$} $function]} {
                    set kind mux
                }
            }
        }
        dict set kind_of $name "$kind input"
        if {$passes} {
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {![dict exists $kind_of [get_full_name $output]]} {
                    dict set kind_of [get_full_name $output] "$kind output"
                    lappend drivers $output
                }
            }
        }
    }
}
puts "clock_slew: traced [llength $traced_nets] clock nets and [dict size $kind_of] pins"

# Name the pins by what they are
set labels {
    port              {clock port}
    {buffer input}    {buffer input}
    {buffer output}   {buffer output}
    {inverter input}  {inverter input}
    {inverter output} {inverter output}
    {gate input}      {clock gate CLK}
    {gate output}     {clock gate GCLK}
    {mux input}       {mux input}
    {mux output}      {mux output}
    {logic input}     {logic input}
    {logic output}    {logic output}
    {register input}  {register clock}
    {latch input}     {latch clock}
    {memory input}    {memory clock}
    {data input}      {clock reaching data}
}

# Check the trace against the timer
# Every pin that the timer clocks in this mode must have been traced, and every traced net
# must carry parasitics of this corner.
set missed {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] && ![dict exists $kind_of [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}
if {[llength $missed]} {
    fail "the trace missed [llength $missed] pins that the timer clocks, such as [lrange $missed 0 4]"
}
set unannotated {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[dict exists $kind_of $name] && [dict get $kind_of $name] ne "port"} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] clock drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# Read the slew of every pin
set count [dict create]
set worst [dict create]
set slews {}
set unclocked 0
dict for {name kind} $kind_of {
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    if {![llength [get_property $object clocks]]} {
        incr unclocked
    }
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
    }
    set label [dict get $labels $kind]
    dict incr count $label
    if {![dict exists $worst $label] || $slew > [lindex [dict get $worst $label] 0]} {
        dict set worst $label [list $slew $name]
    }
    lappend slews [list $slew $label $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
if {![dict exists $count {register clock}]} {
    fail "no register clock pin found"
}

# Write the report
set out [open $report w]
puts $out "Clock slew of $::env(STAGE_IN)"
puts $out "Corner $corner, Liberty [join [lmap lib [set ${corner}_libs] {file tail $lib}] {, }]"
puts $out "Parasitics extracted with [file tail $extraction_rules], capacitance scaled by [dict get $spef_scale $corner]"
puts $out "Mode $mode, constraints [join $sdc_files {, }]"
puts $out "Clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
puts $out "Pins traced from the clock ports [llength $slews], of which $unclocked carry no clock in this mode"
if {$report_only} {
    puts $out "Limit none, figures only"
} else {
    puts $out [format "Limit %.3f ns" $limit]
}
puts $out ""
puts $out [format "%-20s %6s %10s  %s" Kind Pins "Worst (ns)" "Worst pin"]
foreach {kind label} $labels {
    if {[dict exists $count $label]} {
        lassign [dict get $worst $label] slew name
        puts $out [format "%-20s %6d %10.4f  %s" $label [dict get $count $label] $slew $name]
    }
}
puts $out [format "%-20s %6d %10.4f  %s" all [llength $slews] [lindex $slews 0 0] [lindex $slews 0 2]]
puts $out ""
puts $out "Twenty worst pins"
puts $out [format "%10s  %-20s %s" "Slew (ns)" Kind Pin]
foreach entry [lrange $slews 0 19] {
    lassign $entry slew label name
    puts $out [format "%10.4f  %-20s %s" $slew $label $name]
}
puts $out ""
set elapsed [expr {[clock seconds] - $started}]
if {$report_only} {
    puts $out "Run time $elapsed s"
    puts $out "clock_slew: REPORT"
    close $out
    puts "clock_slew: REPORT, worst [lindex $slews 0 0] ns at [lindex $slews 0 2] ([lindex $slews 0 1])"
    exit 0
}
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
        incr over
    }
}
puts $out [format "Pins over %.3f ns: %d" $limit $over]
puts $out "Run time $elapsed s"
if {$over} {
    puts $out "clock_slew: FAIL"
    close $out
    puts "clock_slew: FAIL, $over pins over $limit ns, worst [lindex $slews 0 0] ns at [lindex $slews 0 2]"
    exit 1
}
puts $out "clock_slew: PASS"
close $out
puts "clock_slew: PASS, worst [lindex $slews 0 0] ns at [lindex $slews 0 2] ([lindex $slews 0 1]), limit $limit ns"
