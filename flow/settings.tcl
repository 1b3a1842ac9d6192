# Spume-MSD layout settings

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Take the LEF views from the flow's platform, which the sign-off reads too.
# The kit's own technology LEF names via rules (viaTop1Array) that the platform's lacks.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_scale {slow 1.12 fast 0.88}
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Constraints of each mode
# A speed grade puts its clock file ahead of the functional constraints.
set mode_sdc {
    func {constraints/spume_msd_func.sdc}
    shift {constraints/spume_msd_shift.sdc}
}
proc read_mode_sdc {mode} {
    foreach file [dict get $::mode_sdc $mode] {
        read_sdc $file
    }
}

# Outline
# The die and core are fixed at RTL freeze from what make outline derives for the frozen
# netlist: 56% starting utilization with every flop counted as its scan twin, 3:2, and the
# core 10 um inside the die, snapped to the sites and rows.
set utilization 0.56
set aspect 1.5
set core_margin 10.0
set die_size {1932.96 1288.98}
set core_box {10.08 11.34 1922.88 1277.64}

# Floorplan
set channel_height 80.22
set macro_halo 4.0
set east_keepout_height 190.0
set east_keepout_density 10
set mouth_length 100.0
set mouth_density 30
set pin_layers {Metal3 Metal2}
set signal_layers {Metal1 Metal5}
set track_pitch {0.48 0.42}

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 10.0
# The chip's TopMetal2 straps cross the TopMetal1 straps at these heights, which the
# integration notes state, and the sign-off feeds the static drop there.
set feed_pitch 100.0
set feed_offsets {VDD 50.0 VSS 100.0}

# Scan
set scan_chains 8
set lockup_latch sg13g2_dllrq_1
set synchronizer_inputs {core_rst_n fabric_rst_n}
set scan_equivalents {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Slices
set slice_margin 6.0
set insert_width 400.0
set derot_width 240.0
set derot_band_rows 3

# Placement
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
# No buffer distance is given: at 160 um it stretched the core_clk tree to 24 levels and 2.9 ns.
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The fabric_clk delay chain is built of a tree buffer, so that it follows the core_clk tree across corners.
set clock_delay_buffer sg13g2_buf_2
set hold_margin 0.08

# Routing
# Each list-store channel carries some 300 wires west along its length, which leaves its
# mouth short of horizontal tracks at the usual reserves. Metal1 routes too, and the upper
# layers keep only a small reserve. Detailed routing starts only with no overflow.
set layer_adjustments {Metal1 0.25 Metal2 0.25 Metal3 0.05 Metal4 0.05 Metal5 0.0}
set antenna_diode {sg13g2_antennanp A}
set antenna_margin 10
set route_overflow_limit 0
set route_setup_limit 0.1

# ECO
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_rounds 3

# Finish
# Decap cells break the kit's Metal1 spacing rule next to some cells, so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A speed grade's own settings, which override those above
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
