// Hardened slice: one feed split into 16 channels, in three redundant domains
module pfb_slice
  import pfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  input  logic        rst_c_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  input  logic [23:0] smp_a_data,
  input  logic        smp_a_valid,
  input  logic [23:0] smp_b_data,
  input  logic        smp_b_valid,
  input  logic [23:0] smp_c_data,
  input  logic        smp_c_valid,

  input  logic [15:0] coef_a_data,
  input  logic        coef_a_start,
  input  logic [15:0] coef_b_data,
  input  logic        coef_b_start,
  input  logic [15:0] coef_c_data,
  input  logic        coef_c_start,

  output logic [31:0] chan_a_data,
  output logic [3:0]  chan_a_chan,
  output logic        chan_a_valid,
  input  logic        chan_a_ready,
  output logic        chan_a_drop,
  output logic        chan_a_upset,
  output logic [31:0] chan_b_data,
  output logic [3:0]  chan_b_chan,
  output logic        chan_b_valid,
  input  logic        chan_b_ready,
  output logic        chan_b_drop,
  output logic        chan_b_upset,
  output logic [31:0] chan_c_data,
  output logic [3:0]  chan_c_chan,
  output logic        chan_c_valid,
  input  logic        chan_c_ready,
  output logic        chan_c_drop,
  output logic        chan_c_upset
);

  // Domain state width, as laid out in the domain
  localparam int STATE_BITS = (PIPE_STAGES == 13) ? 945 : 815;

  logic [STATE_BITS-1:0] state_a;
  logic [STATE_BITS-1:0] state_b;
  logic [STATE_BITS-1:0] state_c;

  // Chains are stitched by the scan insertion step
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 6'd0;

  (* keep_hierarchy *)
  pfb_slice_domain u_domain_a (
    .clk              (clk),
    .rst_n            (rst_a_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .smp_own_data     (smp_a_data),
    .smp_own_valid    (smp_a_valid),
    .smp_peer_1_data  (smp_b_data),
    .smp_peer_1_valid (smp_b_valid),
    .smp_peer_2_data  (smp_c_data),
    .smp_peer_2_valid (smp_c_valid),
    .coef_own_data    (coef_a_data),
    .coef_own_start   (coef_a_start),
    .coef_peer_1_data (coef_b_data),
    .coef_peer_1_start(coef_b_start),
    .coef_peer_2_data (coef_c_data),
    .coef_peer_2_start(coef_c_start),
    .ready_own        (chan_a_ready),
    .ready_peer_1     (chan_b_ready),
    .ready_peer_2     (chan_c_ready),
    .peer_1_state     (state_b),
    .peer_2_state     (state_c),
    .state            (state_a),
    .chan_data        (chan_a_data),
    .chan_chan        (chan_a_chan),
    .chan_valid       (chan_a_valid),
    .chan_drop        (chan_a_drop),
    .chan_upset       (chan_a_upset)
  );

  (* keep_hierarchy *)
  pfb_slice_domain u_domain_b (
    .clk              (clk),
    .rst_n            (rst_b_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .smp_own_data     (smp_b_data),
    .smp_own_valid    (smp_b_valid),
    .smp_peer_1_data  (smp_a_data),
    .smp_peer_1_valid (smp_a_valid),
    .smp_peer_2_data  (smp_c_data),
    .smp_peer_2_valid (smp_c_valid),
    .coef_own_data    (coef_b_data),
    .coef_own_start   (coef_b_start),
    .coef_peer_1_data (coef_a_data),
    .coef_peer_1_start(coef_a_start),
    .coef_peer_2_data (coef_c_data),
    .coef_peer_2_start(coef_c_start),
    .ready_own        (chan_b_ready),
    .ready_peer_1     (chan_a_ready),
    .ready_peer_2     (chan_c_ready),
    .peer_1_state     (state_a),
    .peer_2_state     (state_c),
    .state            (state_b),
    .chan_data        (chan_b_data),
    .chan_chan        (chan_b_chan),
    .chan_valid       (chan_b_valid),
    .chan_drop        (chan_b_drop),
    .chan_upset       (chan_b_upset)
  );

  (* keep_hierarchy *)
  pfb_slice_domain u_domain_c (
    .clk              (clk),
    .rst_n            (rst_c_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .smp_own_data     (smp_c_data),
    .smp_own_valid    (smp_c_valid),
    .smp_peer_1_data  (smp_a_data),
    .smp_peer_1_valid (smp_a_valid),
    .smp_peer_2_data  (smp_b_data),
    .smp_peer_2_valid (smp_b_valid),
    .coef_own_data    (coef_c_data),
    .coef_own_start   (coef_c_start),
    .coef_peer_1_data (coef_a_data),
    .coef_peer_1_start(coef_a_start),
    .coef_peer_2_data (coef_b_data),
    .coef_peer_2_start(coef_b_start),
    .ready_own        (chan_c_ready),
    .ready_peer_1     (chan_a_ready),
    .ready_peer_2     (chan_b_ready),
    .peer_1_state     (state_a),
    .peer_2_state     (state_b),
    .state            (state_c),
    .chan_data        (chan_c_data),
    .chan_chan        (chan_c_chan),
    .chan_valid       (chan_c_valid),
    .chan_drop        (chan_c_drop),
    .chan_upset       (chan_c_upset)
  );

endmodule
