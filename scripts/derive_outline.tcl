# Outline from a netlist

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Deriving the outline from $::env(NETLIST)"

# Measure the cells with their scan flops
# Scan flops replace the plain ones before placement, so placement starts from this area.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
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
        incr cell_count
    }
}

# Size the die for the target utilization and aspect
# The die is the core plus the margin on each side, so (aspect * h - 2m) * (h - 2m) = core area.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set m2 [expr {2 * $core_margin}]
set a $aspect
set b [expr {-$m2 * ($aspect + 1)}]
set c [expr {$m2 * $m2 - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap the core to whole rows and sites
# Rows and sites count from the die's corner, so the margins are rounded up to that grid.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_object [$lib findSite $site]
    }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set sites [expr {int(ceil(($aspect * $die_height - 2 * $margin_x) / $site_width))}]
set rows [expr {int(ceil(($die_height - 2 * $margin_y) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Print the result
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Standard cells with scan flops: %d cells, %.0f um2" $cell_count $cell_area]
puts [format "Memories: %.0f um2" $macro_area]
puts [format "Core for %.0f%%: %.0f um2 before snapping" [expr {$utilization * 100}] $core_area]
puts [format "Core %d sites by %d rows, %.2f x %.2f um, %.3f%% utilization" \
    $sites $rows $core_width $core_height [expr {$used * 100}]]
puts [format "Die %.2f x %.2f um, %.4f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
puts "Outline for flow/settings.tcl:"
puts [format "set die_size {%.2f %.2f}" $die_width $die_height]
puts [format "set core_box {%.2f %.2f %.2f %.2f}" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
