# pfb_top, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
# test_mode turns the clock mux to scan_clk and opens the AXI clock gates, so
# every register shifts on scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls held on in shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port bounds
set shift_inputs [get_ports {scan_in* sample* out_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata*
  s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set shift_outputs [get_ports {scan_out* out_data* out_chan* out_valid s_axi_awready
  s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

# The tester drives the scan inputs at 25 MHz a quarter period after the edge,
# which leaves 30 ns less the uncertainty. The specification gives no port
# budget in this mode, so this is a bound, and the functional inputs share it
# so that no endpoint is left unconstrained while the chains shift. The bound
# counts from the register's clock, as a budget counts from the mean arrival.
set_max_delay -ignore_clock_latency 29.8 -from $shift_inputs

# The tester samples the outputs a quarter period before the edge, so they get
# the same bound.
set_max_delay -ignore_clock_latency 29.8 -to $shift_outputs

# axi_phase keeps a clocked check in this mode too, so that its hold is seen.
# Its register shifts on scan_clk, and the tester's sampling a quarter period
# before the edge is a 10 ns output delay, the same setup as the bound above.
set scan_outside [at_mean_arrival scan_clk]
set_output_delay {*}$scan_outside -max 10.0 [get_ports axi_phase]
set_output_delay {*}$scan_outside -min 0.0 [get_ports axi_phase]

# Resets
# rst_n and axi_rst_n stay asynchronous to scan_clk and enter one two-stage
# synchroniser per domain, so they keep their functional bound and no hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
