# Spume-MSD floorplan

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design spume_msd
read_mode_sdc func
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# Measure the cells with their scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_equivalents [$master getName]]} {
        set master [$db findMaster [dict get $scan_equivalents [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Lay out the fixed outline
lassign $die_size die_width die_height
lassign $core_box core_left core_bottom core_right core_top
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used [expr {($cell_area + $macro_area) / $core_area}]

# Report the starting utilization
set out [open $reports/outline.rpt w]
puts $out [format "die %.2f x %.2f um, core (%.2f, %.2f) to (%.2f, %.2f), core area %.0f um2" \
    $die_width $die_height $core_left $core_bottom $core_right $core_top $core_area]
puts $out [format "standard cells with scan flops %.0f um2, memories %.0f um2" $cell_area $macro_area]
puts $out [format "starting utilization %.2f%% (target %.0f%%)" [expr {$used * 100}] [expr {$utilization * 100}]]
close $out
puts [read [open $reports/outline.rpt]]

# Routing tracks
# The cells' pins sit on a 0.48 by 0.42 grid, which the kit's own tracks miss.
lassign $track_pitch x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Find the memories by master and hierarchy
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    if {![regexp {^(u_ebuf|u_lstore)[./]u_ram_([0-9])[./]} [$inst getName] -> unit index]} {
        error "memory [$inst getName] of $master is in no known unit"
    }
    dict set memories $unit$index $inst
}
if {[dict size $memories] != 6} {
    error "found [dict size $memories] memories, not six"
}

# Snap a coordinate down or up to the site or row grid
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

# Place the memory strips
# The elastic buffer stands at the west edge and the list store at the east edge, each pair
# with its pins facing the other across a channel.
set memory_height [expr {[[[dict get $memories u_ebuf0] getMaster] getHeight] / double($dbu)}]
set ebuf_width [expr {[[[dict get $memories u_ebuf0] getMaster] getWidth] / double($dbu)}]
set lstore_width [expr {[[[dict get $memories u_lstore0] getMaster] getWidth] / double($dbu)}]
set lstore_left [snap [expr {$core_right - $lstore_width}] $core_left $site_width down]
set north_bottom [snap [expr {$core_top - $memory_height}] $core_bottom $row_height down]
set channel_a [snap [expr {$core_bottom + $memory_height + $channel_height}] $core_bottom $row_height up]
set channel_b [snap [expr {$north_bottom - $channel_height - $memory_height}] $core_bottom $row_height down]
set placements [list \
    u_ebuf0   $core_left   $core_bottom  MX \
    u_ebuf1   $core_left   $north_bottom R0 \
    u_lstore0 $lstore_left $core_bottom  MX \
    u_lstore1 $lstore_left $channel_a    R0 \
    u_lstore2 $lstore_left $channel_b    MX \
    u_lstore3 $lstore_left $north_bottom R0]
set out [open $reports/macros.rpt w]
puts $out [format "%-30s %-34s %10s %10s %6s" instance master x_um y_um orient]
foreach {key x y orient} $placements {
    set inst [dict get $memories $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts $out [format "%-30s %-34s %10.2f %10.2f %6s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}
close $out

# Keep cells off the memory edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the east band beside the strip ends
# The strips end at the core edge, so a cell placed just beyond an end, near pins in a channel,
# is wired round the end through the die margin. Partial blockages east of the insertion
# columns keep such cells to the west. Between them they leave the LLR unit and the soft-bit
# register a strip beside the east pins as tall as their area needs, or the LLR spills into
# the far end of a channel.
set east_left [expr {round(($lstore_left + $insert_width + 2 * $slice_margin) * $dbu)}]
set east_right [expr {round($core_right * $dbu)}]
set lower_top [[[dict get $memories u_lstore1] getBBox] yMax]
set upper_bottom [[[dict get $memories u_lstore2] getBBox] yMin]
set keepout_height [expr {round($east_keepout_height * $dbu)}]
foreach {bottom top} [list $lower_top [expr {$lower_top + $keepout_height}] \
        [expr {$upper_bottom - $keepout_height}] $upper_bottom] {
    set blockage [odb::dbBlockage_create $block $east_left $bottom $east_right $top]
    $blockage setMaxDensity $east_keepout_density
}

# Thin out the channel mouths
# Every wire between a channel and the logic passes its west end, so few cells may stand there.
# The placer leaves these blockages practically empty, so they stay short. The capture
# registers, hold buffers and ties of the bits beneath a long one stand in front of the mouth
# instead, and their wires pass through it.
foreach {lower upper} {u_lstore0 u_lstore1 u_lstore2 u_lstore3} {
    set bottom [[[dict get $memories $lower] getBBox] yMax]
    set top [[[dict get $memories $upper] getBBox] yMin]
    set left [[[dict get $memories $lower] getBBox] xMin]
    set blockage [odb::dbBlockage_create $block $left $bottom [expr {$left + round($mouth_length * $dbu)}] $top]
    $blockage setMaxDensity $mouth_density
}

# Pin groups by edge
# The north and south pins share the middle column between the memory strips.
set gap_left [expr {$core_left + $ebuf_width}]
set gap_right $lstore_left
set gap_middle [expr {($gap_left + $gap_right) / 2}]
set die_middle [expr {$die_height / 2}]
proc bus_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        set sorted [lsort -dictionary [lmap port $ports {get_name $port}]]
        lappend names {*}$sorted
    }
    return $names
}
set sample_pins [bus_pins {s_axis_tdata* s_axis_tvalid s_axis_tready}]
set soft_bit_pins [bus_pins {m_axis_tdata* m_axis_tvalid m_axis_tready}]
set north_pins [bus_pins {core_clk fabric_clk core_rst_n fabric_rst_n s_axil_*}]
set south_pins [bus_pins {test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $sample_pins -region left:[expr {$die_middle - 90}]-[expr {$die_middle + 90}]
set_io_pin_constraint -pin_names $sample_pins -group -order
set_io_pin_constraint -pin_names $soft_bit_pins -region right:[expr {$die_middle - 90}]-[expr {$die_middle + 90}]
set_io_pin_constraint -pin_names $soft_bit_pins -group -order
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$gap_left + 8}]-[expr {$gap_right - 8}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$gap_middle - 60}]-[expr {$gap_middle + 60}]
set_io_pin_constraint -pin_names $south_pins -group -order
lassign $pin_layers horizontal_pin_layer vertical_pin_layer
# A speed grade keeps the pins of the release whose outline it shares
if {[info exists pin_plan]} {
    source $pin_plan
} else {
    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks
}

report_design_area
write_db $::env(STAGE_OUT)
