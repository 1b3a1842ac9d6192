# Spume-MSD scan flop swap

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap every flop for its scan twin under the same name
# Instances are rebuilt rather than swapped, because the scan twins have two more pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_equivalents $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalents $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

global_connect

set out [open $::env(REPORTS)/scan_swap.rpt w]
puts $out "flops swapped for scan flops: $swapped"
foreach {plain scan} $scan_equivalents {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $scan} { incr count }
    }
    puts $out [format "  %-18s %6d" $scan $count]
}
close $out

write_db $::env(STAGE_OUT)
