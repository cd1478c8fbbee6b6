// Scan shift through every chain of a gate-level netlist at once
`timescale 1ns / 1ps

module netlist_scan_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 30;
`else
  localparam int CHAINS = 6;
`endif
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 4096;
  localparam int WALK_BITS = 32;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + 4 * WALK_BITS;

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  wire axi_phase;
  wire [31:0] out_data;
  wire [5:0] out_chan;
  wire out_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  // Shift mode: test_mode turns the clock mux to scan_clk and holds the resets off
  pfb_top dut (
    .clk          (1'b0),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .axi_phase    (axi_phase),
    .sample0_data (24'd0),
    .sample0_valid(1'b0),
    .sample1_data (24'd0),
    .sample1_valid(1'b0),
    .sample2_data (24'd0),
    .sample2_valid(1'b0),
    .sample3_data (24'd0),
    .sample3_valid(1'b0),
    .out_data     (out_data),
    .out_chan     (out_chan),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire [31:0] chan_data[3];
  wire [3:0] chan_chan[3];
  wire [2:0] chan_valid;
  wire [2:0] chan_drop;
  wire [2:0] chan_upset;

  // Shift mode: the top sends scan_clk to the slice clock pin
  pfb_slice dut (
    .clk         (scan_clk),
    .rst_a_n     (1'b1),
    .rst_b_n     (1'b1),
    .rst_c_n     (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_a_data  (24'd0),
    .smp_a_valid (1'b0),
    .smp_b_data  (24'd0),
    .smp_b_valid (1'b0),
    .smp_c_data  (24'd0),
    .smp_c_valid (1'b0),
    .coef_a_data (16'd0),
    .coef_a_start(1'b0),
    .coef_b_data (16'd0),
    .coef_b_start(1'b0),
    .coef_c_data (16'd0),
    .coef_c_start(1'b0),
    .chan_a_data (chan_data[0]),
    .chan_a_chan (chan_chan[0]),
    .chan_a_valid(chan_valid[0]),
    .chan_a_ready(1'b0),
    .chan_a_drop (chan_drop[0]),
    .chan_a_upset(chan_upset[0]),
    .chan_b_data (chan_data[1]),
    .chan_b_chan (chan_chan[1]),
    .chan_b_valid(chan_valid[1]),
    .chan_b_ready(1'b0),
    .chan_b_drop (chan_drop[1]),
    .chan_b_upset(chan_upset[1]),
    .chan_c_data (chan_data[2]),
    .chan_c_chan (chan_chan[2]),
    .chan_c_valid(chan_valid[2]),
    .chan_c_ready(1'b0),
    .chan_c_drop (chan_drop[2]),
    .chan_c_upset(chan_upset[2])
  );
`endif

  // Chain lengths from the netlist trace, -1 for a broken chain
  logic [31:0] traced_length[CHAINS];
  logic traced_inversion[CHAINS];
  int longest = 0;

  // Streams: a walking one, a walking zero, then random bits
  logic [CHAINS-1:0] sent[MAX_CYCLES];
  logic [CHAINS-1:0] seen[MAX_CYCLES];
  int cycles;

  function automatic bit stream_bit(int chain, int index);
    if (index < WALK_BITS) return index == (chain % WALK_BITS);
    if (index < 2 * WALK_BITS) return index != WALK_BITS + (chain % WALK_BITS);
    return $urandom_range(1, 0);
  endfunction

  // Smallest delay at which the output repeats the input, or -1
  function automatic int measured_delay(int chain, bit inverted);
    int found = -1;
    for (int delay = cycles - 2 * WALK_BITS - 1; delay >= 0; delay--) begin
      int mismatches = 0;
      for (int i = delay; i < cycles && mismatches == 0; i++)
        if (seen[i][chain] !== (sent[i - delay][chain] ^ inverted)) mismatches++;
      if (mismatches == 0) found = delay;
    end
    return found;
  endfunction

  int errors = 0;

  task automatic check_chain(int chain);
    int expected = $signed(traced_length[chain]);
    bit inverted = traced_inversion[chain];
    int delay = measured_delay(chain, inverted);
    bit stuck_zero = 1;
    bit stuck_one = 1;
    int first = -1;

    if (delay >= 0 && delay == expected) begin
      $display("chain %2d: %0d flops measured, as traced", chain, delay);
      return;
    end

    errors++;
    for (int i = cycles / 2; i < cycles; i++) begin
      if (seen[i][chain] !== 1'b0) stuck_zero = 0;
      if (seen[i][chain] !== 1'b1) stuck_one = 0;
    end
    if (stuck_zero || stuck_one)
      $display("ERROR chain %2d: scan_out[%0d] stays at %0d", chain, chain, stuck_one);
    else if (delay < 0)
      $display("ERROR chain %2d: scan_out[%0d] does not return the scan_in[%0d] stream at any delay",
               chain, chain, chain);
    else
      $display("ERROR chain %2d: scan_out[%0d] returns scan_in[%0d] after %0d flops, traced %0d",
               chain, chain, chain, delay, expected);
    for (int i = cycles - 1; i >= expected && expected >= 0; i--)
      if (seen[i][chain] !== (sent[i - expected][chain] ^ inverted)) first = i;
    if (first >= 0)
      $display("         at the traced length, shift %0d gave %b where %b went in", first, seen[first][chain],
               sent[first - expected][chain] ^ inverted);
  endtask

  initial begin
    string lengths_file;
    string inversions_file;
    int seed = 1;

    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("inversions=%s", inversions_file)) begin
      $display("SCAN FAIL: +lengths= and +inversions= are required");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced_length[chain] = 'x;
      traced_inversion[chain] = 'x;
    end
    $readmemh(lengths_file, traced_length);
    $readmemh(inversions_file, traced_inversion);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (^traced_length[chain] === 1'bx || ^traced_inversion[chain] === 1'bx) begin
        $display("SCAN FAIL: no traced length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if ($signed(traced_length[chain]) > longest) longest = $signed(traced_length[chain]);
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN FAIL: traced chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    // Twice the longest chain, so every delay up to it is measured over at least a chain's length of random bits
    cycles = 2 * (longest > 0 ? longest : MAX_LENGTH) + 4 * WALK_BITS;
    for (int i = 0; i < cycles; i++)
      for (int chain = 0; chain < CHAINS; chain++) sent[i][chain] = stream_bit(chain, i);
    $display("shifting %0d bits through %0d chains, longest traced %0d", cycles, CHAINS, longest);

    // Output before each rising edge, then the next input bit
    for (int i = 0; i < cycles; i++) begin
      #(PERIOD_NS / 4);
      seen[i] = scan_out;
      scan_in = sent[i];
      #(PERIOD_NS / 4);
      scan_clk = 1;
      #(PERIOD_NS / 2);
      scan_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);

    if (errors == 0) $display("SCAN PASS: %0d chains", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
