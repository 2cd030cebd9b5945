// Prefix carry
// Group generate and propagate of every low prefix [i:0], by Sklansky's parallel-prefix tree:
// the depth grows with the logarithm of the width.

module prefix_carry #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,
  output logic [WIDTH-1:0] propagate_out
);

  localparam int LEVELS = WIDTH > 1 ? $clog2(WIDTH) : 1;

  logic [LEVELS:0][WIDTH-1:0] g;
  logic [LEVELS:0][WIDTH-1:0] p;

  assign g[0] = generate_in;
  assign p[0] = propagate_in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      // A bit in the upper half of its block of 2^(l+1) takes the prefix
      // that ends just below that half
      if ((i >> l) % 2 == 1) begin : g_combine
        localparam int LOW = ((i >> l) << l) - 1;

        assign g[l + 1][i] = g[l][i] | (p[l][i] & g[l][LOW]);
        assign p[l + 1][i] = p[l][i] & p[l][LOW];
      end else begin : g_pass
        assign g[l + 1][i] = g[l][i];
        assign p[l + 1][i] = p[l][i];
      end
    end
  end

  assign generate_out = g[LEVELS];
  assign propagate_out = p[LEVELS];

endmodule
