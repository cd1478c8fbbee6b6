// Four-state reset and traffic on the pfb_top netlist with its four slices
`timescale 1ns / 1ps

module netlist_xstate_top_tb;

  localparam real PERIOD_NS = 7.518;
  localparam int AXI_TIMEOUT = 600;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SCRUB_FIXES = 12'h010;
  localparam logic [11:0] ADDR_TOP_UPSETS = 12'h014;
  localparam logic [11:0] ADDR_COEF = 12'h400;

  // +reset_cycles=0 is a bad input that must fail
  int reset_cycles = 16;
  int expected_flops = -1;

  logic clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  wire axi_phase;
  logic [23:0] sample_data[4];
  logic sample_valid[4];
  wire [31:0] out_data;
  wire [5:0] out_chan;
  wire out_valid;
  logic out_ready = 1;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire [29:0] scan_out;

  initial begin
    for (int feed = 0; feed < 4; feed++) begin
      sample_data[feed] = 0;
      sample_valid[feed] = 0;
    end
  end

  pfb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .axi_phase    (axi_phase),
    .sample0_data (sample_data[0]),
    .sample0_valid(sample_valid[0]),
    .sample1_data (sample_data[1]),
    .sample1_valid(sample_valid[1]),
    .sample2_data (sample_data[2]),
    .sample2_valid(sample_valid[2]),
    .sample3_data (sample_data[3]),
    .sample3_valid(sample_valid[3]),
    .out_data     (out_data),
    .out_chan     (out_chan),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_clk     (1'b0),
    .scan_in      (30'd0),
    .scan_out     (scan_out)
  );

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // Errors
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message, input bit always_print = 0);
    errors++;
    if (errors <= 40 || always_print) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Unknown outputs are reported when they appear and counted every cycle
  bit [7:0] unknown_last = 0;

  task automatic unknown_output(input int group, input bit unknown, input string message);
    if (unknown) begin
      if (!unknown_last[group]) fail(message);
      else errors++;
    end
    unknown_last[group] = unknown;
  endtask

  task automatic finish(input string why = "");
    if (why != "") fail(why, 1);
    if (errors == 0) $display("XSTATE PASS");
    else $display("XSTATE FAIL: %0d errors", errors);
    $finish;
  endtask

  // Outputs, at every falling edge from the release of the resets. Reduction
  // XOR is unknown when any bit is; Icarus 13 gets $isunknown of a
  // concatenation wrong. The stream data and the scan outputs, which show the
  // last flop of each chain, are computed from coefficients, and no reset
  // defines the store. They are watched from two frames after the store is
  // loaded.
  bit watch = 0;
  bit watch_data = 0;
  int outputs_taken = 0;

  always @(negedge clk) begin
    if (watch) begin
      unknown_output(0, ^{out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                          axi_phase} === 1'bx,
                     $sformatf("unknown control output: out_valid %b awready %b wready %b bvalid %b arready %b rvalid %b axi_phase %b",
                               out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                               axi_phase));
      unknown_output(1, ^out_chan === 1'bx, $sformatf("unknown output out_chan %h (out_valid %b)", out_chan, out_valid));
      unknown_output(2, ^{s_axi_bresp, s_axi_rdata, s_axi_rresp} === 1'bx,
                     $sformatf("unknown AXI output: bresp %b rdata %h rresp %b", s_axi_bresp, s_axi_rdata, s_axi_rresp));
    end
    if (watch_data) begin
      unknown_output(3, ^out_data === 1'bx, $sformatf("unknown output out_data %h (out_valid %b)", out_data, out_valid));
      unknown_output(4, ^scan_out === 1'bx, $sformatf("unknown output scan_out %b", scan_out));
      if (out_valid === 1'b1 && out_ready === 1'b1) outputs_taken++;
    end
  end

  // Feeds: one known sample a slot from the release on
  longint release_edge = 0;

  always @(negedge clk) begin
    for (int feed = 0; feed < 4; feed++) begin
      sample_valid[feed] <= watch && ((cycle + 1 - release_edge + 3 * feed) % 16) == 5;
      sample_data[feed] <= 24'(cycle * 40503 + feed * 977);
    end
  end

  // AXI master on clk, aligned to axi_phase
  bit axi_edge_last = 0;

  always @(posedge clk) axi_edge_last <= axi_phase;

  task automatic axi_edge(input logic [11:0] addr, inout int waited);
    do begin
      @(negedge clk);
      waited++;
    end while (axi_phase !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) finish($sformatf("AXI access to %h got no response", addr));
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    bit b_fire = 0;
    while (axi_edge_last !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    s_axi_awaddr = addr;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    while (!b_fire) begin
      bit aw_fire;
      bit w_fire;
      logic [1:0] resp;
      axi_edge(addr, waited);
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      resp = s_axi_bresp;
      @(negedge clk);
      if (aw_fire) s_axi_awvalid = 0;
      if (w_fire) s_axi_wvalid = 0;
      if (b_fire && resp !== 2'b00) fail($sformatf("write to %h answered %b", addr, resp));
    end
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;
    bit r_fire = 0;
    while (axi_edge_last !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    while (!r_fire) begin
      bit ar_fire;
      logic [1:0] resp;
      axi_edge(addr, waited);
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      resp = s_axi_rresp;
      data = s_axi_rdata;
      @(negedge clk);
      if (ar_fire) s_axi_arvalid = 0;
      if (r_fire && resp !== 2'b00) fail($sformatf("read of %h answered %b", addr, resp));
    end
    s_axi_rready = 0;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, value), 1);
  endtask

  // Power-up store contents
  // Each copy starts with its own random words, as the arrays do in silicon.
  // Unknown words would be compared by the scrubber, and at gate level an
  // unknown upset flag keeps the event counters unknown for good: each counter
  // feeds its own voter, whose flag increments the counter again, and a clear
  // cannot break that loop. SRAM outputs and every flop still start unknown.
  initial begin
    for (int w = 0; w < 256; w++) begin
      dut.\u_domain_a/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w] = 16'($urandom);
      dut.\u_domain_b/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w] = 16'($urandom);
      dut.\u_domain_c/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w] = 16'($urandom);
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("flops=%d", expected_flops));
    $display("resets held for %0d cycles", reset_cycles);

    // Resets from time 0, released at a falling edge
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    release_edge = cycle + 1;
    watch = 1;

    // Flops without a reset are still unknown here; this count is not judged
    @(negedge clk);
    netlist_probe.report_limit = 0;
    ->netlist_probe.check;
    @(negedge clk);
    $display("flops at the release: %0d of %0d unknown", netlist_probe.unknown, netlist_probe.flops);
    netlist_probe.unknown = 0;
    netlist_probe.flops = 0;
    netlist_probe.report_limit = 40;
    void'($value$plusargs("x_report=%d", netlist_probe.report_limit));

    check_reg(ADDR_ID, 32'h5046_4201, "ID");

    // Both plans, so the scrubber reads known words everywhere
    for (int w = 0; w < 256; w++) axi_write(ADDR_COEF + 12'(4 * w), 32'((w * 7919 + 13) & 16'hFFFF));
    axi_write(ADDR_COMMAND, 32'h2);
    $display("cycle %0d: store loaded and counters cleared", cycle);

    // Counters known and zero, the stream running two frames on
    check_reg(ADDR_SCRUB_FIXES, 0, "SCRUB_FIXES");
    check_reg(ADDR_TOP_UPSETS, 0, "TOP_UPSETS");
    repeat (512) @(negedge clk);
    watch_data = 1;
    repeat (1024) @(negedge clk);
    check_reg(ADDR_STATUS, 32'h2, "STATUS");
    for (int i = 8; i < 24; i++) check_reg(12'(4 * i), 0, "slice counter");
    check_reg(ADDR_TOP_UPSETS, 0, "TOP_UPSETS");

    // Every flop known at the end
    ->netlist_probe.check;
    @(negedge clk);
    $display("flops at the end: %0d of %0d unknown", netlist_probe.unknown, netlist_probe.flops);
    $display("output samples taken: %0d", outputs_taken);
    if (netlist_probe.unknown != 0) fail($sformatf("%0d flops are unknown at the end", netlist_probe.unknown), 1);
    if (expected_flops < 0) fail("no +flops= count from the netlist", 1);
    else if (netlist_probe.flops != expected_flops)
      fail($sformatf("%0d flops reported, the netlist has %0d", netlist_probe.flops, expected_flops), 1);
    if (outputs_taken < 64) fail("fewer than 64 output samples were taken", 1);
    finish();
  end

  // The run takes about 8,000 cycles
  initial begin
    #(20000 * PERIOD_NS);
    finish("watchdog: the run did not finish in 20000 cycles");
  end

endmodule
