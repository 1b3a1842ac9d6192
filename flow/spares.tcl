# Spume-MSD spare cells of a new placement, before the clock tree

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_mode_sdc func
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
source $::env(SPARE_PLAN)

# Put the cells on the sites that the plan chose, over movable logic cells
# The spares stay FIRM, so that legalization moves the logic aside and no later stage moves them.
set orients {N R0 FS MX S R180 FN MY}
set spares {}
foreach cell $spare_cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst
}

# Tie every input through the cluster's tie cells, and hold the spares against repair
set spare_nets 0
foreach tie $spare_ties {
    lassign $tie name pin loads
    set net [odb::dbNet_create $block ${name}_net]
    [[$block findInst $name] findITerm $pin] connect $net
    foreach load $loads {
        lassign $load cell input
        [[$block findInst $cell] findITerm $input] connect $net
    }
    incr spare_nets
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect
detailed_placement
check_placement -verbose

set out [open $reports/spares.rpt w]
puts $out "spare cells placed: [llength $spares], tie nets: $spare_nets"
close $out
puts [read [open $reports/spares.rpt]]

source flow/timing.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
