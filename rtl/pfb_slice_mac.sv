// Filter multiply-accumulate of one slice domain.
// For the branch of the current slot we read taps 0 to 7 from the history at
// phases 1 to 8, multiply each by its coefficient and sum in 32-bit
// accumulators for I and Q. The rounded and saturated branch result is written
// to the FFT buffer at phase 15. Taps from before the first input frame after
// reset are not read and count as zero, so no word that reset left undefined
// reaches the datapath.
module pfb_slice_mac
  import pfb_pkg::*;
#(
  localparam int PRODUCT_BITS = (PIPE_STAGES == 13) ? 186 : 56,
  localparam int STATE_BITS = 152 + PRODUCT_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           coefficient,
  input  logic [23:0]           capture,
  input  logic [7:0]            cycle,
  input  logic [3:0]            frame_count,
  input  logic [2:0]            branch_frame,
  input  logic [STATE_BITS-1:0] peer_1_state,
  input  logic [STATE_BITS-1:0] peer_2_state,
  output logic [STATE_BITS-1:0] state,
  output logic                  coefficient_used,
  output logic                  capture_used,
  output logic                  read,
  output logic                  write,
  output logic [7:0]            address,
  output logic [31:0]           write_data,
  output logic                  upset
);

  // Phase at which the tap 0 product replaces the sum, one later with a split product
  localparam logic [3:0] CLEAR_PHASE = (PIPE_STAGES == 13) ? 4'd6 : 4'd5;

  logic                    read_1_q;
  logic                    read_2_q;
  logic [15:0]             coefficient_q;
  logic [11:0]             operand_i_q;
  logic [11:0]             operand_q_q;
  logic [15:0]             operand_coefficient_q;
  logic [PRODUCT_BITS-1:0] product_state_q;
  logic [31:0]             accumulator_i_q;
  logic [31:0]             accumulator_q_q;
  logic [14:0]             branch_i_q;
  logic [14:0]             branch_q_q;

  logic [STATE_BITS-1:0]   voted;
  logic                    read_1;
  logic                    read_2;
  logic [15:0]             coefficient_held;
  logic signed [11:0]      operand_i;
  logic signed [11:0]      operand_q;
  logic signed [15:0]      operand_coefficient;
  logic [PRODUCT_BITS-1:0] product_state;
  logic signed [31:0]      accumulator_i;
  logic signed [31:0]      accumulator_q;
  logic signed [14:0]      branch_i;
  logic signed [14:0]      branch_q;
  logic signed [27:0]      product_i;
  logic signed [27:0]      product_q;

  assign state = {read_1_q, read_2_q, coefficient_q, operand_i_q, operand_q_q,
                  operand_coefficient_q, product_state_q, accumulator_i_q,
                  accumulator_q_q, branch_i_q, branch_q_q};

  (* keep *)
  pfb_vote #(.WIDTH(STATE_BITS)) u_vote (
    .own   (state),
    .peer_1(peer_1_state),
    .peer_2(peer_2_state),
    .voted (voted),
    .upset (upset)
  );

  assign {read_1, read_2, coefficient_held, operand_i, operand_q,
          operand_coefficient, product_state, accumulator_i, accumulator_q,
          branch_i, branch_q} = voted;

  // Schedule decode
  logic [3:0] phase;
  logic [3:0] branch;
  logic [2:0] tap;
  logic       tap_valid;
  logic       read_issue;

  assign phase = cycle[3:0];
  assign branch = cycle[7:4] - 4'd1;
  assign tap = 3'(phase - 4'd1);
  assign tap_valid = frame_count > {1'b0, tap};
  assign read_issue = phase >= 4'd1 && phase <= 4'd8 && tap_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1_q <= 1'b0;
      read_2_q <= 1'b0;
    end else begin
      read_1_q <= read_issue;
      read_2_q <= read_1;
    end
  end

  assign coefficient_used = read_1;
  assign capture_used = read_2;

  // Operands, zero outside a valid tap
  always_ff @(posedge clk) begin
    if (read_1) begin
      coefficient_q <= coefficient;
    end else begin
      coefficient_q <= 16'd0;
    end

    if (read_2) begin
      operand_i_q <= capture[23:12];
      operand_q_q <= capture[11:0];
    end else begin
      operand_i_q <= 12'd0;
      operand_q_q <= 12'd0;
    end

    operand_coefficient_q <= coefficient_held;
  end

  // Product
  if (PIPE_STAGES == 12) begin : g_product
    logic signed [27:0] multiply_i;
    logic signed [27:0] multiply_q;

    assign multiply_i = operand_i * operand_coefficient;
    assign multiply_q = operand_q * operand_coefficient;

    always_ff @(posedge clk) begin
      product_state_q <= {multiply_i, multiply_q};
    end

    assign {product_i, product_q} = product_state;
  end else if (PIPE_STAGES == 13) begin : g_split_product
    // The coefficient's triple is registered beside the operands. The
    // product stage then only selects Booth multiples and reduces them to two
    // carry-save rows, and the next stage adds the rows. A 6 x 16 product
    // half in this stage missed the period by 1.671 ns at global route.
    logic signed [17:0] triple_next;
    logic signed [17:0] triple;
    logic [27:0]        row_sum_i_next;
    logic [27:0]        row_carry_i_next;
    logic [27:0]        row_sum_q_next;
    logic [27:0]        row_carry_q_next;
    logic [27:0]        row_sum_i;
    logic [27:0]        row_carry_i;
    logic [27:0]        row_sum_q;
    logic [27:0]        row_carry_q;
    logic [27:0]        sum_i;
    logic [27:0]        sum_q;
    logic [55:0]        sum_held;

    assign triple_next = 18'($signed(coefficient_held)) + (18'($signed(coefficient_held)) <<< 1);

    pfb_slice_booth u_booth_i (
      .operand    (operand_i),
      .coefficient(operand_coefficient),
      .triple     (triple),
      .row_sum    (row_sum_i_next),
      .row_carry  (row_carry_i_next)
    );

    pfb_slice_booth u_booth_q (
      .operand    (operand_q),
      .coefficient(operand_coefficient),
      .triple     (triple),
      .row_sum    (row_sum_q_next),
      .row_carry  (row_carry_q_next)
    );

    assign {triple, row_sum_i, row_carry_i, row_sum_q, row_carry_q, sum_held} = product_state;

    pfb_prefix_add #(.WIDTH(28)) u_sum_i (.a(row_sum_i), .b(row_carry_i), .sum(sum_i));
    pfb_prefix_add #(.WIDTH(28)) u_sum_q (.a(row_sum_q), .b(row_carry_q), .sum(sum_q));

    always_ff @(posedge clk) begin
      product_state_q <= {triple_next, row_sum_i_next, row_carry_i_next, row_sum_q_next,
                          row_carry_q_next, sum_i, sum_q};
    end

    assign {product_i, product_q} = sum_held;
  end else begin : g_unsupported
    $fatal(1, "PIPE_STAGES must be 12 or 13");
  end

  // Accumulator, voted every cycle. While reset is held the accumulator loads
  // the product, which the zeroed operands clear within a few cycles, so the
  // adder path needs no reset gate.
  logic               clear;
  logic signed [31:0] addend_i;
  logic signed [31:0] addend_q;

  assign clear = phase == CLEAR_PHASE || !rst_n;
  assign addend_i = {{4{product_i[27]}}, product_i};
  assign addend_q = {{4{product_q[27]}}, product_q};

  logic [31:0] accumulated_i;
  logic [31:0] accumulated_q;

  pfb_prefix_add #(.WIDTH(32)) u_accumulate_i (.a(accumulator_i), .b(addend_i), .sum(accumulated_i));
  pfb_prefix_add #(.WIDTH(32)) u_accumulate_q (.a(accumulator_q), .b(addend_q), .sum(accumulated_q));

  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator_i_q <= addend_i;
      accumulator_q_q <= addend_q;
    end else begin
      accumulator_i_q <= accumulated_i;
      accumulator_q_q <= accumulated_q;
    end
  end

  // Branch result. After the last tap the products are zero and the
  // accumulator holds, so the result is loaded every cycle and is stable
  // from the cycle after the last tap until the next clear.
  // Bits 31:14 of the sum are enough for (sum + 2^14) >>> 15
  function automatic logic [14:0] round_branch(input logic [17:0] sum);
    logic [17:0] shifted;
    shifted = {sum[17], sum[17:1]} + 18'(sum[0]);
    if (shifted[17:14] == {4{shifted[14]}}) begin
      return shifted[14:0];
    end
    return {shifted[17], {14{!shifted[17]}}};
  endfunction

  always_ff @(posedge clk) begin
    branch_i_q <= round_branch(accumulator_i[31:14]);
    branch_q_q <= round_branch(accumulator_q[31:14]);
  end

  // Port A: history reads and the branch write
  logic       branch_write;
  logic [2:0] tap_frame;

  assign branch_write = phase == 4'd15 && frame_count != 4'd0;
  assign tap_frame = branch_frame - tap;

  assign read = read_issue;
  assign write = branch_write;

  assign address = branch_write ? {3'b100, branch_frame[0], branch}
                 : read_issue ? {1'b0, tap_frame, branch}
                 : 8'd0;
  assign write_data = branch_write ? {branch_i[14], branch_i, branch_q[14], branch_q} : 32'd0;

endmodule
