// Gain product
// Low 16 bits of a signed 9-bit word times an unsigned 8-bit word. Each row l[j] * d is
// written {~(d[8] & l[j]), d[7:0] & l[j]} less 2^8, at weight 2^j; the eight corrections add
// up to -2^8 * 255, which is 2^8 modulo 2^16. Four levels of carry-save rows take the nine
// words to two, and one prefix adder sums them.

module gain_product (
  input  logic signed [8:0]  d,
  input  logic        [7:0]  l,
  output logic        [15:0] product
);

  logic [8:0][15:0] word;

  for (genvar j = 0; j < 8; j++) begin : g_row
    assign word[j] = 16'({~(d[8] & l[j]), d[7:0] & {8{l[j]}}}) << j;
  end
  assign word[8] = 16'h0100;

  function automatic logic [1:0][15:0] carry_save(logic [15:0] x, logic [15:0] y, logic [15:0] z);
    logic [1:0][15:0] result;
    result[0] = x ^ y ^ z;
    result[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  logic [1:0][15:0] a1;
  logic [1:0][15:0] b1;
  logic [1:0][15:0] c1;
  logic [1:0][15:0] a2;
  logic [1:0][15:0] b2;
  logic [1:0][15:0] a3;
  logic [1:0][15:0] a4;
  logic             unused_carry;

  assign a1 = carry_save(word[0], word[1], word[2]);
  assign b1 = carry_save(word[3], word[4], word[5]);
  assign c1 = carry_save(word[6], word[7], word[8]);
  assign a2 = carry_save(a1[0], a1[1], b1[0]);
  assign b2 = carry_save(b1[1], c1[0], c1[1]);
  assign a3 = carry_save(a2[0], a2[1], b2[0]);
  assign a4 = carry_save(a3[0], a3[1], b2[1]);

  prefix_adder #(.WIDTH(16)) u_add (
    .a         (a4[0]),
    .b         (a4[1]),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out (unused_carry)
  );

endmodule
