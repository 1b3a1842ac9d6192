# Synthesis of spume_msd

lassign $argv file_list lanes kept netlist report threads grade_sdc effort

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Read libraries, memories last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep latches, delay cells and tristates for layout
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source under its own name
# Layout places registers by name and equivalence pairs them by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart only for the count by unit
if {$kept} {
    set_keep_hierarchy -all
}

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
read_rtl -top spume_msd -parameter LANES=$lanes {*}$sources
# A speed grade's clock file sets ::core_period, which the functional constraints then see.
if {$grade_sdc ne ""} {
    source $grade_sdc
}
read_sdc -read_dir /opt/signoff constraints/spume_msd_func.sdc

# A speed grade may map with more effort than the default
if {$effort ne ""} {
    synthesize -effort $effort
} else {
    synthesize
}
report_results

if {$netlist ne "-"} {
    write_netlist $netlist
}

# Count cells, area and registers by top-level unit
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set totals {cells 0 area 0.0 registers 0 buffers 0 macros 0 macro_area 0.0}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set area [get_property $cell area]
    if {[regexp {^([^/.]+)[/.](.*)$} $name -> unit rest]} {
        if {$unit eq "u_search" && [regexp {^(?:u_lane_([0-9]+)|g_lane\[([0-9]+)\][/.]u_lane)[/.]} $rest -> first second]} {
            set unit u_search/lane_$first$second
        }
    } else {
        set unit (top)
    }
    set is_register [dict exists $registers $name]
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 area 0.0 registers 0}
    }
    foreach key {cells area registers} value [list 1 $area $is_register] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
        dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
            || [string match sg13g2_tie* [get_property $cell ref_name]]} {
        dict incr totals buffers
    }
    if {[get_property $cell is_macro]} {
        dict incr totals macros
        dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    }
}

set out [open $report w]
set build [expr {$kept ? "units kept apart" : "flat"}]
puts $out "LANES = $lanes, $build"
puts $out [format "  cells %d (buffers, inverters and ties %d), registers %d, macros %d" \
    [dict get $totals cells] [dict get $totals buffers] [dict get $totals registers] [dict get $totals macros]]
puts $out [format "  area %.0f um2, of which standard cells %.0f um2 and memories %.0f um2" \
    [dict get $totals area] [expr {[dict get $totals area] - [dict get $totals macro_area]}] [dict get $totals macro_area]]
if {$kept} {
    puts $out [format "  %-18s %8s %12s %10s" unit cells area_um2 registers]
    foreach unit [lsort [dict keys $units]] {
        puts $out [format "  %-18s %8d %12.0f %10d" $unit [dict get $units $unit cells] \
            [dict get $units $unit area] [dict get $units $unit registers]]
    }
}
close $out
