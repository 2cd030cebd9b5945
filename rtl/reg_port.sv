// Register port

module reg_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  output logic [11:0]  bias,
  output logic [127:0] gain,
  output logic         restart_pending,
  input  logic         restart_taken,
  input  logic         field_done
);

  // Run the handshake
  // No reset clears port_request, done or the acknowledge synchronizer between
  // edges, so start, take and finish change only at reg_clk edges.
  logic port_request;
  logic done;
  logic acknowledge_sync;
  logic acknowledge_held;
  logic start;
  logic take;
  logic finish;

  assign start = reg_req && !port_request && !done && !acknowledge_sync;
  assign take = port_request && acknowledge_sync && !acknowledge_held;
  assign finish = port_request && acknowledge_held;

  // Clear port_request on the clock edge, not at once, so that a request
  // captured just before a register-port reset still reaches the core.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_request <= 1'b0;
    end else if (start) begin
      port_request <= 1'b1;
    end else if (finish) begin
      port_request <= 1'b0;
    end
  end

  // Raise reg_ack an edge after the read data, unless the core is in reset.
  // Only this flop samples the core reset here, and done follows it an edge
  // later; a stopped transfer is captured again from the held request.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (finish && rst_n) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      done <= 1'b0;
    end else if (!reg_req) begin
      done <= 1'b0;
    end else if (reg_ack) begin
      done <= 1'b1;
    end
  end

  // Hold the transfer
  // These flops have no reset, so that a register-port reset cannot change
  // what the core is about to sample.
  logic        hold_clk;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [11:0] hold_wdata;

  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata[11:0];
  end

  // Perform the access on clk
  logic        core_acknowledge;
  logic [15:0] core_read_data;

  reg_file u_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (port_request),
    .write_enable    (hold_we),
    .address         (hold_addr),
    .write_data      (hold_wdata),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .bias            (bias),
    .gain            (gain),
    .restart_pending (restart_pending),
    .restart_taken   (restart_taken),
    .field_done      (field_done)
  );

  // Synchronize the acknowledge
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    acknowledge_held <= acknowledge_sync;
  end

  // Return the read data
  // A core reset that splits this load between bits also stops reg_ack on the
  // next edge, as long as it lasts the four reg_clk cycles of the minimum.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (take && rst_n) begin
      reg_rdata <= hold_we ? 16'h0000 : core_read_data;
    end
  end

endmodule
