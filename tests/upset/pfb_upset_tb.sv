// Upset injection and SRAM port collision testbench of pfb_top
module pfb_upset_tb;
  import pfb_tb_model::*;

  localparam real PERIOD_NS = 7.518;
  localparam int SLOT_RING = 512;
  localparam int CACHE_RING = 16;
  localparam int AXI_TIMEOUT = 600;

  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SCRUB_FIXES = 12'h010;
  localparam logic [11:0] ADDR_TOP_UPSETS = 12'h014;
  localparam logic [11:0] ADDR_SLICE_UPSETS = 12'h020;
  localparam logic [11:0] ADDR_MISSING = 12'h024;
  localparam logic [11:0] ADDR_EXTRA = 12'h028;
  localparam logic [11:0] ADDR_DROPPED = 12'h02C;
  localparam logic [11:0] ADDR_COEF = 12'h400;

  // Run options: +test=upset|ports, +inject=NAME, +double=1 hits a second
  // domain as well, +collide=1 moves one port B address onto a port A write
  string test_name = "upset";
  string inject = "none";
  bit double_hit = 0;
  bit collide = 0;
  int seed = 1;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic axi_phase;
  logic [23:0] sample_data[4];
  logic sample_valid[4];
  logic [31:0] out_data;
  logic [5:0] out_chan;
  logic out_valid;
  logic out_ready = 1;
  logic scan_en = 0;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [29:0] scan_out;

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
    .scan_en      (scan_en),
    .scan_clk     (1'b0),
    .scan_in      (30'd0),
    .scan_out     (scan_out)
  );

  bind pfb_sram_2p pfb_port_check u_port_check (.*);

  int axi_errors;
  int axi_writes_open;
  int axi_reads_open;

  pfb_tb_axi_check u_axi_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .axi_phase  (axi_phase),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .errors     (axi_errors),
    .writes_open(axi_writes_open),
    .reads_open (axi_reads_open)
  );

  // Errors and random numbers
  int errors = 0;
  int reset_splits = 0;
  int reset_releases = 0;
  int reset_upsets_seen = 0;

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish(input string why = "");
    if (why != "") fail(why);
    if (reset_releases == 0) fail("no slice reset release seen");
    if (test_name == "upset" && inject == "slice_resets" && reset_upsets_seen != 6)
      fail($sformatf("slice reset copies apart at %0d upset edges, expected 6", reset_upsets_seen));
    if (errors == 0 && axi_errors == 0) $display("UPSET PASS: %s %s", test_name, inject);
    else $display("UPSET FAIL: %s %s, %0d errors, %0d AXI errors", test_name, inject, errors, axi_errors);
    $finish;
  endfunction

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Clock and edge count. At a falling edge, cycle is the index of the last
  // rising edge and cycle + 1 that of the next.
  longint cycle = 0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  longint release_edge = 0;
  bit epoch_live = 0;

  function automatic longint frame_start(input int frame);
    return release_edge + 8 + 256 * longint'(frame);
  endfunction

  function automatic int frame_now();
    if (cycle < release_edge + 8) return -1;
    return int'((cycle - release_edge - 8) / 256);
  endfunction

  // Top frame cycle of the cycle that ends at the next rising edge
  function automatic int top_cycle();
    return int'((cycle - release_edge - 8) % 256);
  endfunction

  task automatic wait_frame(input int frame, input int offset = 0);
    while (cycle < frame_start(frame) + offset) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Sample feeds: one sample a slot, at a random phase
  bit feeds_on = 0;
  logic [23:0] slot_word[4][SLOT_RING];
  longint slot_tag[4][SLOT_RING];
  int slot_phase[4];

  function automatic void drive_feeds();
    longint next_edge = cycle + 1;
    for (int feed = 0; feed < 4; feed++) begin
      sample_valid[feed] = 0;
      sample_data[feed] = 24'(random32());
      if (epoch_live && feeds_on && next_edge >= release_edge + 9) begin
        longint position = next_edge - release_edge - 9;
        longint slot = position >> 4;
        int phase = int'(position & 15);
        int index = int'(slot % SLOT_RING);
        if (phase == 0) begin
          slot_phase[feed] = random_range(0, 15);
          slot_word[feed][index] = 24'(random32());
          slot_tag[feed][index] = slot;
        end
        if (slot_tag[feed][index] == slot && phase == slot_phase[feed]) begin
          sample_valid[feed] = 1;
          sample_data[feed] = slot_word[feed][index];
        end
      end
    end
  endfunction

  always @(negedge clk) drive_feeds();

  // Scoreboard: the bench's filter model on plan 0
  logic [15:0] image[256];
  bit sb_on = 0;
  bit drops_ok = 0;
  int next_frame[4][16];
  channel_word_t expect_cache[4][CACHE_RING][16];
  int expect_tag[4][CACHE_RING];
  int drops_seen[4];
  int received = 0;
  longint unsigned signature = 0;

  function automatic logic [23:0] history_word(input int feed, input int frame, input int branch);
    longint slot = longint'(frame) * 16 + branch;
    int index = int'(slot % SLOT_RING);
    if (frame < 0 || slot_tag[feed][index] != slot) begin
      fail($sformatf("history of feed %0d frame %0d branch %0d is not recorded", feed, frame, branch));
      return 0;
    end
    return slot_word[feed][index];
  endfunction

  function automatic channel_word_t expected(input int feed, input int frame, input int channel);
    int index = frame % CACHE_RING;
    if (expect_tag[feed][index] != frame) begin
      sample_word_t history[8][16];
      logic [15:0] taps[128];
      channel_word_t words[16];
      for (int t = 0; t < 8; t++)
        for (int p = 0; p < 16; p++) history[t][p] = history_word(feed, frame - t, p);
      for (int j = 0; j < 128; j++) taps[j] = image[j];
      frame_channels(history, taps, words);
      expect_cache[feed][index] = words;
      expect_tag[feed][index] = frame;
    end
    return expect_cache[feed][index][channel];
  endfunction

  function automatic void take_output(input logic [5:0] tag, input logic [31:0] data, input longint edge_index);
    int feed = tag[5:4];
    int channel = tag[3:0];
    int first = next_frame[feed][channel];
    int last = drops_ok ? first + 4 : first;
    signature = (signature ^ {edge_index[25:0], tag, data}) * 64'h0000_0100_0000_01B3;
    if (!sb_on) return;
    if (received == 0) note($sformatf("first output %h/%h at edge %0d", tag, data, edge_index));
    if ($isunknown({tag, data})) begin
      fail($sformatf("unknown output %h/%h", tag, data));
      return;
    end
    received++;
    for (int frame = first; frame <= last; frame++) begin
      if (edge_index <= frame_start(frame) + 257) break;
      if (expected(feed, frame, channel) == data) begin
        drops_seen[feed] += frame - first;
        next_frame[feed][channel] = frame + 1;
        return;
      end
    end
    fail($sformatf("feed %0d channel %0d frame %0d: got %h, the model gives %h", feed, channel, first, data,
                   expected(feed, first, channel)));
    next_frame[feed][channel] = first + 1;
  endfunction

  // Every frame up to last came out, or was dropped where drops are allowed
  function automatic void close_frames(input int last);
    for (int feed = 0; feed < 4; feed++)
      for (int channel = 0; channel < 16; channel++)
        if (next_frame[feed][channel] <= last) begin
          if (drops_ok) drops_seen[feed] += last + 1 - next_frame[feed][channel];
          else fail($sformatf("feed %0d channel %0d: frames %0d to %0d never came out", feed, channel,
                              next_frame[feed][channel], last));
          next_frame[feed][channel] = last + 1;
        end
  endfunction

  // Output stream
  int ready_pct = 85;
  int pause_length = 0;
  int pause_offset = 0;
  longint stall_from = -1;
  longint stall_to = -1;

  function automatic bit ready_at(input longint edge_index);
    if (edge_index >= stall_from && edge_index < stall_to) return 0;
    if (pause_length > 0 && ((edge_index - release_edge - pause_offset) % 256) < pause_length) return 0;
    return random_range(0, 99) < ready_pct;
  endfunction

  function automatic void drive_stream();
    longint next_edge = cycle + 1;
    bit ready = ready_at(next_edge);
    out_ready = ready;
    if (out_valid && ready) take_output(out_chan, out_data, next_edge);
  endfunction

  always @(negedge clk) drive_stream();

  // AXI master on clk, aligned to axi_phase
  bit axi_edge_last = 0;

  always @(posedge clk) axi_edge_last <= axi_phase;

  task automatic axi_align();
    while (!axi_edge_last) @(negedge clk);
  endtask

  task automatic axi_edge(inout int waited, input logic [11:0] addr);
    do begin
      @(negedge clk);
      waited++;
    end while (!axi_phase && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) finish($sformatf("AXI access to %h got no response", addr));
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    bit b_fire = 0;
    axi_align();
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
      axi_edge(waited, addr);
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      resp = s_axi_bresp;
      @(negedge clk);
      if (aw_fire) s_axi_awvalid = 0;
      if (w_fire) s_axi_wvalid = 0;
      if (b_fire && resp != 2'b00) fail($sformatf("write to %h answered %b", addr, resp));
    end
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;
    bit r_fire = 0;
    axi_align();
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    while (!r_fire) begin
      bit ar_fire;
      logic [1:0] resp;
      axi_edge(waited, addr);
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;
      resp = s_axi_rresp;
      data = s_axi_rdata;
      @(negedge clk);
      if (ar_fire) s_axi_arvalid = 0;
      if (r_fire && resp != 2'b00) fail($sformatf("read of %h answered %b", addr, resp));
    end
    s_axi_rready = 0;
  endtask

  // Counters: SCRUB_FIXES, TOP_UPSETS, then per slice SLICE_UPSETS, MISSING, EXTRA, DROPPED
  string counter_name[18];
  logic [31:0] counter_value[18];

  task automatic read_counters();
    axi_read(ADDR_SCRUB_FIXES, counter_value[0]);
    axi_read(ADDR_TOP_UPSETS, counter_value[1]);
    for (int s = 0; s < 4; s++) begin
      axi_read(ADDR_SLICE_UPSETS + 12'(16 * s), counter_value[2 + 4 * s]);
      axi_read(ADDR_MISSING + 12'(16 * s), counter_value[3 + 4 * s]);
      axi_read(ADDR_EXTRA + 12'(16 * s), counter_value[4 + 4 * s]);
      axi_read(ADDR_DROPPED + 12'(16 * s), counter_value[5 + 4 * s]);
    end
  endtask

  // Counters in moved must be above zero, or exactly their count where a case
  // knows it, the others zero, DROPPED what the scoreboard saw
  int exact_count[18] = '{default: -1};

  task automatic check_counters(input logic [17:0] moved, input string when);
    read_counters();
    for (int i = 0; i < 18; i++) begin
      int want = (i >= 5 && i % 4 == 1) ? drops_seen[(i - 5) / 4] : 0;
      if ($isunknown(counter_value[i])) fail($sformatf("%s is unknown %s", counter_name[i], when));
      else if (moved[i] && exact_count[i] >= 0 && counter_value[i] != exact_count[i])
        fail($sformatf("%s reads %0d %s, expected %0d", counter_name[i], counter_value[i], when, exact_count[i]));
      else if (moved[i] && counter_value[i] == 0) fail($sformatf("%s did not move %s", counter_name[i], when));
      else if (!moved[i] && counter_value[i] != want)
        fail($sformatf("%s reads %0d %s, expected %0d", counter_name[i], counter_value[i], when, want));
      if (moved[i]) note($sformatf("%s reads %0d %s", counter_name[i], counter_value[i], when));
    end
  endtask

  // Resets at their minimum length, the store loaded with plan 0 and a
  // different plan 1, then a core reset so that counting starts clean
  task automatic prelude();
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(16);
    rst_n = 1;
    axi_rst_n = 1;
    for (int w = 0; w < 256; w++) axi_write(ADDR_COEF + 12'(4 * w), {16'h0, image[w]});
    rst_n = 0;
    wait_cycles(16);
    rst_n = 1;
    release_edge = cycle + 1;
    epoch_live = 1;
    note($sformatf("store loaded; rst_n first sampled high at edge %0d", release_edge));
    feeds_on = 1;
    sb_on = 1;
  endtask

  // Injection. A copy is forced to the inverse of its value at a falling edge
  // and released at the next one, so it holds the wrong value across one
  // rising edge and keeps it until its register is next written.
  logic [17:0] moved_counters = 0;
  longint inject_edge = 0;
  bit flip_1;
  bit flip_2;

  task automatic hit_mac();
    flip_1 = !dut.u_slice_nw.u_domain_b.u_mac.accumulator_i_q[20];
    flip_2 = !dut.u_slice_nw.u_domain_c.u_mac.accumulator_i_q[20];
    force dut.u_slice_nw.u_domain_b.u_mac.accumulator_i_q[20] = flip_1;
    if (double_hit) force dut.u_slice_nw.u_domain_c.u_mac.accumulator_i_q[20] = flip_2;
    @(negedge clk);
    release dut.u_slice_nw.u_domain_b.u_mac.accumulator_i_q[20];
    release dut.u_slice_nw.u_domain_c.u_mac.accumulator_i_q[20];
  endtask

  task automatic hit_sequencer();
    flip_1 = !dut.u_slice_ne.u_domain_a.u_sequencer.cycle_q[4];
    flip_2 = !dut.u_slice_ne.u_domain_b.u_sequencer.cycle_q[4];
    force dut.u_slice_ne.u_domain_a.u_sequencer.cycle_q[4] = flip_1;
    if (double_hit) force dut.u_slice_ne.u_domain_b.u_sequencer.cycle_q[4] = flip_2;
    @(negedge clk);
    release dut.u_slice_ne.u_domain_a.u_sequencer.cycle_q[4];
    release dut.u_slice_ne.u_domain_b.u_sequencer.cycle_q[4];
  endtask

  task automatic hit_queue_head();
    flip_1 = !dut.u_slice_sw.u_domain_c.u_queue.g_entry[0].stored_q[20];
    flip_2 = !dut.u_slice_sw.u_domain_a.u_queue.g_entry[0].stored_q[20];
    force dut.u_slice_sw.u_domain_c.u_queue.g_entry[0].stored_q[20] = flip_1;
    if (double_hit) force dut.u_slice_sw.u_domain_a.u_queue.g_entry[0].stored_q[20] = flip_2;
    @(negedge clk);
    release dut.u_slice_sw.u_domain_c.u_queue.g_entry[0].stored_q[20];
    release dut.u_slice_sw.u_domain_a.u_queue.g_entry[0].stored_q[20];
  endtask

  // One idle entry in each domain, a different one in each, so every vote
  // stays right and each domain's gates are seen on their own
  bit flip_a;
  bit flip_b;

  task automatic hit_queue_idle();
    flip_a = !dut.u_slice_se.u_domain_a.u_queue.g_entry[1].stored_q[7];
    flip_b = !dut.u_slice_se.u_domain_b.u_queue.g_entry[2].stored_q[7];
    flip_1 = !dut.u_slice_se.u_domain_c.u_queue.g_entry[3].stored_q[7];
    flip_2 = !dut.u_slice_se.u_domain_a.u_queue.g_entry[3].stored_q[7];
    force dut.u_slice_se.u_domain_a.u_queue.g_entry[1].stored_q[7] = flip_a;
    force dut.u_slice_se.u_domain_b.u_queue.g_entry[2].stored_q[7] = flip_b;
    force dut.u_slice_se.u_domain_c.u_queue.g_entry[3].stored_q[7] = flip_1;
    if (double_hit) force dut.u_slice_se.u_domain_a.u_queue.g_entry[3].stored_q[7] = flip_2;
    @(negedge clk);
    release dut.u_slice_se.u_domain_a.u_queue.g_entry[1].stored_q[7];
    release dut.u_slice_se.u_domain_b.u_queue.g_entry[2].stored_q[7];
    release dut.u_slice_se.u_domain_c.u_queue.g_entry[3].stored_q[7];
    release dut.u_slice_se.u_domain_a.u_queue.g_entry[3].stored_q[7];
  endtask

  task automatic hit_plan();
    flip_1 = !dut.u_domain_b.u_sequencer.active_plan_q;
    flip_2 = !dut.u_domain_c.u_sequencer.active_plan_q;
    force dut.u_domain_b.u_sequencer.active_plan_q = flip_1;
    if (double_hit) force dut.u_domain_c.u_sequencer.active_plan_q = flip_2;
    @(negedge clk);
    release dut.u_domain_b.u_sequencer.active_plan_q;
    release dut.u_domain_c.u_sequencer.active_plan_q;
  endtask

  task automatic hit_control();
    flip_1 = !dut.u_domain_c.u_registers.control_plan_q;
    flip_2 = !dut.u_domain_a.u_registers.control_plan_q;
    force dut.u_domain_c.u_registers.control_plan_q = flip_1;
    if (double_hit) force dut.u_domain_a.u_registers.control_plan_q = flip_2;
    @(negedge clk);
    release dut.u_domain_c.u_registers.control_plan_q;
    release dut.u_domain_a.u_registers.control_plan_q;
  endtask

  task automatic hit_toggle();
    flip_1 = !dut.u_domain_a.u_axi_divider.toggle_q;
    flip_2 = !dut.u_domain_b.u_axi_divider.toggle_q;
    force dut.u_domain_a.u_axi_divider.toggle_q = flip_1;
    if (double_hit) force dut.u_domain_b.u_axi_divider.toggle_q = flip_2;
    @(negedge clk);
    release dut.u_domain_a.u_axi_divider.toggle_q;
    release dut.u_domain_b.u_axi_divider.toggle_q;
  endtask

  task automatic hit_scan_en();
    scan_en = 1;
    @(negedge clk);
    scan_en = 0;
  endtask

  // The idle entries are loaded only by the frame strobe, so each upset copy
  // must keep its wrong value up to the strobe's edge and lose it there
  function automatic logic [2:0] idle_copies_differ();
    return {dut.u_slice_se.u_domain_c.u_queue.g_entry[3].stored_q !=
            dut.u_slice_se.u_domain_b.u_queue.g_entry[3].stored_q,
            dut.u_slice_se.u_domain_b.u_queue.g_entry[2].stored_q !=
            dut.u_slice_se.u_domain_c.u_queue.g_entry[2].stored_q,
            dut.u_slice_se.u_domain_a.u_queue.g_entry[1].stored_q !=
            dut.u_slice_se.u_domain_b.u_queue.g_entry[1].stored_q};
  endfunction

  task automatic measure_idle_correction();
    int waited = 0;
    bit strobe;
    logic [2:0] differs;
    do begin
      strobe = dut.u_slice_se.u_domain_a.u_queue.frame_strobe;
      @(posedge clk);
      #1;
      waited++;
      differs = idle_copies_differ();
      if (!strobe && differs != 3'b111) begin
        fail($sformatf("idle queue copies (c, b, a) %b after %0d cycles, rewritten before the frame strobe", differs,
                       waited));
        return;
      end
    end while (!strobe && waited < 300);
    if (!strobe) fail($sformatf("no frame strobe %0d cycles after the upset", waited));
    else if (differs != 0)
      fail($sformatf("idle queue copies (c, b, a) %b still differ after the frame strobe", differs));
    else note($sformatf("idle queue copies corrected at the frame strobe, edge %0d, %0d edges after the upset", cycle,
                        cycle - inject_edge));
  endtask

  // Single-edge upsets. A copy is forced at a falling edge and released at
  // once; it keeps the wrong value until its register is written at the next
  // rising edge, so exactly one edge sees it.
  `define PFB_UPSET(path) \
    begin \
      flip_1 = !path; \
      force path = flip_1; \
      #1; \
      release path; \
    end

  `define PFB_DOMAINS(unit_path) \
    case (domain) \
      0: `PFB_UPSET(dut.u_domain_a.unit_path) \
      1: `PFB_UPSET(dut.u_domain_b.unit_path) \
      default: `PFB_UPSET(dut.u_domain_c.unit_path) \
    endcase

  string domain_name[3] = '{"a", "b", "c"};

  // Every domain increments its counters on the same ORed flags and voted
  // events, so the three copies of a counter agree at every edge
  int counter_splits = 0;

  always @(negedge clk) begin
    if (epoch_live && rst_n) begin
      for (int i = 0; i < pfb_top_pkg::COUNTERS; i++) begin
        if (dut.u_domain_a.u_registers.counter_q[i] !== dut.u_domain_b.u_registers.counter_q[i] ||
            dut.u_domain_a.u_registers.counter_q[i] !== dut.u_domain_c.u_registers.counter_q[i]) begin
          counter_splits++;
          if (counter_splits <= 4)
            fail($sformatf("copies of %s differ: %0d, %0d, %0d", counter_name[i],
                           dut.u_domain_a.u_registers.counter_q[i], dut.u_domain_b.u_registers.counter_q[i],
                           dut.u_domain_c.u_registers.counter_q[i]));
        end
      end
    end
  end

  // Reset copies
  // The glitch filters vote the three synchronised resets into step, so the
  // copies of each reset leave the top's reset blocks on the same edge. Only
  // a slice reset upset may set one copy apart, at the one edge that it acts
  // on, and the next edge must find the copies equal again.
  logic [2:0] slice_reset_last = 3'b000;

  function automatic bit copies_apart(input logic [2:0] copies);
    return copies != 3'b000 && copies != 3'b111;
  endfunction

  always @(posedge clk) begin
    logic [2:0] core;
    logic [2:0] axi;
    logic [2:0] slice;
    bit upset_edge;
    core = {dut.u_domain_c.core_reset, dut.u_domain_b.core_reset, dut.u_domain_a.core_reset};
    axi = {dut.u_domain_c.axi_reset, dut.u_domain_b.axi_reset, dut.u_domain_a.axi_reset};
    slice = ~{dut.u_slice_nw.rst_c_n, dut.u_slice_nw.rst_b_n, dut.u_slice_nw.rst_a_n};
    upset_edge = inject == "slice_resets" && cycle + 1 == inject_edge;
    if (copies_apart(slice) && upset_edge) reset_upsets_seen++;
    if (copies_apart(core) || copies_apart(axi) || (copies_apart(slice) && !upset_edge)) begin
      reset_splits++;
      if (reset_splits <= 4)
        fail($sformatf("reset copies apart at edge %0d: core %b, AXI %b, slice %b asserted (c, b, a)", cycle + 1,
                       core, axi, slice));
    end
    if (slice_reset_last != 0 && slice == 0) reset_releases++;
    slice_reset_last <= slice;
  end

  // Top: the plan latch, rewritten every cycle
  task automatic hit_top_plan(input int domain);
    `PFB_DOMAINS(u_sequencer.active_plan_q)
  endtask

  // Top: this domain's ready copy of slice "domain", in a cycle where it
  // takes the slice's head word. Only the slice votes it.
  task automatic hit_ready(input int domain);
    case (domain)
      0: begin
        while (!dut.u_domain_a.u_merge.chan_ready_q[0]) @(negedge clk);
        `PFB_UPSET(dut.u_domain_a.u_merge.chan_ready_q[0])
      end
      1: begin
        while (!dut.u_domain_b.u_merge.chan_ready_q[1]) @(negedge clk);
        `PFB_UPSET(dut.u_domain_b.u_merge.chan_ready_q[1])
      end
      default: begin
        while (!dut.u_domain_c.u_merge.chan_ready_q[2]) @(negedge clk);
        `PFB_UPSET(dut.u_domain_c.u_merge.chan_ready_q[2])
      end
    endcase
  endtask

  // Top: this domain's copy of one sample bit of feed "domain", which only
  // the slice votes
  task automatic hit_sample(input int domain);
    case (domain)
      0: begin
        while (!dut.u_domain_a.u_sample_capture.capture_valid_q[0]) @(negedge clk);
        `PFB_UPSET(dut.u_domain_a.u_sample_capture.capture_data_q[7])
      end
      1: begin
        while (!dut.u_domain_b.u_sample_capture.capture_valid_q[1]) @(negedge clk);
        `PFB_UPSET(dut.u_domain_b.u_sample_capture.capture_data_q[24 + 7])
      end
      default: begin
        while (!dut.u_domain_c.u_sample_capture.capture_valid_q[2]) @(negedge clk);
        `PFB_UPSET(dut.u_domain_c.u_sample_capture.capture_data_q[48 + 7])
      end
    endcase
  endtask

  // Top: the last core reset delay stage drives this domain's slice reset
  // directly, so its upset resets domain "domain" of every slice for one edge
  task automatic hit_slice_reset(input int domain);
    `PFB_DOMAINS(u_reset.core_delay_q[3])
  endtask

  // History word of input frame f - 3, slot 5: read within a frame and
  // rewritten only five frames later
  int corrupted_word[3] = '{-1, -1, -1};
  int history_reads[3] = '{0, 0, 0};

  task automatic hit_history(input int domain);
    int word = 16 * ((frame_now() + 5) % 8) + 5;
    corrupted_word[domain] = word;
    case (domain)
      0: dut.u_slice_nw.u_domain_a.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] ^= 32'h0000_0400;
      1: dut.u_slice_ne.u_domain_b.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] ^= 32'h0000_0400;
      default: dut.u_slice_sw.u_domain_c.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] ^= 32'h0000_0400;
    endcase
    note($sformatf("history word %0d of slice %0d domain %s corrupted", word, domain, domain_name[domain]));
  endtask

  // A capture copy counts only in the cycle that uses it, so each read of a
  // corrupted history word adds exactly one to SLICE_UPSETS, up to its rewrite
  `define PFB_HISTORY_READS(index, path) \
    if (corrupted_word[index] >= 0 && dut.path.u_sram.a_addr == 8'(corrupted_word[index])) begin \
      if (dut.path.u_sram.a_write) corrupted_word[index] = -1; \
      else if (dut.path.u_sram.a_read) history_reads[index]++; \
    end

  always @(posedge clk) begin
    `PFB_HISTORY_READS(0, u_slice_nw.u_domain_a)
    `PFB_HISTORY_READS(1, u_slice_ne.u_domain_b)
    `PFB_HISTORY_READS(2, u_slice_sw.u_domain_c)
  end

  // Store copies
  function automatic logic [15:0] store_copy(input int domain, input int word);
    case (domain)
      0: return dut.u_domain_a.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return dut.u_domain_b.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.u_domain_c.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  task automatic set_store_copy(input int domain, input int word, input logic [15:0] value);
    case (domain)
      0: dut.u_domain_a.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      1: dut.u_domain_b.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      default: dut.u_domain_c.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    endcase
  endtask

  function automatic bit store_holds(input int word, input logic [15:0] value);
    return store_copy(0, word) === value && store_copy(1, word) === value && store_copy(2, word) === value;
  endfunction

  // Plan 1 is never broadcast here, so only the scrubber and AXI touch its words
  task automatic wait_scrub_in_plan_1();
    while (dut.u_domain_a.u_coef_store.scrub_address_q < 8'd130 ||
           dut.u_domain_a.u_coef_store.scrub_address_q > 8'd240)
      @(negedge clk);
  endtask

  // Domain x's outputs of every slice, in port order
  `define PFB_SLICE_OUTPUTS(slice, x) \
    {dut.slice.chan_``x``_data, dut.slice.chan_``x``_chan, dut.slice.chan_``x``_valid, \
     dut.slice.chan_``x``_drop, dut.slice.chan_``x``_upset}

  function automatic logic [38:0] slice_outputs(input int slice, input int domain);
    case (3 * slice + domain)
      0: return `PFB_SLICE_OUTPUTS(u_slice_nw, a);
      1: return `PFB_SLICE_OUTPUTS(u_slice_nw, b);
      2: return `PFB_SLICE_OUTPUTS(u_slice_nw, c);
      3: return `PFB_SLICE_OUTPUTS(u_slice_ne, a);
      4: return `PFB_SLICE_OUTPUTS(u_slice_ne, b);
      5: return `PFB_SLICE_OUTPUTS(u_slice_ne, c);
      6: return `PFB_SLICE_OUTPUTS(u_slice_sw, a);
      7: return `PFB_SLICE_OUTPUTS(u_slice_sw, b);
      8: return `PFB_SLICE_OUTPUTS(u_slice_sw, c);
      9: return `PFB_SLICE_OUTPUTS(u_slice_se, a);
      10: return `PFB_SLICE_OUTPUTS(u_slice_se, b);
      default: return `PFB_SLICE_OUTPUTS(u_slice_se, c);
    endcase
  endfunction

  // Slice SW, domain x: no queue load other than the reset's in this cycle,
  // and a head entry that is not zero
  function automatic bit queue_quiet(input int domain);
    case (domain)
      0: return !dut.u_slice_sw.u_domain_a.u_queue.push_at_hold[0] && !dut.u_slice_sw.u_domain_a.u_queue.pop &&
                !dut.u_slice_sw.u_domain_a.u_queue.frame_strobe &&
                dut.u_slice_sw.u_domain_a.u_queue.g_entry[0].stored_q != 0;
      1: return !dut.u_slice_sw.u_domain_b.u_queue.push_at_hold[0] && !dut.u_slice_sw.u_domain_b.u_queue.pop &&
                !dut.u_slice_sw.u_domain_b.u_queue.frame_strobe &&
                dut.u_slice_sw.u_domain_b.u_queue.g_entry[0].stored_q != 0;
      default: return !dut.u_slice_sw.u_domain_c.u_queue.push_at_hold[0] && !dut.u_slice_sw.u_domain_c.u_queue.pop &&
                      !dut.u_slice_sw.u_domain_c.u_queue.frame_strobe &&
                      dut.u_slice_sw.u_domain_c.u_queue.g_entry[0].stored_q != 0;
    endcase
  endfunction

  // Slice NW, domain x: a result word is dropped at the coming edge
  function automatic bit deadline_now(input int domain);
    case (domain)
      0: return dut.u_slice_nw.u_domain_a.u_readout.deadline;
      1: return dut.u_slice_nw.u_domain_b.u_readout.deadline;
      default: return dut.u_slice_nw.u_domain_c.u_readout.deadline;
    endcase
  endfunction

  // A slice domain's outputs come from registers that its reset clears
  task automatic reset_one_domain(input int domain, input string when);
    inject_edge = cycle + 1;
    hit_slice_reset(domain);
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      if (slice_outputs(s, domain) !== 0)
        fail($sformatf("slice %0d domain %s outputs %h after its reset %s", s, domain_name[domain],
                       slice_outputs(s, domain), when));
    note($sformatf("slice domain %s reset across edge %0d %s", domain_name[domain], inject_edge, when));
  endtask

  task automatic test_slice_resets();
    drops_ok = 1;
    for (int domain = 0; domain < 3; domain++) begin
      int waited = 0;
      wait_cycles(random_range(20, 120));
      while (!queue_quiet(domain)) @(negedge clk);
      reset_one_domain(domain, "at a quiet queue");

      // A stall past the readout deadline makes drops
      wait_cycles(random_range(20, 120));
      stall_from = cycle + 1;
      stall_to = cycle + 700;
      while (!deadline_now(domain) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 1000) fail("no readout deadline in the stall");
      else reset_one_domain(domain, "at a readout deadline");
      while (cycle < stall_to + 50) @(negedge clk);
    end
  endtask

  // One copy of a store word is corrupted ahead of the scrubber, which must
  // rewrite it and count it once
  task automatic test_store_word();
    logic [31:0] fixes;
    logic [31:0] data;
    int word;
    int waited = 0;
    wait_scrub_in_plan_1();
    word = int'(dut.u_domain_a.u_coef_store.scrub_address_q) + 4;
    set_store_copy(1, word, image[word] ^ 16'h0100);
    inject_edge = cycle + 1;
    note($sformatf("store word %0d copy b corrupted", word));
    while (!store_holds(word, image[word]) && waited < 16 * 8) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 16 * 8) fail($sformatf("store word %0d copy b not corrected after %0d cycles", word, waited));
    else note($sformatf("store word %0d corrected %0d cycles after the upset", word, waited));
    axi_read(ADDR_SCRUB_FIXES, fixes);
    if (fixes !== 1) fail($sformatf("SCRUB_FIXES reads %0d after one corrected word", fixes));
    axi_read(ADDR_COEF + 12'(4 * word), data);
    if (data !== {16'h0, image[word]}) fail($sformatf("COEF[%0d] reads %h, loaded %h", word, data, image[word]));
  endtask

  // Three different copies of a store word, then an AXI write of it that
  // reaches the store in the slot whose scrub read visits that word
  int watch_word = -1;
  longint watch_write_edge = -1;
  longint watch_read_edge = -1;

  always @(posedge clk) begin
    if (watch_word >= 0 && dut.u_domain_a.u_sram.addr == 8'(watch_word)) begin
      if (dut.u_domain_a.u_sram.write) begin
        watch_write_edge = cycle + 1;
        watch_read_edge = -1;
      end else if (dut.u_domain_a.u_sram.read && watch_write_edge >= 0 && watch_read_edge < 0) begin
        watch_read_edge = cycle + 1;
      end
    end
  end

  task automatic test_store_write();
    logic [15:0] value = 16'(random32());
    logic [31:0] data;
    int word;
    wait_scrub_in_plan_1();

    // At phase 9 the scrub address holds the word of this slot, and the write
    // will be served at phase 8 of the next
    while ((top_cycle() & 15) != 9) @(negedge clk);
    word = int'(dut.u_domain_a.u_coef_store.scrub_address_q) + 1;
    set_store_copy(0, word, image[word] ^ 16'h0003);
    set_store_copy(1, word, image[word] ^ 16'h0005);
    set_store_copy(2, word, image[word] ^ 16'h0006);
    if (value == image[word] ^ 16'h0007) value ^= 16'h8000;
    watch_word = word;
    inject_edge = cycle + 1;
    note($sformatf("store word %0d: three different copies, then a write of %h", word, value));
    axi_write(ADDR_COEF + 12'(4 * word), {16'h0, value});
    image[word] = value;
    if (!store_holds(word, value))
      fail($sformatf("store word %0d holds %h, %h, %h after the write of %h", word, store_copy(0, word),
                     store_copy(1, word), store_copy(2, word), value));

    // One full sweep of the scrubber
    wait_cycles(4096 + 64);
    if (watch_write_edge < 0 || watch_read_edge < 0 || watch_read_edge - watch_write_edge > 7)
      fail($sformatf("the write (edge %0d) and the scrub read (edge %0d) were not in one slot", watch_write_edge,
                     watch_read_edge));
    else note($sformatf("write at edge %0d, scrub read at edge %0d", watch_write_edge, watch_read_edge));
    if (!store_holds(word, value))
      fail($sformatf("store word %0d holds %h, %h, %h a sweep after the write of %h", word, store_copy(0, word),
                     store_copy(1, word), store_copy(2, word), value));
    axi_read(ADDR_COEF + 12'(4 * word), data);
    if (data !== {16'h0, value}) fail($sformatf("COEF[%0d] reads %h, written %h", word, data, value));
    watch_word = -1;
  endtask

  // An upset in each top domain in turn counts exactly one cycle. The ready
  // copy of slice s is counted once by the top and once by the slice, whose
  // three domains must still pop together.
  task automatic test_top_domains();
    logic [31:0] upsets_before;
    logic [31:0] upsets_after;
    logic [31:0] slice_before;
    logic [31:0] slice_after;
    for (int domain = 0; domain < 3; domain++) begin
      axi_read(ADDR_TOP_UPSETS, upsets_before);
      wait_cycles(random_range(10, 60));
      inject_edge = cycle + 1;
      hit_top_plan(domain);
      wait_cycles(8);
      axi_read(ADDR_TOP_UPSETS, upsets_after);
      if (upsets_after !== upsets_before + 1)
        fail($sformatf("TOP_UPSETS went from %0d to %0d for one upset in domain %s", upsets_before, upsets_after,
                       domain_name[domain]));
      else note($sformatf("upset in top domain %s across edge %0d counted once", domain_name[domain], inject_edge));

      axi_read(ADDR_TOP_UPSETS, upsets_before);
      axi_read(ADDR_SLICE_UPSETS + 12'(16 * domain), slice_before);
      wait_cycles(random_range(10, 60));
      hit_ready(domain);
      inject_edge = cycle + 1;
      wait_cycles(8);
      axi_read(ADDR_TOP_UPSETS, upsets_after);
      axi_read(ADDR_SLICE_UPSETS + 12'(16 * domain), slice_after);
      if (upsets_after !== upsets_before + 1 || slice_after !== slice_before + 1)
        fail($sformatf("ready copy of slice %0d in domain %s: TOP_UPSETS went from %0d to %0d, %s from %0d to %0d",
                       domain, domain_name[domain], upsets_before, upsets_after, counter_name[2 + 4 * domain],
                       slice_before, slice_after));
      else note($sformatf("ready copy of slice %0d in top domain %s across edge %0d counted once by each", domain,
                          domain_name[domain], inject_edge));
    end
  endtask

  // Reset synchroniser stages of the three domains, as (c, b, a)
  function automatic logic [2:0] sync_stages(input bit core, input bit second);
    logic [5:0] core_stages = {dut.u_domain_c.u_reset.u_core_sync.q, dut.u_domain_b.u_reset.u_core_sync.q,
                               dut.u_domain_a.u_reset.u_core_sync.q, dut.u_domain_c.u_reset.u_core_sync.stage_1,
                               dut.u_domain_b.u_reset.u_core_sync.stage_1, dut.u_domain_a.u_reset.u_core_sync.stage_1};
    logic [5:0] axi_stages = {dut.u_domain_c.u_reset.u_axi_sync.q, dut.u_domain_b.u_reset.u_axi_sync.q,
                              dut.u_domain_a.u_reset.u_axi_sync.q, dut.u_domain_c.u_reset.u_axi_sync.stage_1,
                              dut.u_domain_b.u_reset.u_axi_sync.stage_1, dut.u_domain_a.u_reset.u_axi_sync.stage_1};
    logic [5:0] stages = core ? core_stages : axi_stages;
    return second ? stages[5:3] : stages[2:0];
  endfunction

  `define PFB_FIRST_STAGE(domain_path) \
    if (core) force dut.domain_path.u_reset.u_core_sync.stage_1 = split_level; \
    else force dut.domain_path.u_reset.u_axi_sync.stage_1 = split_level;

  `define PFB_RELEASE_STAGE(domain_path) \
    begin \
      release dut.domain_path.u_reset.u_core_sync.stage_1; \
      release dut.domain_path.u_reset.u_axi_sync.stage_1; \
    end

  // A reset input edge that domain "leader" resolves one core edge before the
  // other two. The input changes at a falling edge, so the others take it at
  // the next rising edge, and the leader's first stage is forced to the new
  // level at that falling edge, as if it had resolved it an edge earlier. The
  // three stages are checked on both sides of the split, so a force that did
  // not act fails the case.
  bit split_level;
  longint split_edge = 0;

  task automatic split_reset_edge(input bit core, input int leader, input bit level);
    string name = core ? "rst_n" : "axi_rst_n";
    string edge_name = level ? "release" : "assertion";
    logic [2:0] old_level = level ? 3'b000 : 3'b111;
    logic [2:0] split = old_level ^ (3'b001 << leader);
    logic [2:0] first;
    logic [2:0] second;
    bit led;

    first = sync_stages(core, 0);
    second = sync_stages(core, 1);
    if (first !== old_level || second !== old_level)
      fail($sformatf("%s synchroniser stages (c, b, a) %b, %b before the split edge", name, first, second));
    split_edge = cycle + 1;
    split_level = level;
    if (core) rst_n = level;
    else axi_rst_n = level;
    case (leader)
      0: `PFB_FIRST_STAGE(u_domain_a)
      1: `PFB_FIRST_STAGE(u_domain_b)
      default: `PFB_FIRST_STAGE(u_domain_c)
    endcase
    #1;
    first = sync_stages(core, 0);
    @(negedge clk);
    case (leader)
      0: `PFB_RELEASE_STAGE(u_domain_a)
      1: `PFB_RELEASE_STAGE(u_domain_b)
      default: `PFB_RELEASE_STAGE(u_domain_c)
    endcase
    second = sync_stages(core, 1);
    led = first === split && second === split;
    if (!led)
      fail($sformatf("%s %s: first stages (c, b, a) %b before edge %0d and second stages %b after it, expected %b",
                     name, edge_name, first, split_edge, second, split));
    first = sync_stages(core, 0);
    @(negedge clk);
    second = sync_stages(core, 1);
    if (first !== ~old_level || second !== ~old_level)
      fail($sformatf("%s %s: stages (c, b, a) %b, %b one edge after the split, expected %b", name, edge_name,
                     first, second, ~old_level));
    else if (led)
      note($sformatf("%s %s split: domain %s took it at edge %0d, the other two at edge %0d", name, edge_name,
                     domain_name[leader], split_edge - 1, split_edge));
  endtask

  // An AXI reset leaves the counters alone, so a split edge must not count
  task automatic test_axi_reset_split();
    logic [31:0] upsets;
    wait_cycles(random_range(10, 40));
    axi_rst_n = 0;
    wait_cycles(20);
    split_reset_edge(0, 0, 1);
    inject_edge = split_edge;
    wait_cycles(30);
    axi_read(ADDR_TOP_UPSETS, upsets);
    if (upsets !== 0) fail($sformatf("TOP_UPSETS reads %0d after a split axi_rst_n release", upsets));
    else note("TOP_UPSETS reads 0 after a split axi_rst_n release");

    wait_cycles(random_range(10, 40));
    split_reset_edge(0, 0, 0);
    wait_cycles(20);
    split_reset_edge(0, 2, 1);
    wait_cycles(30);
    axi_read(ADDR_TOP_UPSETS, upsets);
    if (upsets !== 0) fail($sformatf("TOP_UPSETS reads %0d after a split axi_rst_n assertion and release", upsets));
    else note("TOP_UPSETS reads 0 after a split axi_rst_n assertion and release");
  endtask

  // The core reset clears the counters, so a count between the split
  // assertion and the reset is never seen by an AXI read. Domain a's copy of
  // TOP_UPSETS is watched instead.
  bit core_split_watch = 0;
  logic [31:0] core_split_base;
  logic [31:0] core_split_peak;

  always @(negedge clk)
    if (core_split_watch && dut.u_domain_a.u_registers.counter_q[1] > core_split_peak)
      core_split_peak = dut.u_domain_a.u_registers.counter_q[1];

  task automatic test_core_reset_split();
    int last;
    sb_on = 0;
    feeds_on = 0;
    wait_cycles(300);
    axi_read(ADDR_TOP_UPSETS, core_split_base);
    core_split_peak = core_split_base;
    core_split_watch = 1;
    split_reset_edge(1, 0, 0);
    wait_cycles(8);
    core_split_watch = 0;
    if (core_split_peak != core_split_base)
      fail($sformatf("TOP_UPSETS copy a went from %0d to %0d before the core reset cleared it", core_split_base,
                     core_split_peak));
    wait_cycles(12);

    // Frame cycle 0 follows the two domains that take the release last
    for (int feed = 0; feed < 4; feed++) begin
      drops_seen[feed] = 0;
      for (int i = 0; i < SLOT_RING; i++) slot_tag[feed][i] = -1;
      for (int i = 0; i < CACHE_RING; i++) expect_tag[feed][i] = -1;
      for (int channel = 0; channel < 16; channel++) next_frame[feed][channel] = 7;
    end
    received = 0;
    split_reset_edge(1, 1, 1);
    release_edge = split_edge;
    note($sformatf("rst_n first sampled high at edge %0d", release_edge));
    feeds_on = 1;
    sb_on = 1;
    wait_frame(9);
    last = frame_now() + 2;
    wait_frame(last + 4);
    close_frames(last);
    check_counters(0, "after the split rst_n assertion and release");
    if (received + drops_seen[0] + drops_seen[1] + drops_seen[2] + drops_seen[3] < 64 * (last - 6))
      fail($sformatf("only %0d samples received after the core reset", received));
    $display("checked %0d output samples after the core reset, frames 7 to %0d", received, last);
  endtask

  // Each slice votes its sample input and its SRAM reads: one domain of one
  // slice is hit in each, slice s in domain s
  task automatic test_slice_inputs(input bit history);
    for (int domain = 0; domain < 3; domain++) begin
      wait_cycles(random_range(10, 200));
      if (history) begin
        inject_edge = cycle + 1;
        hit_history(domain);
      end else begin
        hit_sample(domain);
        inject_edge = cycle + 1;
        note($sformatf("sample copy of feed %0d in domain %s hit at edge %0d", domain, domain_name[domain],
                       inject_edge));
      end
    end
  endtask

  // AXI reads across the injection, so the divider cases see transfers in flight
  bit status_done = 0;

  task automatic read_status_loop(input int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      axi_read(ADDR_STATUS, data);
      if (data !== 32'h2) fail($sformatf("STATUS reads %h during the injection", data));
    end
    status_done = 1;
  endtask

  task automatic test_upset();
    int last;
    prelude();
    wait_frame(9);
    axi_write(ADDR_COMMAND, 32'h2);
    check_counters(0, "after the clear");

    case (inject)
      "mac": moved_counters[2] = 1;
      "sequencer": moved_counters[6] = 1;
      "queue_idle": moved_counters[14] = 1;
      "plan", "control", "toggle_high", "toggle_low": moved_counters[1] = 1;
      "scan_en", "none", "store_write", "reset_split": moved_counters = 0;
      "store_word": moved_counters[1:0] = 2'b11;
      "top_domains": moved_counters = 18'h00446;
      "samples", "history": moved_counters = 18'h00444;
      "slice_resets": moved_counters = 18'h04446;
      // The head entry drives the slice output, which the top's merge voter also sees
      "queue_head": moved_counters = 18'b100_0000_0010;
      default: finish({"unknown injection ", inject});
    endcase

    wait_frame(frame_now() + 1);
    fork
      read_status_loop(6);
      begin
        wait_cycles(20);
        case (inject)
          "mac": begin
            // Slice phase 8, while the taps are summed
            while ((top_cycle() & 15) != 9) @(negedge clk);
            inject_edge = cycle + 1;
            hit_mac();
          end
          "sequencer": begin
            inject_edge = cycle + 1;
            hit_sequencer();
          end
          "queue_head": begin
            wait_frame(frame_now() + 1, 170);
            while (!dut.u_slice_sw.u_domain_c.u_queue.valid_q[0]) @(negedge clk);
            inject_edge = cycle + 1;
            hit_queue_head();
          end
          // A scan_en pulse while the copies differ must open no clock gate
          // in functional mode
          "queue_idle": begin
            wait_frame(frame_now() + 1, 248);
            if (dut.u_slice_se.u_domain_c.u_queue.valid_q != 0) fail("queue not empty at the idle injection");
            inject_edge = cycle + 1;
            hit_queue_idle();
            hit_scan_en();
            measure_idle_correction();
          end
          "plan": begin
            inject_edge = cycle + 1;
            hit_plan();
          end
          "control": begin
            inject_edge = cycle + 1;
            hit_control();
          end
          "toggle_high", "toggle_low": begin
            while (axi_phase != (inject == "toggle_high")) @(negedge clk);
            inject_edge = cycle + 1;
            hit_toggle();
          end
          "scan_en": begin
            inject_edge = cycle + 1;
            hit_scan_en();
          end
          // These make their own AXI accesses, after the status reads
          "store_word": begin
            wait (status_done);
            test_store_word();
          end
          "store_write": begin
            wait (status_done);
            test_store_write();
          end
          "top_domains": begin
            wait (status_done);
            test_top_domains();
          end
          "reset_split": begin
            wait (status_done);
            test_axi_reset_split();
          end
          "samples": test_slice_inputs(0);
          "history": test_slice_inputs(1);
          "slice_resets": test_slice_resets();
          default: inject_edge = cycle + 1;
        endcase
        note($sformatf("%s in %0d domains across edge %0d, top frame cycle %0d", inject, double_hit ? 2 : 1,
                       inject_edge, (inject_edge - release_edge - 9) % 256));
      end
    join

    last = frame_now() + 2;
    wait_frame(last + 4);
    close_frames(last);
    if (inject == "samples" || inject == "top_domains")
      for (int s = 0; s < 3; s++) exact_count[2 + 4 * s] = 1;
    if (inject == "top_domains") exact_count[1] = 6;

    // The corrupted word is in the inactive plan, so only the scrub read
    // uses it, and only that read's capture compare out-votes a copy
    if (inject == "store_word") begin
      exact_count[0] = 1;
      exact_count[1] = 1;
    end
    if (inject == "history") begin
      for (int s = 0; s < 3; s++) begin
        if (corrupted_word[s] >= 0) fail($sformatf("history word of slice %0d not rewritten in the run", s));
        exact_count[2 + 4 * s] = history_reads[s];
        note($sformatf("slice %0d read its corrupted history word %0d times", s, history_reads[s]));
      end
    end
    check_counters(moved_counters, "after the injection");
    if (received + drops_seen[0] + drops_seen[1] + drops_seen[2] + drops_seen[3] < 64 * (last - 6))
      fail($sformatf("only %0d samples received", received));
    $display("checked %0d output samples, frames 7 to %0d", received, last);
    $display("SIGNATURE %h", signature);
    if (inject == "reset_split") test_core_reset_split();
  endtask

  // Heavy backpressure for the port check, with stalls that end on the
  // cycle of a rewrite
  int port_collisions;
  int port_exposures;

  `define PFB_PORT_SUM(slice, domain) \
    port_collisions += dut.slice.domain.u_sram.u_port_check.collisions; \
    port_exposures += dut.slice.domain.u_sram.u_port_check.exposures;

  task automatic test_ports();
    int last;
    prelude();
    wait_frame(8);

    // 72% of the 106 cycles outside the pause is about 30% of the frame
    note("About 30% of cycles ready, one 150-cycle pause a frame");
    pause_offset = random_range(0, 255);
    pause_length = 150;
    ready_pct = 72;
    wait_frame(frame_now() + 6);
    pause_length = 0;

    // Word k of a frame is rewritten at slice slot k+1, phase 15, which is top
    // frame cycle 16k+32
    note("160-cycle stalls that end within a cycle of the rewrite of word k");
    ready_pct = 100;
    for (int k = 0; k < 16; k += 3) begin
      wait_frame(frame_now() + 2);
      stall_to = frame_start(frame_now() + 1) + 16 * k + 31 + k % 4;
      stall_from = stall_to - 160;
    end
    wait_frame(frame_now() + 3);

    if (collide) fork
      begin
        while (!(dut.u_slice_nw.u_domain_a.u_sram.a_write &&
                 (dut.u_slice_nw.u_domain_a.u_sram.b_read || dut.u_slice_nw.u_domain_a.u_sram.b_write)))
          @(negedge clk);
        note("port B address of slice 0 domain a forced onto the port A write");
        force dut.u_slice_nw.u_domain_a.u_sram.b_addr = dut.u_slice_nw.u_domain_a.u_sram.a_addr;
        @(negedge clk);
        release dut.u_slice_nw.u_domain_a.u_sram.b_addr;
      end
    join_none

    note("Stalls past the deadline, ending within a cycle of a rewrite");
    drops_ok = 1;
    ready_pct = 30;
    for (int k = 0; k < 4; k++) begin
      wait_frame(frame_now() + 3);
      stall_from = frame_start(frame_now()) + random_range(0, 255);
      stall_to = frame_start(frame_now() + 2) + 16 * k + 31 + random_range(0, 2);
    end
    wait_frame(frame_now() + 3);
    ready_pct = 100;
    last = frame_now() + 1;
    wait_frame(last + 4);
    close_frames(last);
    check_counters(0, "after the backpressure run");

    port_collisions = 0;
    port_exposures = 0;
    `PFB_PORT_SUM(u_slice_nw, u_domain_a)
    `PFB_PORT_SUM(u_slice_nw, u_domain_b)
    `PFB_PORT_SUM(u_slice_nw, u_domain_c)
    `PFB_PORT_SUM(u_slice_ne, u_domain_a)
    `PFB_PORT_SUM(u_slice_ne, u_domain_b)
    `PFB_PORT_SUM(u_slice_ne, u_domain_c)
    `PFB_PORT_SUM(u_slice_sw, u_domain_a)
    `PFB_PORT_SUM(u_slice_sw, u_domain_b)
    `PFB_PORT_SUM(u_slice_sw, u_domain_c)
    `PFB_PORT_SUM(u_slice_se, u_domain_a)
    `PFB_PORT_SUM(u_slice_se, u_domain_b)
    `PFB_PORT_SUM(u_slice_se, u_domain_c)
    $display("checked %0d output samples, frames 7 to %0d, %0d dropped", received, last,
             drops_seen[0] + drops_seen[1] + drops_seen[2] + drops_seen[3]);
    $display("port check: %0d cycles with a write beside an access on the other port, %0d on one word",
             port_exposures, port_collisions);
    if (port_exposures == 0) fail("the port check saw no write beside an access, so it checked nothing");
    if (port_collisions != 0) fail($sformatf("%0d same-word accesses of the two ports", port_collisions));
  endtask

  // The slowest case takes about 16,000 cycles
  initial begin
    #(40000 * PERIOD_NS);
    finish("watchdog: the run did not finish in 40000 cycles");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("double=%d", double_hit));
    void'($value$plusargs("collide=%d", collide));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    repeat (4) void'(random32());
    for (int w = 0; w < 256; w++) image[w] = 16'(random32());
    for (int feed = 0; feed < 4; feed++) begin
      sample_valid[feed] = 0;
      sample_data[feed] = 0;
      drops_seen[feed] = 0;
      for (int i = 0; i < SLOT_RING; i++) slot_tag[feed][i] = -1;
      for (int i = 0; i < CACHE_RING; i++) expect_tag[feed][i] = -1;
      for (int channel = 0; channel < 16; channel++) next_frame[feed][channel] = 7;
    end
    counter_name[0] = "SCRUB_FIXES";
    counter_name[1] = "TOP_UPSETS";
    for (int s = 0; s < 4; s++) begin
      counter_name[2 + 4 * s] = $sformatf("SLICE_UPSETS[%0d]", s);
      counter_name[3 + 4 * s] = $sformatf("MISSING[%0d]", s);
      counter_name[4 + 4 * s] = $sformatf("EXTRA[%0d]", s);
      counter_name[5 + 4 * s] = $sformatf("DROPPED[%0d]", s);
    end
    $display("test %s, injection %s in %0d domains, seed %0d", test_name, inject, double_hit ? 2 : 1, seed);
    case (test_name)
      "upset": test_upset();
      "ports": test_ports();
      default: finish({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
