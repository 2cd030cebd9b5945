// 256x32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Register the request
  logic        select_n;
  logic        write_n;
  logic        macro_read;
  logic [7:0]  address;
  logic [31:0] data;
  logic        address_clk;
  logic        data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 1'b1;
      write_n <= 1'b1;
      macro_read <= 1'b0;
    end else begin
      select_n <= !(read_enable || write_enable);
      write_n <= !write_enable;
      macro_read <= !select_n && write_n;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_enable || write_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= write_enable ? write_address : read_address;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= write_data;
  end

  // Clock the macro only in cycles that access it
  // The macro's clock buffer and input flops switch on every edge, selected
  // or not, so it sees an edge only when the request register holds a read
  // or a write. dout0 keeps its value while the clock stands.
  logic macro_select;
  logic macro_clk;

  assign macro_select = !select_n;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Deselect port 1
  // With clk1 held low, port 1's select and row flops keep their power-up
  // state, which can leave a port-1 word line on for one row and slows that
  // row's reads. The port is clocked while the core is in reset, so that its
  // flops load csb1 high, and then stands.
  logic port1_clk;

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  // Place the macro with port 1 deselected
  logic [31:0] macro_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (data),
    .dout0  (macro_data),
    .clk1   (port1_clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

  // Take the read data
  // dout0 changes after the falling edge of the cycle in which the macro
  // registers the address. Nothing but this flop may sit on that path.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // Check for one request a cycle
  one_request : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable));

endmodule
