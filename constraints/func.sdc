# Twinspot-SCHED functional mode
# Times in ps, loads in fF

source /opt/signoff/sdc.tcl

set fe_gate u_clock_gen.u_fe_gate.u_icg
set q_gate u_clock_gen.u_q_gate.u_icg

# clk_mc
create_clock -name clk_mc -period 1111 [get_ports clk_mc]
set_clock_uncertainty -setup 33.4 [get_clocks clk_mc]
set_clock_uncertainty -hold 8 [get_clocks clk_mc]

# clk_fe and clk_q
# The gates open on every second and every fourth clk_mc cycle, so each
# divided clock rises with clk_mc and is high for one clk_mc high phase. The
# master is named at the clk_mc port, because OpenSTA does not return from
# timing when the source is the gate's own clock pin.
create_generated_clock -name clk_fe -source [get_ports clk_mc] -edges {1 2 5} \
  [get_pins $fe_gate/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_mc] -edges {1 2 9} \
  [get_pins $q_gate/GCLK]
set_clock_uncertainty -setup 66.7 [get_clocks clk_fe]
set_clock_uncertainty -setup 133.4 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks {clk_fe clk_q}]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Scan shift and the divider bypass are off in functional use.
set_case_analysis 0 [get_ports test_mode]
# The implementation flow sets FLOW_SCAN_EN_FREE and leaves scan_en free, so
# that it buffers scan_en and repairs hold on the scan paths, which shift
# mode times at sign-off. Every other reader holds scan_en at 0.
if { ![info exists ::env(FLOW_SCAN_EN_FREE)] } {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so it carries a wider derate:
# 10% on its arcs, and 10% more on its setup and hold checks. -cell_delay
# scales the arcs only. OpenSTA applies the early -cell_check derate to hold
# checks and the late one to setup checks, so both are 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DFI and divider sync, south edge
# div_sync comes from the PHY side on clk_mc and gets the DFI budget.
set mc_outside [at_mean_arrival clk_mc]
set_input_delay {*}$mc_outside -max 720 [get_ports {dfi_init_complete div_sync}]
set_input_delay {*}$mc_outside -min 0 [get_ports {dfi_init_complete div_sync}]
set_output_delay {*}$mc_outside -max 720 [get_ports {dfi_address_* dfi_cs_n_*}]
set_output_delay {*}$mc_outside -min 0 [get_ports {dfi_address_* dfi_cs_n_*}]

# Issued-tag port, east edge
set_output_delay {*}$mc_outside -max 500 [get_ports iss_*]
set_output_delay {*}$mc_outside -min 0 [get_ports iss_*]

# Request port, north edge
set fe_outside [at_mean_arrival clk_fe]
set_input_delay {*}$fe_outside -max 1000 [get_ports {req_valid req_write req_source* req_tag* req_addr*}]
set_input_delay {*}$fe_outside -min 0 [get_ports {req_valid req_write req_source* req_tag* req_addr*}]
set_output_delay {*}$fe_outside -max 1000 [get_ports {req_ready req_credit_* req_phase}]
set_output_delay {*}$fe_outside -min 0 [get_ports {req_ready req_credit_* req_phase}]

# Ranking ring, west edge
set q_outside [at_mean_arrival clk_q]
set_input_delay {*}$q_outside -max 2400 [get_ports ring_in_*]
set_input_delay {*}$q_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$q_outside -max 2400 [get_ports {ring_out_* ring_phase}]
set_output_delay {*}$q_outside -min 0 [get_ports {ring_out_* ring_phase}]

# AHB-Lite, west edge
set h_outside [at_mean_arrival hclk]
set_input_delay {*}$h_outside -max 1600 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$h_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$h_outside -max 1600 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$h_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan ports, west edge
# Shift is off in functional use, but the chain ends still drive scan_out.
# Chains 0 to 6 shift on clk_mc and chain 7 on hclk. Each port gets half a
# period, which keeps it constrained without a budget of its own.
set_input_delay {*}$mc_outside -max 555 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$mc_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$mc_outside -max 555 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$mc_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$h_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$h_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$h_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$h_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Each reset is asserted asynchronously at its port and enters its domain
# through a two-flop synchronizer. The port is bounded by one period of that
# domain, so an assertion reaches the first stage within one cycle.
set_input_delay 0 [get_ports {rst_mc_n rst_fe_n rst_q_n hresetn}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_mc_n rst_fe_n}]
set_max_delay 4444 -ignore_clock_latency -from [get_ports rst_q_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_mc_n rst_fe_n rst_q_n hresetn}]

# hclk crossings
# Every hclk crossing goes through two-flop synchronizers, with data held
# until a synchronized handshake qualifies it. The bound is the shorter of the
# two periods, so data settles before the handshake that qualifies it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_mc]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks hclk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_q]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_mc clk_q}]
set_false_path -hold -from [get_clocks {clk_mc clk_q}] -to [get_clocks hclk]
