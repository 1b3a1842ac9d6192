# Spume-MSD placement

source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_mode_sdc func
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*}

# Price power in placement and repair where the settings ask for it
if {[info exists power_price]} {
    source $::env(LAYOUT_HOOKS)
    price_power $power_price
}

# Give each tied pin its own tie cell
repair_tie_fanout -dont_touch_loads [join $tie_high /]
repair_tie_fanout -dont_touch_loads [join $tie_low /]

# Place
global_placement -timing_driven -density $place_density

# Stitch the chains by the placed locations
source flow/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers and ties
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

source flow/timing.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
