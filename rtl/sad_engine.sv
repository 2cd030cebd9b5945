// SAD engine

module sad_engine
  import stabilizer_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                                            clk,
  input  logic                                            scan_en,
  input  logic [WINDOW_ROWS-1:0][WINDOW_SAMPLES-1:0][7:0] window,
  input  logic [CYCLE_WIDTH-1:0]                          select_cycle,
  input  logic                                            select_load,
  input  logic [3:0][3:0][7:0]                            current,
  input  logic                                            difference_load,
  input  logic                                            partial_load,
  input  logic                                            total_load,
  output logic [11:0]                                     sad
);

  // Select the reference block
  // Each sample has one source a search cycle. Cycles without a candidate
  // repeat the source of cycle 0.
  localparam int OPTIONS = 2 ** CYCLE_WIDTH;

  logic [3:0][3:0][7:0] reference;
  logic                 select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar k = 0; k < 4; k++) begin : g_sample
      logic [OPTIONS-1:0][7:0] option;

      for (genvar c = 0; c < OPTIONS; c++) begin : g_option
        localparam int SOURCE = c < SLOT_CYCLES && candidate_exists(c, ENGINE) ? c : 0;
        localparam int ROW = candidate_row(SOURCE, ENGINE) + r;
        localparam int COLUMN = candidate_column(SOURCE, ENGINE) + k;

        assign option[c] = window[ROW][COLUMN];
      end

      always_ff @(posedge select_clk) begin
        reference[r][k] <= option[select_cycle];
      end
    end
  end

  // Take absolute differences
  logic [3:0][3:0][7:0] difference;
  logic                 difference_clk;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  // One prefix tree gives both a - b and b - a, and the carry picks one
  for (genvar r = 0; r < 4; r++) begin : g_difference_row
    for (genvar k = 0; k < 4; k++) begin : g_difference
      logic [8:0] unused_signed;
      logic [7:0] magnitude;

      abs_difference #(.WIDTH(8)) u_abs (
        .a          (current[r][k]),
        .b          (reference[r][k]),
        .difference (unused_signed),
        .magnitude  (magnitude)
      );

      always_ff @(posedge difference_clk) begin
        difference[r][k] <= magnitude;
      end
    end
  end

  // Sum each row
  logic [3:0][9:0] partial;
  logic            partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // Carry-save rows into one prefix adder
  for (genvar r = 0; r < 4; r++) begin : g_partial
    logic [9:0] row_sum;

    sum_of_four #(.WIDTH(8)) u_row_sum (
      .term (difference[r]),
      .sum  (row_sum)
    );

    always_ff @(posedge partial_clk) begin
      partial[r] <= row_sum;
    end
  end

  // Sum the rows
  logic total_clk;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  logic [11:0] total;

  sum_of_four #(.WIDTH(10), .SUM_WIDTH(12)) u_total (
    .term (partial),
    .sum  (total)
  );

  always_ff @(posedge total_clk) begin
    sad <= total;
  end

endmodule
