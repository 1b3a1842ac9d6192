rtl/msd_pkg.sv
rtl/msd_reset_sync.sv
rtl/msd_clock_gate.sv
rtl/msd_sram_256x48.sv
rtl/msd_sram_256x64.sv
rtl/msd_round_saturate.sv
rtl/msd_phasor_table.sv
rtl/msd_input.sv
rtl/msd_derot.sv
rtl/msd_track.sv
rtl/msd_gain.sv
rtl/msd_ebuf.sv
rtl/msd_search_limit.sv
rtl/msd_prestage.sv
rtl/msd_lane.sv
rtl/msd_search.sv
rtl/msd_insert.sv
rtl/msd_lstore.sv
rtl/msd_llr.sv
rtl/msd_regs.sv
rtl/spume_msd.sv
