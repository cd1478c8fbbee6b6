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

# Scan chains
# The tester drives scan_in a quarter period after the scan_clk edge and
# samples scan_out a quarter period before it, which is 10 ns of input and of
# output delay for setup. Hold is checked at 0 ns, as at every other port, so
# the whole quarter period is left to the chip's pads and the tester's edge
# accuracy.
set scan_outside [at_mean_arrival scan_clk]

set_input_delay {*}$scan_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# axi_phase
# Its register shifts on scan_clk, so it takes the chain outputs' timing.
set_output_delay {*}$scan_outside -max 10.0 [get_ports axi_phase]
set_output_delay {*}$scan_outside -min 0.0 [get_ports axi_phase]

# Functional ports
set functional_inputs [get_ports {sample* out_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata*
  s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {out_data* out_chan* out_valid s_axi_awready s_axi_wready
  s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

# These ports carry no tester timing while the chains shift, so they are
# bounded rather than given a budget, at the chains' 30 ns less the setup
# uncertainty and counted from the register's clock. The bound only keeps
# every endpoint constrained in this mode and has no hold side.
set_max_delay -ignore_clock_latency 29.8 -from $functional_inputs
set_max_delay -ignore_clock_latency 29.8 -to $functional_outputs

# Resets
# rst_n and axi_rst_n stay asynchronous to scan_clk and enter one two-stage
# synchroniser per domain, so they keep their functional bound and no hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
