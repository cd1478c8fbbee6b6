// Kit flops for gate-level simulation in Icarus
//
// The kit's models change Q in the same time step as the clock, so behind a
// tree of zero-delay buffers a late leaf samples the new Q of an early one and
// scan chains lose bits. Q changes 10 ps after the edge here.
`timescale 1ns / 1ps

module netlist_probe;

  event check;
  integer flops = 0;
  integer unknown = 0;
  integer report_limit = 40;

endmodule

module netlist_flop #(
  parameter bit SET_WINS = 1'b0
) (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B,
  input  SET_B
);

  localparam real CLOCK_TO_Q = 0.01;

  reg state;
  wire data;

  // Floating data reads as unknown, as in the kit's primitives
  buf (data, D);

  assign Q = state;

  // Asynchronous set and reset
  always @(negedge RESET_B or negedge SET_B) begin
    if (SET_WINS && SET_B === 1'b0)
      state <= #CLOCK_TO_Q 1'b1;
    else if (RESET_B === 1'b0)
      state <= #CLOCK_TO_Q 1'b0;
    else if (SET_B === 1'b0)
      state <= #CLOCK_TO_Q 1'b1;
    else if (!(RESET_B !== 1'b1 && SET_B === 1'b1 && state === 1'b0)
             && !(SET_B !== 1'b1 && RESET_B === 1'b1 && state === 1'b1))
      state <= #CLOCK_TO_Q 1'bx;
  end

  // Clock edge, including 0 to x and x to 1
  always @(posedge CLK) begin
    if (SET_WINS && SET_B === 1'b0)
      state <= #CLOCK_TO_Q 1'b1;
    else if (RESET_B === 1'b0)
      state <= #CLOCK_TO_Q 1'b0;
    else if (SET_B === 1'b0)
      state <= #CLOCK_TO_Q 1'b1;
    else if (RESET_B === 1'b1 && SET_B === 1'b1) begin
      if (CLK === 1'b1)
        state <= #CLOCK_TO_Q data;
      else if (state !== data)
        state <= #CLOCK_TO_Q 1'bx;
    end else if (CLK === 1'b1 && RESET_B !== 1'b1 && SET_B === 1'b1 && data === 1'b0)
      state <= #CLOCK_TO_Q 1'b0;
    else if (CLK === 1'b1 && SET_B !== 1'b1 && RESET_B === 1'b1 && data === 1'b1)
      state <= #CLOCK_TO_Q 1'b1;
    else
      state <= #CLOCK_TO_Q 1'bx;
  end

  // State report
  always @(netlist_probe.check) begin
    netlist_probe.flops = netlist_probe.flops + 1;
    if (state !== 1'b0 && state !== 1'b1) begin
      netlist_probe.unknown = netlist_probe.unknown + 1;
      if (netlist_probe.unknown <= netlist_probe.report_limit)
        $display("X flop %m = %b", state);
    end
  end

endmodule

// Scan flops

module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire data;
  ihp_mux2 (data, D, SCD, SCE);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(data), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire data;
  ihp_mux2 (data, D, SCD, SCE);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(data), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire data;
  ihp_mux2 (data, D, SCD, SCE);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(data), .RESET_B(RESET_B), .SET_B(1'b1));
  not (Q_N, Q);
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire data;
  ihp_mux2 (data, D, SCD, SCE);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(data), .RESET_B(RESET_B), .SET_B(1'b1));
  not (Q_N, Q);
endmodule

module sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE,
                        input SET_B);
  wire data;
  ihp_mux2 (data, D, SCD, SCE);
  netlist_flop #(.SET_WINS(1'b1)) flop (.Q(Q), .CLK(CLK), .D(data), .RESET_B(RESET_B), .SET_B(SET_B));
  not (Q_N, Q);
endmodule

// Plain flops

module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
  not (Q_N, Q);
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  netlist_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
  not (Q_N, Q);
endmodule
