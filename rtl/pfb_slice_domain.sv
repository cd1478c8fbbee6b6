// One redundant domain of the slice: its own SRAM and its own copy of every
// slice register. Every register's next value is computed from the vote of
// the three copies, which this domain gets from its two peers through the
// state ports. The SRAM read captures take the read data directly and are
// voted where they are used.
(* keep_hierarchy *)
module pfb_slice_domain
  import pfb_pkg::*;
#(
  localparam int SEQUENCER_STATE_BITS = 16,
  localparam int COMMUTATOR_STATE_BITS = 25,
  localparam int MAC_STATE_BITS = (PIPE_STAGES == 13) ? 338 : 208,
  localparam int FFT_STATE_BITS = 369,
  localparam int READOUT_STATE_BITS = 17,
  localparam int QUEUE_STATE_BITS = 148,
  localparam int CAPTURE_STATE_BITS = 32,
  localparam int STATE_BITS = SEQUENCER_STATE_BITS + COMMUTATOR_STATE_BITS + MAC_STATE_BITS
                            + FFT_STATE_BITS + READOUT_STATE_BITS + QUEUE_STATE_BITS
                            + CAPTURE_STATE_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic [23:0]           smp_own_data,
  input  logic                  smp_own_valid,
  input  logic [23:0]           smp_peer_1_data,
  input  logic                  smp_peer_1_valid,
  input  logic [23:0]           smp_peer_2_data,
  input  logic                  smp_peer_2_valid,

  input  logic [15:0]           coef_own_data,
  input  logic                  coef_own_start,
  input  logic [15:0]           coef_peer_1_data,
  input  logic                  coef_peer_1_start,
  input  logic [15:0]           coef_peer_2_data,
  input  logic                  coef_peer_2_start,

  input  logic                  ready_own,
  input  logic                  ready_peer_1,
  input  logic                  ready_peer_2,

  input  logic [STATE_BITS-1:0] peer_1_state,
  input  logic [STATE_BITS-1:0] peer_2_state,
  output logic [STATE_BITS-1:0] state,

  output logic [31:0]           chan_data,
  output logic [3:0]            chan_chan,
  output logic                  chan_valid,
  output logic                  chan_drop,
  output logic                  chan_upset
);

  // State layout, most significant first
  localparam int SEQUENCER_LOW = STATE_BITS - SEQUENCER_STATE_BITS;
  localparam int COMMUTATOR_LOW = SEQUENCER_LOW - COMMUTATOR_STATE_BITS;
  localparam int MAC_LOW = COMMUTATOR_LOW - MAC_STATE_BITS;
  localparam int FFT_LOW = MAC_LOW - FFT_STATE_BITS;
  localparam int READOUT_LOW = FFT_LOW - READOUT_STATE_BITS;
  localparam int QUEUE_LOW = READOUT_LOW - QUEUE_STATE_BITS;

  logic [SEQUENCER_STATE_BITS-1:0]  sequencer_state;
  logic [COMMUTATOR_STATE_BITS-1:0] commutator_state;
  logic [MAC_STATE_BITS-1:0]        mac_state;
  logic [FFT_STATE_BITS-1:0]        fft_state;
  logic [READOUT_STATE_BITS-1:0]    readout_state;
  logic [QUEUE_STATE_BITS-1:0]      queue_state;
  logic [CAPTURE_STATE_BITS-1:0]    capture_q;

  assign state = {sequencer_state, commutator_state, mac_state, fft_state, readout_state,
                  queue_state, capture_q};

  // Own scan enable, after the last buffer that domains share
  logic scan_enable;

  assign scan_enable = scan_en & test_mode;

  // Input votes
  logic [23:0] sample_data;
  logic        sample_valid;
  logic [15:0] coefficient;
  logic        start;
  logic        ready;
  logic        sample_data_upset;
  logic        sample_valid_upset;
  logic        coefficient_upset;
  logic        start_upset;
  logic        ready_upset;

  (* keep *)
  pfb_vote #(.WIDTH(24)) u_vote_sample_data (
    .own   (smp_own_data),
    .peer_1(smp_peer_1_data),
    .peer_2(smp_peer_2_data),
    .voted (sample_data),
    .upset (sample_data_upset)
  );

  (* keep *)
  pfb_vote #(.WIDTH(1)) u_vote_sample_valid (
    .own   (smp_own_valid),
    .peer_1(smp_peer_1_valid),
    .peer_2(smp_peer_2_valid),
    .voted (sample_valid),
    .upset (sample_valid_upset)
  );

  (* keep *)
  pfb_vote #(.WIDTH(16)) u_vote_coefficient (
    .own   (coef_own_data),
    .peer_1(coef_peer_1_data),
    .peer_2(coef_peer_2_data),
    .voted (coefficient),
    .upset (coefficient_upset)
  );

  (* keep *)
  pfb_vote #(.WIDTH(1)) u_vote_start (
    .own   (coef_own_start),
    .peer_1(coef_peer_1_start),
    .peer_2(coef_peer_2_start),
    .voted (start),
    .upset (start_upset)
  );

  (* keep *)
  pfb_vote #(.WIDTH(1)) u_vote_ready (
    .own   (ready_own),
    .peer_1(ready_peer_1),
    .peer_2(ready_peer_2),
    .voted (ready),
    .upset (ready_upset)
  );

  // Sequencer
  logic [7:0] cycle;
  logic       started;
  logic [3:0] frame_count;
  logic [2:0] branch_frame;
  logic       sequencer_upset;

  pfb_slice_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .peer_1_state(peer_1_state[STATE_BITS-1:SEQUENCER_LOW]),
    .peer_2_state(peer_2_state[STATE_BITS-1:SEQUENCER_LOW]),
    .state       (sequencer_state),
    .cycle       (cycle),
    .started     (started),
    .frame_count (frame_count),
    .branch_frame(branch_frame),
    .upset       (sequencer_upset)
  );

  // SRAM and port A capture
  logic        a_read;
  logic        a_write;
  logic [7:0]  a_address;
  logic [31:0] a_write_data;
  logic [31:0] a_read_data;
  logic        b_read;
  logic        b_write;
  logic [7:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_read_data;

  pfb_sram_2p u_sram (
    .clk    (clk),
    .a_read (a_read),
    .a_write(a_write),
    .a_addr (a_address),
    .a_wdata(a_write_data),
    .a_rdata(a_read_data),
    .b_read (b_read),
    .b_write(b_write),
    .b_addr (b_address),
    .b_wdata(b_write_data),
    .b_rdata(b_read_data)
  );

  logic [31:0] capture;
  logic        capture_upset;

  always_ff @(posedge clk) begin
    capture_q <= a_read_data;
  end

  (* keep *)
  pfb_vote #(.WIDTH(CAPTURE_STATE_BITS)) u_vote_capture (
    .own   (capture_q),
    .peer_1(peer_1_state[CAPTURE_STATE_BITS-1:0]),
    .peer_2(peer_2_state[CAPTURE_STATE_BITS-1:0]),
    .voted (capture),
    .upset (capture_upset)
  );

  // Commutator
  logic        commutator_write;
  logic [7:0]  commutator_address;
  logic [31:0] commutator_write_data;
  logic        commutator_upset;

  pfb_slice_commutator u_commutator (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_data (sample_data),
    .sample_valid(sample_valid),
    .cycle       (cycle),
    .started     (started),
    .branch_frame(branch_frame),
    .peer_1_state(peer_1_state[SEQUENCER_LOW-1:COMMUTATOR_LOW]),
    .peer_2_state(peer_2_state[SEQUENCER_LOW-1:COMMUTATOR_LOW]),
    .state       (commutator_state),
    .write       (commutator_write),
    .address     (commutator_address),
    .write_data  (commutator_write_data),
    .upset       (commutator_upset)
  );

  // Filter
  logic        coefficient_used;
  logic        mac_capture_used;
  logic        mac_read;
  logic        mac_write;
  logic [7:0]  mac_address;
  logic [31:0] mac_write_data;
  logic        mac_upset;

  pfb_slice_mac u_mac (
    .clk             (clk),
    .rst_n           (rst_n),
    .coefficient     (coefficient),
    .capture         (capture[23:0]),
    .cycle           (cycle),
    .frame_count     (frame_count),
    .branch_frame    (branch_frame),
    .peer_1_state    (peer_1_state[COMMUTATOR_LOW-1:MAC_LOW]),
    .peer_2_state    (peer_2_state[COMMUTATOR_LOW-1:MAC_LOW]),
    .state           (mac_state),
    .coefficient_used(coefficient_used),
    .capture_used    (mac_capture_used),
    .read            (mac_read),
    .write           (mac_write),
    .address         (mac_address),
    .write_data      (mac_write_data),
    .upset           (mac_upset)
  );

  // FFT
  logic fft_upset;

  pfb_slice_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .frame_count (frame_count),
    .branch_half (branch_frame[0]),
    .read_data   (b_read_data),
    .peer_1_state(peer_1_state[MAC_LOW-1:FFT_LOW]),
    .peer_2_state(peer_2_state[MAC_LOW-1:FFT_LOW]),
    .state       (fft_state),
    .read        (b_read),
    .write       (b_write),
    .address     (b_address),
    .write_data  (b_write_data),
    .upset       (fft_upset)
  );

  // Readout and output queue
  logic [3:0] queue_valid;
  logic       readout_read;
  logic [7:0] readout_address;
  logic       push;
  logic [3:0] push_channel;
  logic       readout_upset;
  logic       queue_upset;
  logic       frame_strobe;

  pfb_slice_readout u_readout (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .frame_count (frame_count),
    .branch_half (branch_frame[0]),
    .queue_valid (queue_valid),
    .peer_1_state(peer_1_state[FFT_LOW-1:READOUT_LOW]),
    .peer_2_state(peer_2_state[FFT_LOW-1:READOUT_LOW]),
    .state       (readout_state),
    .read        (readout_read),
    .address     (readout_address),
    .push        (push),
    .push_channel(push_channel),
    .drop        (chan_drop),
    .upset       (readout_upset)
  );

  assign frame_strobe = cycle == 8'd0;

  pfb_slice_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .frame_strobe(frame_strobe),
    .ready       (ready),
    .push        (push),
    .push_data   (capture),
    .push_channel(push_channel),
    .peer_1_state(peer_1_state[READOUT_LOW-1:QUEUE_LOW]),
    .peer_2_state(peer_2_state[READOUT_LOW-1:QUEUE_LOW]),
    .state       (queue_state),
    .valid       (queue_valid),
    .chan_data   (chan_data),
    .chan_chan   (chan_chan),
    .chan_valid  (chan_valid),
    .upset       (queue_upset)
  );

  // Port A, one user per phase
  assign a_read = mac_read | readout_read;
  assign a_write = commutator_write | mac_write;
  assign a_address = commutator_address | mac_address | readout_address;
  assign a_write_data = commutator_write_data | mac_write_data;

  // Upset flag. Data that are don't-care in a cycle (an idle sample or
  // coefficient bus, a capture after no read) count only when used. The terms
  // come from every unit of the column, so they are registered ahead of the
  // final OR and the flag follows the upset by two cycles. These registers
  // are the domain's own and are not voted.
  logic [11:0] upset_terms;
  logic [11:0] upset_terms_q;

  assign upset_terms = {sample_data_upset & sample_valid,
                        sample_valid_upset,
                        coefficient_upset & coefficient_used,
                        start_upset,
                        ready_upset,
                        capture_upset & (mac_capture_used | push),
                        sequencer_upset,
                        commutator_upset,
                        mac_upset,
                        fft_upset,
                        readout_upset,
                        queue_upset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upset_terms_q <= 12'd0;
      chan_upset <= 1'b0;
    end else begin
      upset_terms_q <= upset_terms;
      chan_upset <= |upset_terms_q;
    end
  end

endmodule
