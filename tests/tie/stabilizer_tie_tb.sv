// Tie-break testbench

module stabilizer_tie_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case format
  localparam int BEATS_PER_FIELD = 2040;
  localparam int FIELDS = 4;
  localparam int BEATS = BEATS_PER_FIELD * FIELDS;
  localparam int SETTING_WORDS = 18;
  localparam string CASE_FOLDER = "tests/tie";

  // Register map
  localparam logic [5:0] ADDR_BIAS = 6'h01;
  localparam logic [5:0] ADDR_GAIN = 6'h10;

  // Limits
  localparam int ACK_TIMEOUT = 400;
  localparam int STALL_LIMIT = 4000;

  // Ports
  logic clk;
  logic rst_n;
  logic dil_valid;
  logic [63:0] dil_data;
  logic dil_ready;
  logic ups_valid;
  logic [31:0] ups_data;
  logic ups_ready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  stabilizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .dil_valid(dil_valid),
    .dil_data(dil_data),
    .dil_ready(dil_ready),
    .ups_valid(ups_valid),
    .ups_data(ups_data),
    .ups_ready(ups_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data, one extra bit marks a line the file did not fill
  logic [64:0] in_beats [BEATS];
  logic [32:0] out_beats [BEATS];
  logic [16:0] settings [FIELDS * SETTING_WORDS];
  logic [8:0] vectors [FIELDS * 510];

  real clk_period;
  int failures;
  int src_pos;
  int snk_pos;
  int idle_cycles;
  bit running;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failed checks, run stopped");
      $error("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("progress: %0d of %0d beats compared", snk_pos, BEATS);
    if (snk_pos != BEATS)
      fail("the stream did not finish");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    #3.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #11.0;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // Watchdog
  initial begin
    #2_000_000.0;
    fail("watchdog: the run did not finish in 2 ms");
    finish_run();
  end

  // Source and sink on the falling edge, away from the block's own edge
  always @(negedge clk) begin
    if (running && src_pos < BEATS) begin
      dil_valid = 1'b1;
      dil_data = in_beats[src_pos][63:0];
      if (dil_ready === 1'b1)
        src_pos++;
    end else begin
      dil_valid = 1'b0;
    end

    if (running && ups_valid === 1'b1) begin
      if (snk_pos >= BEATS) begin
        fail($sformatf("output beat %08h beyond the stream", ups_data));
      end else if (ups_data !== out_beats[snk_pos][31:0]) begin
        fail($sformatf("beat %0d (field %0d block %0d at (%0d,%0d) row %0d, model vector %0d): got %08h, expected %08h",
                       snk_pos, snk_pos / BEATS_PER_FIELD, (snk_pos % BEATS_PER_FIELD) / 4,
                       ((snk_pos % BEATS_PER_FIELD) / 4) % 30, ((snk_pos % BEATS_PER_FIELD) / 4) / 30,
                       snk_pos % 4, vectors[snk_pos / 4][7:0], ups_data, out_beats[snk_pos][31:0]));
      end
      snk_pos++;
      idle_cycles = 0;
      if (snk_pos % BEATS_PER_FIELD == 0)
        $display("progress: field %0d done, %0d beats compared", snk_pos / BEATS_PER_FIELD - 1, snk_pos);
    end else if (running && snk_pos < BEATS) begin
      idle_cycles++;
      if (idle_cycles > STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles (%0d taken, %0d sent)", STALL_LIMIT, src_pos, snk_pos));
        finish_run();
      end
    end
  end

  // Write one register by the four-phase handshake
  task automatic reg_write(input logic [5:0] addr, input logic [15:0] data);
    int waited;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the write of address %02h", addr));
        finish_run();
      end
    end
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    dil_valid = 1'b0;
    dil_data = 64'h0;
    ups_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 6'h00;
    reg_wdata = 16'h0000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    failures = 0;
    src_pos = 0;
    snk_pos = 0;
    idle_cycles = 0;
    running = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;

    // Load the case
    for (int i = 0; i < BEATS; i++) begin
      in_beats[i] = {1'b1, 64'h0};
      out_beats[i] = {1'b1, 32'h0};
    end
    for (int i = 0; i < FIELDS * SETTING_WORDS; i++)
      settings[i] = {1'b1, 16'h0};
    $readmemh({CASE_FOLDER, "/stream0_in.hex"}, in_beats);
    $readmemh({CASE_FOLDER, "/stream0_out.hex"}, out_beats);
    $readmemh({CASE_FOLDER, "/stream0_set.hex"}, settings);
    $readmemh({CASE_FOLDER, "/stream0_vec.hex"}, vectors);
    for (int i = 0; i < BEATS; i++) begin
      if (in_beats[i][64] || out_beats[i][32]) begin
        fail($sformatf("beat %0d missing from the case files in %s", i, CASE_FOLDER));
        finish_run();
      end
    end
    for (int i = 0; i < FIELDS * SETTING_WORDS; i++) begin
      if (settings[i][16]) begin
        fail($sformatf("settings word %0d missing from %s", i, CASE_FOLDER));
        finish_run();
      end
    end
    for (int f = 2; f < FIELDS; f++) begin
      for (int i = 0; i < SETTING_WORDS; i++) begin
        if (settings[f * SETTING_WORDS + i] !== settings[SETTING_WORDS + i]) begin
          fail($sformatf("settings word %0d of field %0d differs from field 1's, and is never written", i, f));
          finish_run();
        end
      end
    end
    $display("progress: case %s loaded, %0d beats, bias %0d in field 1, clk %0.3f ns",
             CASE_FOLDER, BEATS, settings[SETTING_WORDS + 1][15:0], clk_period);

    // Release the resets
    #300.0;
    reg_rst_n = 1'b1;
    #30.0;
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // Write the settings of fields 1 to 3, which the pass-through field 0
    // ignores; the generator gives these fields the same settings
    reg_write(ADDR_BIAS, settings[SETTING_WORDS + 1][15:0]);
    for (int g = 0; g < 16; g++)
      reg_write(ADDR_GAIN + 6'(g), settings[SETTING_WORDS + 2 + g][15:0]);
    $display("progress: settings written");

    // Run the fields back to back
    running = 1'b1;
    wait (snk_pos >= BEATS);
    repeat (200) @(posedge clk);
    finish_run();
  end

endmodule
