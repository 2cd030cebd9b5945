// Prefix comparator
// Unsigned a < b and a == b, by a tree of (less, equal) pairs.

module prefix_compare #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less,
  output logic             equal
);

  localparam int LEVELS = WIDTH > 1 ? $clog2(WIDTH) : 0;
  localparam int SIZE = 2 ** LEVELS;

  logic [LEVELS:0][SIZE-1:0] lt;
  logic [LEVELS:0][SIZE-1:0] eq;

  for (genvar i = 0; i < SIZE; i++) begin : g_bit
    if (i < WIDTH) begin : g_used
      assign lt[0][i] = ~a[i] & b[i];
      assign eq[0][i] = ~(a[i] ^ b[i]);
    end else begin : g_pad
      assign lt[0][i] = 1'b0;
      assign eq[0][i] = 1'b1;
    end
  end

  // The upper half decides unless it is equal
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    for (genvar k = 0; k < SIZE >> l; k++) begin : g_node
      assign lt[l][k] = lt[l - 1][2 * k + 1] | (eq[l - 1][2 * k + 1] & lt[l - 1][2 * k]);
      assign eq[l][k] = eq[l - 1][2 * k + 1] & eq[l - 1][2 * k];
    end
    for (genvar k = SIZE >> l; k < SIZE; k++) begin : g_unused
      assign lt[l][k] = 1'b0;
      assign eq[l][k] = 1'b1;
    end
  end

  assign less = lt[LEVELS][0];
  assign equal = eq[LEVELS][0];

endmodule
