# Spume-MSD functional mode

source /opt/signoff/sdc.tcl

# Clocks
# fabric_clk rises on every other core_clk edge, so the two are one synchronous pair.
# The core period is 7.1428 ns, unless a speed grade's constraints set ::core_period before these.
set core_period [expr {[info exists ::core_period] ? $::core_period : 7.1428}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period [expr {2 * $core_period}] [get_ports fabric_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls inactive in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Samples
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max 2.5 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.5 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Soft bits
set_input_delay {*}$core_outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set soft_bit_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_outside -max 3.6 $soft_bit_outputs
set_output_delay {*}$core_outside -min 0.0 $soft_bit_outputs

# Configuration
set config_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$fabric_outside -max 7.0 $config_inputs
set_input_delay {*}$fabric_outside -min 0.0 $config_inputs
set_output_delay {*}$fabric_outside -max 7.0 $config_outputs
set_output_delay {*}$fabric_outside -min 0.0 $config_outputs

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 2.5 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0.0 [get_ports fabric_rst_n]
# Each reset pin is asynchronous and reaches only the first stage of its own synchronizer.
# Bound that wire to one core period, and drop its hold check, which an asynchronous input lacks.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage1*/D]
set_false_path -hold -from [get_ports core_rst_n]
# Same for the fabric reset.
set_max_delay -ignore_clock_latency $core_period -from [get_ports fabric_rst_n] -to [get_pins u_fabric_reset.stage1*/D]
set_false_path -hold -from [get_ports fabric_rst_n]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
