# ofe scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports at the shift rate with rising edges aligned.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name s_axi_aclk -period 40.0 -waveform {0 20.0} [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Leave the scan enable free, so that its change between shift and capture is timed to every scan enable and SCE pin.
# Hold the test mode high, so that the reset synchronizers are bypassed and every SRAM enable is forced low.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Leave the driver out when writing the block's timing model, which would count it into every arc.
if {![info exists ::env(OFE_VIEW_MODEL)] || $::env(OFE_VIEW_MODEL) != 1} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core clock reference
set core_clock [at_mean_arrival clk]

# Core clock ports
set core_inputs [get_ports {evt_valid evt_data[*] flow_ready bist_en bist_men[*] bist_wen bist_ren bist_addr[*]
    bist_din[*] bist_bm[*] bist_sel[*] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8]}]
set core_outputs [get_ports {evt_ready flow_valid flow_data[*] bist_ready bist_dout[*] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI clock reference
set axi_clock [at_mean_arrival s_axi_aclk]

# AXI clock ports
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[0]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] scan_out[0]}]
set_input_delay {*}$axi_clock -max 10.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 10.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Test controls, both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 10.0 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$axi_clock -max 10.0 -add_delay $test_inputs
set_input_delay {*}$axi_clock -min 0 -add_delay $test_inputs

# Asynchronous resets
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
# Bound each raw reset to one shift period. With test_mode high the raw resets reach every flop through the
# synchronizer bypass, and the tester changes them only between shift cycles.
set_max_delay 40.0 -ignore_clock_latency -from $reset_inputs
# Drop the hold and removal checks from the reset ports, because the tester holds each reset steady around the
# shift clock edges.
set_false_path -hold -from $reset_inputs
