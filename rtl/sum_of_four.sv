// Sum of four words
// Two carry-save rows, then one prefix adder.

module sum_of_four #(
  parameter int WIDTH = 8,
  parameter int SUM_WIDTH = WIDTH + 2
) (
  input  logic [3:0][WIDTH-1:0] term,
  output logic [SUM_WIDTH-1:0]  sum
);

  logic [SUM_WIDTH-1:0] w0;
  logic [SUM_WIDTH-1:0] w1;
  logic [SUM_WIDTH-1:0] w2;
  logic [SUM_WIDTH-1:0] w3;
  logic [SUM_WIDTH-1:0] s1;
  logic [SUM_WIDTH-1:0] c1;
  logic [SUM_WIDTH-1:0] s2;
  logic [SUM_WIDTH-1:0] c2;
  logic                 unused_carry;

  assign w0 = SUM_WIDTH'(term[0]);
  assign w1 = SUM_WIDTH'(term[1]);
  assign w2 = SUM_WIDTH'(term[2]);
  assign w3 = SUM_WIDTH'(term[3]);

  // Full adders on every bit, carries one place up; the sum of four words
  // fits SUM_WIDTH bits, so the carry that leaves the top is always 0
  assign s1 = w0 ^ w1 ^ w2;
  assign c1 = SUM_WIDTH'({(w0 & w1) | (w0 & w2) | (w1 & w2), 1'b0});
  assign s2 = s1 ^ c1 ^ w3;
  assign c2 = SUM_WIDTH'({(s1 & c1) | (s1 & w3) | (c1 & w3), 1'b0});

  prefix_adder #(.WIDTH(SUM_WIDTH)) u_add (
    .a         (s2),
    .b         (c2),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out (unused_carry)
  );

endmodule
