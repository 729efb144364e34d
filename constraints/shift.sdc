# Twinspot-SCHED scan shift mode
# Times in ps, loads in fF

source /opt/signoff/sdc.tcl

# Shift clocks
# Every register but the AHB ones shifts on clk_mc, and the AHB chain
# shifts on hclk.
create_clock -name clk_mc -period 10000 [get_ports clk_mc]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_mc hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_mc hclk}]

# Test inputs
# test_mode opens the divider gates and scan_en selects the scan inputs of
# every flop and opens every leaf clock gate, for the whole of shift mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan chains
# Chain 7 runs on hclk, chains 0 to 6 on clk_mc. The tester gets half a
# shift period on each side.
set mc_outside [at_mean_arrival clk_mc]
set h_outside [at_mean_arrival hclk]
set_input_delay {*}$mc_outside -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$mc_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$mc_outside -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$mc_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$h_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$h_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$h_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$h_outside -min 0 [get_ports {scan_out[7]}]

# Functional ports
# They hold still while the chains shift, and get half a period so that no
# port is left open.
set mc_inputs [get_ports {div_sync dfi_init_complete req_valid req_write req_source* req_tag* req_addr* ring_in_*}]
set mc_outputs [get_ports {dfi_address_* dfi_cs_n_* iss_* req_ready req_credit_* req_phase ring_out_* ring_phase}]
set_input_delay {*}$mc_outside -max 5000 $mc_inputs
set_input_delay {*}$mc_outside -min 0 $mc_inputs
set_output_delay {*}$mc_outside -max 5000 $mc_outputs
set_output_delay {*}$mc_outside -min 0 $mc_outputs
set h_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set h_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$h_outside -max 5000 $h_inputs
set_input_delay {*}$h_outside -min 0 $h_inputs
set_output_delay {*}$h_outside -max 5000 $h_outputs
set_output_delay {*}$h_outside -min 0 $h_outputs

# Resets
# Asserted asynchronously, as in functional mode, and bounded by one shift period.
set_input_delay 0 [get_ports {rst_mc_n rst_fe_n rst_q_n hresetn}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_mc_n rst_fe_n rst_q_n hresetn}]
set_false_path -hold -from [get_ports {rst_mc_n rst_fe_n rst_q_n hresetn}]

# hclk crossings
# The functional hclk crossings stay in place while shifting, bounded by one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_mc]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks hclk]
