// Four-state reset and traffic on the pfb_slice netlist
`timescale 1ns / 1ps

module netlist_xstate_slice_tb;

  localparam real PERIOD_NS = 7.518;
  localparam int FRAME_CYCLES = 256;

  // The top holds a slice domain in reset as long as its own core reset, at
  // least 16 cycles. +reset_cycles=0 is a bad input that must fail.
  int reset_cycles = 16;
  int frames = 10;
  int expected_flops = -1;

  logic clk = 0;
  logic reset_n = 0;
  logic [23:0] smp_data = 0;
  logic smp_valid = 0;
  logic [15:0] coef_data = 0;
  logic coef_start = 0;
  logic chan_ready = 0;
  wire [31:0] chan_data[3];
  wire [3:0] chan_chan[3];
  wire [2:0] chan_valid;
  wire [2:0] chan_drop;
  wire [2:0] chan_upset;
  wire [5:0] scan_out;

  // The three domain copies of every input are equal, as the top sends them
  pfb_slice dut (
    .clk         (clk),
    .rst_a_n     (reset_n),
    .rst_b_n     (reset_n),
    .rst_c_n     (reset_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out),
    .smp_a_data  (smp_data),
    .smp_a_valid (smp_valid),
    .smp_b_data  (smp_data),
    .smp_b_valid (smp_valid),
    .smp_c_data  (smp_data),
    .smp_c_valid (smp_valid),
    .coef_a_data (coef_data),
    .coef_a_start(coef_start),
    .coef_b_data (coef_data),
    .coef_b_start(coef_start),
    .coef_c_data (coef_data),
    .coef_c_start(coef_start),
    .chan_a_data (chan_data[0]),
    .chan_a_chan (chan_chan[0]),
    .chan_a_valid(chan_valid[0]),
    .chan_a_ready(chan_ready),
    .chan_a_drop (chan_drop[0]),
    .chan_a_upset(chan_upset[0]),
    .chan_b_data (chan_data[1]),
    .chan_b_chan (chan_chan[1]),
    .chan_b_valid(chan_valid[1]),
    .chan_b_ready(chan_ready),
    .chan_b_drop (chan_drop[1]),
    .chan_b_upset(chan_upset[1]),
    .chan_c_data (chan_data[2]),
    .chan_c_chan (chan_chan[2]),
    .chan_c_valid(chan_valid[2]),
    .chan_c_ready(chan_ready),
    .chan_c_drop (chan_drop[2]),
    .chan_c_upset(chan_upset[2])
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

  // Outputs, at every falling edge from the release of the reset. Reduction
  // XOR is unknown when any bit is; Icarus 13 gets $isunknown of a
  // concatenation wrong.
  bit watch = 0;
  int words = 0;

  always @(negedge clk) begin
    if (watch) begin
      for (int x = 0; x < 3; x++) begin
        unknown_output(2 * x, ^{chan_valid[x], chan_drop[x], chan_upset[x]} === 1'bx,
                       $sformatf("unknown output in domain %0d: valid %b drop %b upset %b", x, chan_valid[x],
                                 chan_drop[x], chan_upset[x]));
        unknown_output(2 * x + 1, ^{chan_data[x], chan_chan[x]} === 1'bx,
                       $sformatf("unknown output in domain %0d: data %h chan %h (valid %b)", x, chan_data[x],
                                 chan_chan[x], chan_valid[x]));
        if (chan_upset[x] === 1'b1) fail($sformatf("domain %0d reports an upset", x));
      end
      unknown_output(6, ^scan_out === 1'bx, $sformatf("unknown output scan_out %b", scan_out));
      if (chan_valid[0] === 1'b1 && chan_ready === 1'b1) words++;
    end
  end

  // Traffic from the release on: one sample a slot at a phase that moves
  // around the slot, a coefficient every cycle, a start strobe every frame
  // and ready three cycles in four
  longint release_cycle = 0;

  always @(negedge clk) begin
    longint since;
    since = cycle - release_cycle;
    if (watch) begin
      smp_valid <= (since % 16) == ((since / 16) * 5 % 16);
      smp_data <= 24'(since * 40503 + 977);
      coef_data <= 16'(since * 7919 + 13);
      coef_start <= since >= 8 && ((since - 8) % FRAME_CYCLES) == 0;
      chan_ready <= (since % 4) != 3;
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("flops=%d", expected_flops));
    $display("reset held for %0d cycles, then %0d frames", reset_cycles, frames);

    repeat (reset_cycles) @(negedge clk);
    reset_n = 1;
    release_cycle = cycle;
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

    repeat (frames * FRAME_CYCLES) @(negedge clk);

    // Every flop known at the end
    ->netlist_probe.check;
    @(negedge clk);
    $display("flops at the end: %0d of %0d unknown", netlist_probe.unknown, netlist_probe.flops);
    $display("output words taken: %0d", words);
    if (netlist_probe.unknown != 0) fail($sformatf("%0d flops are unknown at the end", netlist_probe.unknown), 1);
    if (expected_flops < 0) fail("no +flops= count from the netlist", 1);
    else if (netlist_probe.flops != expected_flops)
      fail($sformatf("%0d flops reported, the netlist has %0d", netlist_probe.flops, expected_flops), 1);
    if (words < 16) fail($sformatf("only %0d output words were taken", words), 1);

    if (errors == 0) $display("XSTATE PASS");
    else $display("XSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
