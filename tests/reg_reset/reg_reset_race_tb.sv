// Reset race bench of the register port
//
// A reset that asserts close to a clock edge can reach the flops that sample that edge in
// any order. This bench runs reg_port in lanes that see the same stimulus: lane a has the
// core reset fall just after the chosen edge, lane b just before it, and each split lane
// starts from lane b and takes, for each register whose value differs between a and b just
// after the edge, the value of a, of b, or a mix of their bits. Every lane then finishes
// its transfers, and each must end as the interface description allows: an acknowledge
// that rose before the core reset (or on the edge it races) belongs to a transfer that the
// reset then clears, and any other is the transfer performed after the reset; no
// acknowledge rises while rst_n is low; every request is answered once, and every read
// returns the register's value. The edges chosen are every clk and reg_clk edge of the
// cut transfer.
//
// The register list (`STATE) is written by state_list.py from the RTL under test.

`timescale 1ns/1ps

module race_lane (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       core_rst_n,
  input  logic       port_rst_n,
  input  logic       go,
  input  int         scenario,
  input  int         lane,
  input  real        cut_fall,
  input  real        cut_rise,
  output logic       finished,
  output int         errors
);

  localparam logic [5:0] ADDR_BIAS = 6'h01;
  localparam logic [5:0] ADDR_GAIN0 = 6'h10;
  localparam logic [5:0] ADDR_GAIN1 = 6'h11;
  localparam int OP_TIMEOUT = 80;

  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [11:0]  bias;
  logic [127:0] gain;
  logic         restart_pending;

  reg_port u_dut (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bias            (bias),
    .gain            (gain),
    .restart_pending (restart_pending),
    .restart_taken   (1'b0),
    .field_done      (1'b0)
  );

  // Count the acknowledges, and where the cut transfer's rose
  int  acks;
  real ack_rise;
  always @(posedge reg_ack) begin
    acks++;
    ack_rise = $realtime;
    if (!core_rst_n && $realtime > cut_fall + 0.2 && $realtime < cut_rise)
      complain($sformatf("reg_ack rose %0.3f ns after rst_n fell, while it is low", $realtime - cut_fall));
  end

  task automatic complain(input string text);
    errors++;
    if (errors <= 3)
      $display("RACE FAIL scenario %0d lane %0d: %s", scenario, lane, text);
  endtask

  // One four-phase transfer: raise after an edge, wait for reg_ack, drop, wait for it to fall
  task automatic access(input bit write, input logic [5:0] address, input logic [15:0] data,
                        output logic [15:0] rdata, output real rise);
    int waited;
    int acks_before;
    acks_before = acks;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < OP_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    rdata = reg_rdata;
    rise = ack_rise;
    if (reg_ack !== 1'b1)
      complain($sformatf("no acknowledge for the %s of %02h", write ? "write" : "read", address));
    if (acks != acks_before + 1)
      complain($sformatf("%0d acknowledges for the %s of %02h", acks - acks_before, write ? "write" : "read", address));
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < OP_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      complain("reg_ack did not fall after reg_req fell");
  endtask

  // Scenario 0 cuts a write of BIAS, scenario 1 a read of it
  real cut_request;
  event cut_raised;
  initial begin
    logic [15:0] value;
    logic [15:0] bias_read;
    logic [15:0] gain_read;
    logic [15:0] cut_read;
    real rise;
    real cut_ack;
    bit  before_reset;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      finished = 1'b0;
      errors = 0;
      acks = 0;
      @(posedge go);
      if (scenario == 1)
        access(1'b1, ADDR_BIAS, 16'h00ab, value, rise);
      else
        access(1'b1, ADDR_GAIN1, 16'h0011, value, rise);
      // The cut transfer starts on a fixed edge, so that the reset can be placed before it
      repeat (12) @(posedge reg_clk);
      -> cut_raised;
      cut_request = $realtime;
      access(scenario == 0, ADDR_BIAS, 16'h0123, cut_read, cut_ack);
      access(1'b1, ADDR_GAIN0, 16'h0055, value, rise);
      access(1'b0, ADDR_BIAS, 16'h0000, bias_read, rise);
      access(1'b0, ADDR_GAIN0, 16'h0000, gain_read, rise);

      // Judge the cut transfer by where its acknowledge rose
      before_reset = cut_ack < cut_fall + 0.2;
      if (!before_reset && cut_ack < cut_rise)
        complain("the cut transfer's acknowledge rose while rst_n was low");
      if (scenario == 0) begin
        if (bias_read !== (before_reset ? 16'h0000 : 16'h0123))
          complain($sformatf("BIAS %04h after a write acknowledged %s the reset, expected %04h", bias_read,
                             before_reset ? "before" : "after", before_reset ? 16'h0000 : 16'h0123));
      end else begin
        if (cut_read !== (before_reset ? 16'h00ab : 16'h0000))
          complain($sformatf("the cut read returned %04h, acknowledged %s the reset, expected %04h", cut_read,
                             before_reset ? "before" : "after", before_reset ? 16'h00ab : 16'h0000));
        if (bias_read !== 16'h0000)
          complain($sformatf("BIAS %04h after the reset, expected 0000", bias_read));
      end
      if (gain_read !== 16'h0055)
        complain($sformatf("GAIN0 %04h, expected 0055", gain_read));
      finished = 1'b1;
      @(negedge go);
    end
  end

endmodule


module reg_reset_race_tb;

  localparam int LANES = 64;
  localparam real CLK_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.0;
  localparam real SKEW = 0.05;
  // Released 1 ns after a clk edge, as the core's reset synchronizer releases it
  localparam real RESET_NS = 251.0;
  localparam int MAX_GROUPS = 64;

  // +scenario=0 (write) or 1 (read); +phase_ns places reg_clk's rise after clk's
  int scenario;
  real phase;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic rst_a = 1'b0;
  logic rst_b = 1'b0;
  logic go = 1'b0;
  real cut_fall_a;
  real cut_fall_b;
  real cut_rise;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    if (!$value$plusargs("phase_ns=%f", phase))
      phase = 0.02;
    #(CLK_PERIOD / 2.0 + phase);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  logic finished_a, finished_b;
  int errors_a, errors_b;
  logic [LANES-1:0] finished_c;
  int errors_c [LANES];

  race_lane u_a (.clk, .reg_clk, .core_rst_n(rst_a), .port_rst_n, .go, .scenario, .lane(-1),
                 .cut_fall(cut_fall_a), .cut_rise, .finished(finished_a), .errors(errors_a));
  race_lane u_b (.clk, .reg_clk, .core_rst_n(rst_b), .port_rst_n, .go, .scenario, .lane(-2),
                 .cut_fall(cut_fall_b), .cut_rise, .finished(finished_b), .errors(errors_b));

  // Registers that differ between a and b just after the edge, and how many ways each splits
  bit racing [MAX_GROUPS];
  int radix [MAX_GROUPS];
  int combos;
  event split;
  event align;

  `define MIX_EVEN(width) {(width + 1) / 2 {2'b01}}

  for (genvar i = 0; i < LANES; i++) begin : g_c
    race_lane u_lane (.clk, .reg_clk, .core_rst_n(rst_b), .port_rst_n, .go, .scenario, .lane(i),
                      .cut_fall(cut_fall_b), .cut_rise, .finished(finished_c[i]), .errors(errors_c[i]));

    // Start each episode from lane b's state, so that the lanes run in step
    always @(align) begin
      `define STATE(path, width) \
        force u_lane.u_dut.path = u_b.u_dut.path; \
        release u_lane.u_dut.path;
      `include "state_list.svh"
      `undef STATE
    end

    // Take a's value, b's, or a mix of their bits, for each register that races
    always @(split) begin
      int g;
      int rest;
      int choice;
      g = 0;
      rest = i;
      `define STATE(path, width) \
        if (racing[g]) begin \
          choice = rest % radix[g]; \
          rest = rest / radix[g]; \
          if (i < combos && choice == 1) begin \
            force u_lane.u_dut.path = u_a.u_dut.path; release u_lane.u_dut.path; \
          end else if (i < combos && choice == 2) begin \
            force u_lane.u_dut.path = (u_a.u_dut.path & width'(`MIX_EVEN(width))) | (u_b.u_dut.path & ~width'(`MIX_EVEN(width))); \
            release u_lane.u_dut.path; \
          end else if (i < combos && choice == 3) begin \
            force u_lane.u_dut.path = (u_b.u_dut.path & width'(`MIX_EVEN(width))) | (u_a.u_dut.path & ~width'(`MIX_EVEN(width))); \
            release u_lane.u_dut.path; \
          end \
        end \
        g++;
      `include "state_list.svh"
      `undef STATE
    end
  end

  // Lane a alone: align it with b as well
  always @(align) begin
    `define STATE(path, width) \
      force u_a.u_dut.path = u_b.u_dut.path; \
      release u_a.u_dut.path;
    `include "state_list.svh"
    `undef STATE
  end

  int failures;
  int episodes;
  int raced;
  int splits;

  task automatic compare_lanes(output int groups, output int differing);
    int g;
    groups = 0;
    differing = 0;
    g = 0;
    `define STATE(path, width) \
      racing[g] = u_a.u_dut.path !== u_b.u_dut.path; \
      radix[g] = width > 1 ? 4 : 2; \
      if (racing[g]) differing++; \
      g++;
    `include "state_list.svh"
    `undef STATE
    groups = g;
  endtask

  task automatic check_aligned(input string where);
    `define STATE(path, width) \
      if (u_a.u_dut.path !== u_b.u_dut.path) begin \
        $display("RACE FAIL %s: lanes a and b differ at %s before the cut", where, `"path`"); \
        failures++; \
      end
    `include "state_list.svh"
    `undef STATE
  endtask

  // One episode: both resets, the program, and the core reset around one edge of the cut transfer
  task automatic episode(input bit on_reg_clk, input int index);
    real edge_time;
    real base;
    int groups;
    int differing;
    string where;
    where = $sformatf("%s edge %0d", on_reg_clk ? "reg_clk" : "clk", index);
    cut_fall_a = 1.0e9;
    cut_fall_b = 1.0e9;
    cut_rise = 0.0;
    port_rst_n = 1'b0;
    rst_a = 1'b0;
    rst_b = 1'b0;
    go = 1'b0;
    repeat (6) @(posedge reg_clk);
    -> align;
    #1.0;
    port_rst_n = 1'b1;
    rst_a = 1'b1;
    rst_b = 1'b1;
    repeat (2) @(posedge reg_clk);
    #2.0;
    go = 1'b1;

    // Edges counted from the reg_clk edge before the cut request is raised
    @(u_b.cut_raised);
    base = $realtime;
    edge_time = on_reg_clk ? base + REG_PERIOD * real'(index) : base - phase + CLK_PERIOD * real'(index);
    cut_fall_a = edge_time + SKEW;
    cut_fall_b = edge_time - SKEW;
    cut_rise = edge_time + RESET_NS;
    #(edge_time - 2.0 * SKEW - $realtime);
    check_aligned(where);
    #(SKEW);
    rst_b = 1'b0;
    #(2.0 * SKEW);
    rst_a = 1'b0;
    #(SKEW);
    compare_lanes(groups, differing);
    combos = 1;
    for (int g = 0; g < groups; g++)
      if (racing[g])
        combos *= radix[g];
    if (differing > 0)
      raced++;
    if (combos > LANES) begin
      $display("RACE FAIL %s: %0d registers race, %0d splits, more than the %0d lanes", where, differing, combos,
               LANES);
      failures++;
    end
    if (verbose && differing > 0)
      $display("race: %s: %0d registers race, %0d splits", where, differing, combos);
    splits += combos;
    -> split;
    #(cut_rise - $realtime);
    rst_a = 1'b1;
    rst_b = 1'b1;

    // Every lane finishes its program and judges itself
    fork
      wait (finished_a && finished_b && &finished_c);
      begin
        #(100000.0);
        $display("RACE FAIL %s: lanes did not finish", where);
        failures++;
      end
    join_any
    disable fork;
    failures += errors_a + errors_b;
    for (int i = 0; i < LANES; i++)
      if (i < combos)
        failures += errors_c[i];
    episodes++;
    go = 1'b0;
    #1.0;
  endtask

  bit verbose;

  initial begin
    if (!$value$plusargs("scenario=%d", scenario))
      scenario = 0;
    verbose = $test$plusargs("verbose");
    failures = 0;
    episodes = 0;
    raced = 0;
    splits = 0;
    // The cut request is raised 51 ns after the base edge and acknowledged by about 350 ns
    for (int k = 1; k <= 40; k++)
      episode(1'b0, k);
    for (int m = 1; m <= 10; m++)
      episode(1'b1, m);
    $display("race: scenario %0d, reg_clk %0.3f ns after clk: %0d edges, %0d with registers that race, %0d split lanes",
             scenario, phase, episodes, raced, splits);
    if (raced == 0) begin
      $display("RACE FAIL no edge made any register race, so nothing was split");
      failures++;
    end
    if (failures == 0)
      $display("RACE PASS");
    else
      $display("RACE FAIL %0d faults", failures);
    $finish;
  end

endmodule
