// 256x32 SRAM macro, behavioural model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:255];
  reg [31:0] dout0;
  reg [31:0] dout1;

  // Register port 0 on the rising edge
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // Write or read port 0 on the falling edge
  integer lane;

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane]) begin
          mem[addr0_reg][8 * lane +: 8] <= din0_reg[8 * lane +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  // Read port 1 the same way
  reg       csb1_reg;
  reg [7:0] addr1_reg;

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= mem[addr1_reg];
    end
  end

endmodule
