// Absolute difference
// a - b as a signed word one bit wider, and |a - b|, from one prefix tree. With x = a + ~b:
// a >= b when x + 1 carries out; then |a - b| = x + 1, else |a - b| = ~x.

module abs_difference #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH:0]   difference,
  output logic [WIDTH-1:0] magnitude
);

  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] group_g;
  logic [WIDTH-1:0] group_p;
  logic [WIDTH:0]   carry_plain;
  logic [WIDTH:0]   carry_one;
  logic             a_not_less;

  assign half = ~(a ^ b);

  prefix_carry #(.WIDTH(WIDTH)) u_carry (
    .generate_in   (a & ~b),
    .propagate_in  (half),
    .generate_out  (group_g),
    .propagate_out (group_p)
  );

  // Carries into each bit with a carry in of 0 and of 1
  assign carry_plain = {group_g, 1'b0};
  assign carry_one = {group_g | group_p, 1'b1};
  assign a_not_less = carry_one[WIDTH];

  assign difference = {~a_not_less, half ^ carry_one[WIDTH-1:0]};
  assign magnitude = a_not_less ? half ^ carry_one[WIDTH-1:0] : ~(half ^ carry_plain[WIDTH-1:0]);

endmodule
