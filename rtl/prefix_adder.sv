// Prefix adder
// a + b + carry_in, with the carries from one parallel-prefix tree.

module prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] g;
  logic [WIDTH-1:0] group_g;
  logic [WIDTH-1:0] group_p;
  logic [WIDTH:0]   carry;

  assign half = a ^ b;
  // The carry in joins bit 0's generate
  assign g = (a & b) | {{(WIDTH - 1){1'b0}}, half[0] & carry_in};

  prefix_carry #(.WIDTH(WIDTH)) u_carry (
    .generate_in   (g),
    .propagate_in  (half),
    .generate_out  (group_g),
    .propagate_out (group_p)
  );

  assign carry = {group_g, carry_in};
  assign sum = half ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
