# Spume-MSD layout settings

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set utilization 0.56
set aspect 1.5
set core_margin 10.0
set planned_die {1790.0 1193.0}
set channel_height 80.22
set macro_halo 4.0
set pin_layers {Metal3 Metal2}
set signal_layers {Metal2 Metal5}
set track_pitch {0.48 0.42}

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 10.0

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
set lane_count 6
set slice_margin 6.0
set insert_width 400.0
set derot_width 240.0
set derot_band_rows 3

# Placement
set place_density 0.62
