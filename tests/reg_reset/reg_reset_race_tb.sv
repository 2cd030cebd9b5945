// Reset race bench of the register port

`timescale 1ns/1ps

module race_lane (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       core_rst_n,
  input  logic       port_rst_n,
  input  logic       master_rst_n,
  input  logic       go,
  input  int         scenario,
  input  int         lane,
  input  real        cut_fall,
  input  real        cut_rise,
  input  bit         port_cut,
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
    if (!port_rst_n)
      complain("reg_ack rose while reg_rst_n is low");
    if (!reg_req && master_rst_n)
      complain("reg_ack rose with no request");
  end

  // Check the port's outputs while the register-port reset is low
  always @(negedge reg_clk)
    if (!port_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 16'h0000))
      complain($sformatf("reg_ack %b or reg_rdata %04h while reg_rst_n is low", reg_ack, reg_rdata));

  task automatic complain(input string text);
    errors++;
    if (errors <= 3)
      $display("RACE FAIL scenario %0d lane %0d: %s", scenario, lane, text);
  endtask

  // One four-phase transfer: raise after an edge, wait for reg_ack, hold the request for a number
  // of edges, drop it, and wait for reg_ack to fall. A register-port reset aborts it: the master
  // drops the request at once and waits for the release. Every lane's master takes lane b's
  // reset, the earlier one, so that the masters stay alike and only the block sees the race.
  task automatic access(input bit write, input logic [5:0] address, input logic [15:0] data,
                        output logic [15:0] rdata, output real rise, output bit aborted, input int hold = 0);
    int waited;
    int acks_before;
    acks_before = acks;
    aborted = 1'b0;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    fork
      begin
        while (reg_ack !== 1'b1 && waited < OP_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
      end
      begin
        wait (!master_rst_n);
        aborted = 1'b1;
        reg_req = 1'b0;
      end
    join_any
    disable fork;
    if (aborted) begin
      rise = 0.0;
      rdata = 16'hxxxx;
      wait (master_rst_n);
      repeat (2) @(posedge reg_clk);
      return;
    end
    rdata = reg_rdata;
    rise = ack_rise;
    if (reg_ack !== 1'b1)
      complain($sformatf("no acknowledge for the %s of %02h", write ? "write" : "read", address));
    if (acks != acks_before + 1)
      complain($sformatf("%0d acknowledges for the %s of %02h", acks - acks_before, write ? "write" : "read", address));
    repeat (hold + 1) @(posedge reg_clk);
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

  // Scenarios 0 and 2 cut a write of BIAS, 1 and 3 a read of it, by the core reset (0, 1) or the
  // register-port reset (2, 3); the write of GAIN0 after it holds its request three edges. A
  // transfer that a register-port reset aborts is repeated once after the release.
  localparam int OPS = 5;
  real cut_request;
  event cut_raised;
  bit          op_write [OPS];
  logic [5:0]  op_address [OPS];
  logic [15:0] op_data [OPS];
  logic [15:0] op_read [OPS];
  real         op_ack [OPS];

  task automatic run_op(input int index, input int hold = 0);
    bit aborted;
    access(op_write[index], op_address[index], op_data[index], op_read[index], op_ack[index], aborted, hold);
    if (aborted)
      access(op_write[index], op_address[index], op_data[index], op_read[index], op_ack[index], aborted, hold);
    if (aborted)
      complain($sformatf("transfer %0d aborted twice", index));
  endtask

  // Replay the acknowledged transfers in order, with the core reset clearing the registers where
  // it fell: a read must return the register's value at its acknowledge
  task automatic judge();
    logic [15:0] bias_value;
    logic [15:0] gain_value;
    bit reset_done;
    bias_value = '0;
    gain_value = '0;
    reset_done = port_cut;
    for (int index = 0; index < OPS; index++) begin
      if (!reset_done && op_ack[index] > cut_fall + 0.2) begin
        if (op_ack[index] < cut_rise)
          complain($sformatf("transfer %0d acknowledged %0.3f ns after rst_n fell, while it is low", index,
                             op_ack[index] - cut_fall));
        bias_value = '0;
        gain_value = '0;
        reset_done = 1'b1;
      end
      if (op_write[index]) begin
        if (op_address[index] == ADDR_BIAS)
          bias_value = op_data[index];
        else
          gain_value = op_data[index];
      end else if (op_read[index] !== (op_address[index] == ADDR_BIAS ? bias_value : gain_value)) begin
        complain($sformatf("read %0d of %02h returned %04h, acknowledged %s the reset, expected %04h", index,
                           op_address[index], op_read[index], reset_done ? "after" : "before",
                           op_address[index] == ADDR_BIAS ? bias_value : gain_value));
      end
    end
  endtask

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      finished = 1'b0;
      errors = 0;
      acks = 0;
      @(posedge go);
      op_write = '{1'b1, scenario % 2 == 0, 1'b1, 1'b0, 1'b0};
      op_address = '{ADDR_BIAS, ADDR_BIAS, ADDR_GAIN0, ADDR_BIAS, ADDR_GAIN0};
      op_data = '{16'h00ab, 16'h0123, 16'h0055, 16'h0000, 16'h0000};
      run_op(0);

      // The cut transfer starts on a fixed edge, so that the reset can be placed before it
      repeat (12) @(posedge reg_clk);
      -> cut_raised;
      cut_request = $realtime;
      run_op(1);
      run_op(2, 3);
      run_op(3);
      run_op(4);
      judge();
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
  // Each reset is held for the 200 ns minimum and released 1 ns after the next edge of its clock,
  // as its synchronizer releases it
  localparam real RESET_NS = 200.0;
  localparam int MAX_GROUPS = 64;

  // +scenario=0 (write) or 1 (read); +phase_ns places reg_clk's rise after clk's
  int scenario;
  real phase;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic port_a = 1'b0;
  logic port_b = 1'b0;
  logic rst_a = 1'b0;
  logic rst_b = 1'b0;
  bit port_cut;
  logic go = 1'b0;
  real cut_fall_a;
  real cut_fall_b;
  real cut_rise;

  // First rising edges of the clocks
  localparam real CLK_FIRST = CLK_PERIOD / 2.0;
  real REG_FIRST;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    if (!$value$plusargs("phase_ns=%f", phase))
      phase = 0.02;
    REG_FIRST = CLK_FIRST + phase;
    #(REG_FIRST);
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

  race_lane u_a (.clk, .reg_clk, .core_rst_n(rst_a), .port_rst_n(port_a), .master_rst_n(port_b), .go, .scenario, .lane(-1),
                 .cut_fall(cut_fall_a), .cut_rise, .port_cut, .finished(finished_a), .errors(errors_a));
  race_lane u_b (.clk, .reg_clk, .core_rst_n(rst_b), .port_rst_n(port_b), .master_rst_n(port_b), .go, .scenario, .lane(-2),
                 .cut_fall(cut_fall_b), .cut_rise, .port_cut, .finished(finished_b), .errors(errors_b));

  // Registers that differ between a and b just after the edge, and how many ways each splits
  bit racing [MAX_GROUPS];
  int radix [MAX_GROUPS];
  int combos;
  event split;
  event align;

  `define MIX_EVEN(width) {(width + 1) / 2 {2'b01}}

  for (genvar i = 0; i < LANES; i++) begin : g_c
    race_lane u_lane (.clk, .reg_clk, .core_rst_n(rst_b), .port_rst_n(port_b), .master_rst_n(port_b), .go, .scenario, .lane(i),
                      .cut_fall(cut_fall_b), .cut_rise, .port_cut, .finished(finished_c[i]), .errors(errors_c[i]));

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
    port_a = 1'b0;
    port_b = 1'b0;
    rst_a = 1'b0;
    rst_b = 1'b0;
    go = 1'b0;
    repeat (6) @(posedge reg_clk);
    -> align;
    #1.0;
    port_a = 1'b1;
    port_b = 1'b1;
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
    if (port_cut)
      cut_rise = REG_FIRST + REG_PERIOD * $ceil((edge_time + RESET_NS - REG_FIRST) / REG_PERIOD) + 1.0;
    else
      cut_rise = CLK_FIRST + CLK_PERIOD * $ceil((edge_time + RESET_NS - CLK_FIRST) / CLK_PERIOD) + 1.0;
    #(edge_time - 2.0 * SKEW - $realtime);
    check_aligned(where);
    #(SKEW);
    if (port_cut)
      port_b = 1'b0;
    else
      rst_b = 1'b0;
    #(2.0 * SKEW);
    if (port_cut)
      port_a = 1'b0;
    else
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
    port_a = 1'b1;
    port_b = 1'b1;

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
    port_cut = scenario >= 2;
    verbose = $test$plusargs("verbose");
    failures = 0;
    episodes = 0;
    raced = 0;
    splits = 0;
    // The cut request is raised 51 ns after the base edge and acknowledged by about 350 ns, and
    // the next one is held after its acknowledge until about 700 ns
    for (int k = 1; k <= 56; k++)
      episode(1'b0, k);
    for (int m = 1; m <= 14; m++)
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
