# pfb_top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.518 [get_ports clk]

# AXI clocks
# Each domain's clock gate passes every second core pulse, so its output is high
# for half a core period and low for one and a half. The edges 1, 2 and 5 of
# the core clock give exactly that waveform, with the 15.036 ns period.
foreach domain {a b c} {
  create_generated_clock -name axi_clk_$domain -source [get_ports clk] \
    -master_clock core_clk -edges {1 2 5} \
    [get_pins u_domain_$domain/u_axi_clock_gate/u_cell/GCLK]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Sample feeds and output stream
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 3.0 [get_ports sample*]
set_input_delay {*}$core_outside -min 0.0 [get_ports sample*]

set stream_outputs [get_ports {out_data* out_chan* out_valid}]
set_output_delay {*}$core_outside -max 3.4 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 3.4 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# axi_phase
# The AXI master samples axi_phase at the next core edge, so the port is timed
# against core_clk with the output stream's budget. The minimum of 0 checks
# hold at the master, which a bound alone left unchecked.
set_output_delay {*}$core_outside -max 3.4 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0.0 [get_ports axi_phase]

# AXI4-Lite slave
# All three AXI clocks have one waveform, so the port timing is given against
# domain a's clock and the other two domains are timed as synchronous captures.
set axi_outside [at_mean_arrival axi_clk_a]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

set_input_delay {*}$axi_outside -max 7.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous to every clock and enter one two-stage
# synchroniser per domain. The bound keeps the three domains' first stages
# within 5 ns of one another, so that they take a release on the same core edge
# or the next, and hold has no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Scan chains
# The chain ports carry nothing in functional mode, but their paths exist,
# because the scan-data setup check of a flop has no condition on scan_en. The
# specification gives these ports no budget, so they are bounded rather than
# cut, at one period less the uncertainty and 0.2 ns, counted from the
# register's clock. The sample-port figures used before (4.318 and 3.918 ns)
# left no room for a chain that ends deep in a slice on the far side of the
# top (u_slice_ne/scan_out[0] to scan_out[6] missed by 1.15 ns); shift mode
# times these ports against the tester.
set_max_delay -ignore_clock_latency 7.118 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 7.118 -to [get_ports scan_out*]
