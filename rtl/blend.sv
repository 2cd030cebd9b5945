// Blend

module blend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [31:0]  cur_row,
  input  logic [31:0]  headroom_row,
  input  logic [31:0]  prev_row,
  input  logic [127:0] gain,
  input  logic         pass,
  output logic         out_valid,
  output logic [31:0]  out_row
);

  // Pipe the valid bit
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= row_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  // Gate each stage
  logic difference_clk;
  logic product_clk;
  logic out_clk;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_sample
    logic        [7:0]  current;
    logic        [7:0]  headroom;
    logic        [7:0]  previous;
    logic signed [8:0]  difference;
    logic        [7:0]  magnitude;
    logic        [3:0]  band;
    logic        [7:0]  curve;
    logic        [7:0]  limit;

    assign current = cur_row[8*i +: 8];
    assign headroom = headroom_row[8*i +: 8];
    assign previous = prev_row[8*i +: 8];

    // Find the difference and the gain
    // Pass-through clears both the gain and the difference. The previous
    // field is not written yet in the first field, so clearing the gain
    // alone would still carry its unknown value into the product.
    // One prefix tree gives the signed difference and its magnitude
    logic curve_lower;
    logic unused_equal;

    abs_difference #(.WIDTH(8)) u_abs (
      .a          (previous),
      .b          (current),
      .difference (difference),
      .magnitude  (magnitude)
    );

    assign band = 4'(magnitude >> 4);
    assign curve = gain[8*band +: 8];

    prefix_compare #(.WIDTH(8)) u_limit (
      .a     (curve),
      .b     (headroom),
      .less  (curve_lower),
      .equal (unused_equal)
    );

    assign limit = curve_lower ? curve : headroom;

    logic signed [8:0] difference_q;
    logic        [7:0] limit_q;
    logic        [7:0] current_q;

    always_ff @(posedge difference_clk) begin
      difference_q <= pass ? 9'sd0 : difference;
      limit_q <= pass ? 8'd0 : limit;
      current_q <= current;
    end

    // Multiply
    logic        [15:0] product_q;
    logic        [7:0]  current_qq;

    logic        [15:0] product;

    // Carry-save rows into one prefix adder
    gain_product u_product (
      .d       (difference_q),
      .l       (limit_q),
      .product (product)
    );

    always_ff @(posedge product_clk) begin
      product_q <= product;
      current_qq <= current_q;
    end

    // Round and add
    // 256 * cur + g * d + 128 lies in 0 to 65535 and its upper byte is the
    // result, so the product and the sum need only 16 bits.
    logic [7:0] result;

    assign result = 8'(({current_qq, 8'h80} + product_q) >> 8);

    always_ff @(posedge out_clk) begin
      out_row[8*i +: 8] <= result;
    end
  end

endmodule
