// AXI port checks of pfb_top: divider phase, handshakes and behaviour around resets
module pfb_tb_axi_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        axi_phase,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors,
  output int          writes_open,
  output int          reads_open
);

  // Edges are counted as the testbench counts them: a reset input driven at a
  // falling edge is first sampled at the rising edge that follows.
  localparam int CORE_IN_RESET_FROM = 9;
  localparam int CORE_IN_RESET_UNTIL = 4;
  localparam int CORE_READY_BY = 18;
  localparam int AXI_READY_BY = 10;
  localparam int AXI_CLEARED_FROM = 8;

  longint cycle = 0;
  int core_low;
  int core_high;
  int core_last_low;
  int axi_low;
  int axi_high;
  int axi_last_low;
  int axi_up;
  bit last_phase;
  bit core_ready_seen;
  bit axi_awready_seen;
  bit axi_wready_seen;
  bit axi_arready_seen;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  logic [40:0] last_outputs;
  bit b_pending;
  bit r_pending;
  logic [1:0] b_held;
  logic [33:0] r_held;

  // The bench starts in reset, and the port is judged only once the reset
  // has acted: until then the flops hold their power-up values.
  initial begin
    errors = 0;
    core_low = 0;
    core_high = 0;
    core_last_low = 0;
    axi_low = 2;
    axi_high = 0;
    axi_last_low = 0;
    axi_up = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_pending = 0;
    r_pending = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: AXI: %s", cycle, message);
  endfunction

  assign writes_open = ((aw_count < w_count) ? aw_count : w_count) - b_count;
  assign reads_open = ar_count - r_count;

  // Values are read before the edge updates them
  always @(posedge clk) begin
    logic [40:0] outputs;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    cycle++;

    // Reset run lengths
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) core_last_low = core_low;
      core_low = 0;
      core_high++;
    end
    if (!axi_rst_n) begin
      axi_low++;
      axi_high = 0;
    end else begin
      if (axi_low > 0) begin
        axi_last_low = axi_low;
        axi_awready_seen = 0;
        axi_wready_seen = 0;
        axi_arready_seen = 0;
      end
      axi_low = 0;
      axi_high++;
    end
    if (core_high == 1) core_ready_seen = 0;

    // A single low sample resets nothing, so checks go on through it
    if (axi_low >= 2) axi_up = 0;
    else axi_up++;

    outputs = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};
    aw_fire = axi_phase && awvalid && awready;
    w_fire = axi_phase && wvalid && wready;
    b_fire = axi_phase && bvalid && bready;
    ar_fire = axi_phase && arvalid && arready;
    r_fire = axi_phase && rvalid && rready;

    if (axi_low >= AXI_CLEARED_FROM) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_pending = 0;
      r_pending = 0;
      if (bvalid || rvalid) fail("BVALID or RVALID held through the AXI reset");
    end

    if (axi_up > 0) begin
      // Phase alternates once the divider runs
      if (axi_up > AXI_READY_BY && axi_phase == last_phase)
        fail($sformatf("axi_phase did not alternate (%0d twice)", axi_phase));

      // Slave outputs move only at axi_clk edges
      if (axi_up > AXI_READY_BY + 1 && !last_phase && outputs != last_outputs)
        fail($sformatf("slave outputs changed at a core edge that axi_phase did not mark (%h to %h)",
                       last_outputs, outputs));

      // READY after the AXI reset
      if (awready) axi_awready_seen = 1;
      if (wready) axi_wready_seen = 1;
      if (arready) axi_arready_seen = 1;
      if (aw_fire) axi_awready_seen = 1;
      if (w_fire) axi_wready_seen = 1;
      if (ar_fire) axi_arready_seen = 1;
      if (axi_high == AXI_READY_BY && axi_last_low >= 16 && rst_n && core_high > CORE_READY_BY &&
          !(axi_awready_seen && axi_wready_seen && axi_arready_seen))
        fail("AWREADY, WREADY and ARREADY not all up within 4 axi_clk edges of the AXI reset");

      // No address while the core is in reset
      if ((aw_fire || ar_fire) && (core_low >= CORE_IN_RESET_FROM ||
          (core_high > 0 && core_high <= CORE_IN_RESET_UNTIL && core_last_low >= CORE_IN_RESET_FROM)))
        fail("address accepted while the core is in reset");

      // READY after the core reset
      if (rst_n && (awready && arready || aw_fire || ar_fire)) core_ready_seen = 1;
      if (rst_n && core_high == CORE_READY_BY && core_last_low >= 16 && axi_up > CORE_READY_BY && !core_ready_seen)
        fail("AWREADY and ARREADY not up within 4 axi_clk edges of the core leaving reset");

      // Responses: one per accepted transfer, held until taken
      if (axi_phase) begin
        if (b_pending && !(bvalid && bresp == b_held)) fail("BVALID or BRESP changed before BREADY");
        if (r_pending && !(rvalid && {rresp, rdata} == r_held)) fail("RVALID, RRESP or RDATA changed before RREADY");
        if (aw_fire) aw_count++;
        if (w_fire) w_count++;
        if (ar_fire) ar_count++;
        if (bvalid && ((aw_count < w_count) ? aw_count : w_count) - b_count <= 0 && !aw_fire && !w_fire)
          fail("BVALID without an accepted write");
        if (rvalid && ar_count - r_count <= 0 && !ar_fire) fail("RVALID without an accepted read");
        if (b_fire) b_count++;
        if (r_fire) r_count++;
        b_pending = bvalid && !bready;
        r_pending = rvalid && !rready;
        b_held = bresp;
        r_held = {rresp, rdata};
      end
    end

    last_phase = axi_phase;
    last_outputs = outputs;
  end

endmodule
