// Reset synchronisers, glitch filters and core reset delay of one top domain.
// Each reset input is synchronised per domain, and the filters of all three
// domains read the vote of the three synchronised samples, so they change
// state on the same edge and only when two successive votes agree. The core
// reset follows its request after four cycles, so the AXI slave can close
// its address channels first. The filter and delay registers are voted like
// every other register.
module pfb_top_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_rst_n,

  output logic [pfb_top_pkg::RESET_STATE_BITS-1:0] state,
  input  logic [pfb_top_pkg::RESET_STATE_BITS-1:0] peer_1_state,
  input  logic [pfb_top_pkg::RESET_STATE_BITS-1:0] peer_2_state,
  output logic upset,

  output logic core_reset_request,
  output logic core_reset,
  output logic axi_reset,
  output logic axi_reset_next,
  output logic slice_reset_n
);

  logic core_sample;
  logic axi_sample;
  logic [1:0] samples;
  logic [1:0] samples_voted;
  logic core_sample_voted;
  logic axi_sample_voted;
  logic core_sample_last;
  logic axi_sample_last;

  logic       core_request_q;
  logic [3:0] core_delay_q;
  logic       axi_reset_q;

  logic       core_request;
  logic [3:0] core_delay;
  logic       axi_reset_voted;

  logic       core_request_next;
  logic       axi_reset_filtered;

  // Synchronisers
  pfb_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_sample)
  );

  pfb_sync u_axi_sync (
    .clk(clk),
    .d  (axi_rst_n),
    .q  (axi_sample)
  );

  // Voting
  // The synchronisers may resolve an edge one cycle apart, which is no upset,
  // so their samples are voted without a flag. The filters then step together.
  assign samples = {core_sample, axi_sample};
  assign state = {samples, core_request_q, core_delay_q, axi_reset_q};

  assign samples_voted = (samples & peer_1_state[7:6]) | (samples & peer_2_state[7:6])
                       | (peer_1_state[7:6] & peer_2_state[7:6]);
  assign {core_sample_voted, axi_sample_voted} = samples_voted;

  pfb_vote #(
    .WIDTH(6)
  ) u_vote (
    .own   (state[5:0]),
    .peer_1(peer_1_state[5:0]),
    .peer_2(peer_2_state[5:0]),
    .voted ({core_request, core_delay, axi_reset_voted}),
    .upset (upset)
  );

  // Glitch filters
  always_ff @(posedge clk) begin
    core_sample_last <= core_sample_voted;
    axi_sample_last <= axi_sample_voted;
  end

  assign core_request_next = (core_sample_voted == core_sample_last) ? ~core_sample_voted : core_request;
  assign axi_reset_filtered = (axi_sample_voted == axi_sample_last) ? ~axi_sample_voted : axi_reset_voted;

  always_ff @(posedge clk) begin
    core_request_q <= core_request_next;
    core_delay_q <= {core_delay[2:0], core_request};
    axi_reset_q <= axi_reset_filtered;
  end

  // Outputs, held off in test mode
  assign core_reset_request = core_request & ~test_mode;
  assign core_reset = core_delay[3] & ~test_mode;
  assign axi_reset = axi_reset_voted & ~test_mode;
  assign axi_reset_next = axi_reset_filtered & ~test_mode;

  // The slices get this domain's own copy, as their domain x reset
  assign slice_reset_n = ~core_delay_q[3] | test_mode;

endmodule
