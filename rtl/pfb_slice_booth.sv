// Booth product of a 12-bit sample and a 16-bit coefficient, left as two
// carry-save rows. The sample is recoded into four radix-8 digits from -4 to
// 4, each digit selects a multiple of the coefficient (the triple comes in
// precomputed), and three carry-save levels reduce the four shifted multiples
// and their negation bits to two rows. The sum of the rows modulo 2^28 is the
// product.
module pfb_slice_booth (
  input  logic signed [11:0] operand,
  input  logic signed [15:0] coefficient,
  input  logic signed [17:0] triple,
  output logic [27:0]        row_sum,
  output logic [27:0]        row_carry
);

  // Digit selection
  logic [12:0] recode;
  logic [27:0] multiple [4];
  logic [27:0] correction;

  assign recode = {operand, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [3:0]  window;
    logic        negative;
    logic        select_1;
    logic        select_2;
    logic        select_3;
    logic        select_4;
    logic [18:0] magnitude;

    assign window = recode[3*digit +: 4];
    assign negative = window[3] && window[2:0] != 3'b111;
    assign select_1 = window == 4'b0001 || window == 4'b0010 || window == 4'b1101 || window == 4'b1110;
    assign select_2 = window == 4'b0011 || window == 4'b0100 || window == 4'b1011 || window == 4'b1100;
    assign select_3 = window == 4'b0101 || window == 4'b0110 || window == 4'b1001 || window == 4'b1010;
    assign select_4 = window == 4'b0111 || window == 4'b1000;

    assign magnitude = ({19{select_1}} & 19'(coefficient))
                     | ({19{select_2}} & (19'(coefficient) << 1))
                     | ({19{select_3}} & 19'(triple))
                     | ({19{select_4}} & (19'(coefficient) << 2));

    // Ones' complement here, the +1 goes in through the correction row
    assign multiple[digit] = 28'($signed(magnitude ^ {19{negative}})) << (3 * digit);
    assign correction[3*digit] = negative;
  end

  for (genvar bit_index = 0; bit_index < 28; bit_index++) begin : g_correction
    if (bit_index % 3 != 0 || bit_index > 9) begin : g_zero
      assign correction[bit_index] = 1'b0;
    end
  end

  // Carry-save reduction, five rows to two
  (* keep *) logic [27:0] level_1 [4];
  (* keep *) logic [27:0] level_2 [3];
  (* keep *) logic [27:0] level_3 [2];

  function automatic logic [55:0] compress(input logic [27:0] x, input logic [27:0] y,
                                           input logic [27:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  assign {level_1[0], level_1[1]} = compress(multiple[0], multiple[1], multiple[2]);
  assign level_1[2] = multiple[3];
  assign level_1[3] = correction;

  assign {level_2[0], level_2[1]} = compress(level_1[0], level_1[1], level_1[2]);
  assign level_2[2] = level_1[3];

  assign {level_3[0], level_3[1]} = compress(level_2[0], level_2[1], level_2[2]);

  assign row_sum = level_3[0];
  assign row_carry = level_3[1];

endmodule
