// Sklansky adder with every prefix level kept as its own net
module pfb_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The flow's area-oriented ABC script folds a plain adder back into a
  // ripple chain (32 bits took 4.0 ns at the slow corner, against 1.7 ns
  // with the levels kept), so each level is kept and mapped on its own.
  (* keep *) logic [WIDTH-1:0] generate_level [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_level [LEVELS];

  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      // Bits in the upper half of each block of 2^(level+1) take the carry
      // out of the lower half
      localparam int SOURCE = ((bit_index >> level) << level) - 1;

      if ((bit_index >> level) % 2 == 1) begin : g_merge
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index]
            | (propagate_level[level][bit_index] & generate_level[level][SOURCE]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index]
              & propagate_level[level][SOURCE];
        end
      end else begin : g_pass
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index];
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
        end
      end
    end
  end

  assign sum = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
