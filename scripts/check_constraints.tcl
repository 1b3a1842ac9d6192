# Constraint gaps on the placed design

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# Read the constraints of one mode
set mode $::env(MODE)
puts "check_constraints: mode $mode on $::env(STAGE_IN)"
read_mode_sdc $mode

# List every gap and fail on any
set report $::env(REPORT)
check_setup -verbose > $report
set gaps [string trim [read [open $report]]]
if {$gaps ne ""} {
    puts $gaps
    puts "check_constraints: FAIL, mode $mode has unconstrained or unclocked points (see $report)"
    exit 1
}
puts "check_constraints: mode $mode has no unconstrained endpoint, unclocked register or loop"
