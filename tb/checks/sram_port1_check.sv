// SRAM port-1 clock check

module sram_port1_check (
  input wire clk0,
  input wire clk1
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime port0_rise = -1.0e9;
  realtime port1_rise = 0.0;
  realtime half_pulse;
  bit      port1_high = 1'b0;
  bit      with_port0;
  bit      reset_seen = 1'b0;

  // Time the rising edges
  always @(posedge clk0) port0_rise = $realtime;

  always @(posedge clk1) begin
    port1_rise = $realtime;
    port1_high = 1'b1;
  end

  // Judge each port-1 pulse as it ends
  // Both clocks are gated from the core clock, so two rises in one cycle lie much closer than half
  // the pulse. Port 1 runs alone only once the reset has deselected port 0. Pulses before that are
  // not judged, because a netlist or a mutant run starts from random or zero state.
  always @(negedge clk1) begin
    if (port1_high) begin
      half_pulse = ($realtime - port1_rise) / 2.0;
      with_port0 = port0_rise - port1_rise <= half_pulse && port1_rise - port0_rise <= half_pulse;
      if (!with_port0) begin
        reset_seen = 1'b1;
      end else if (reset_seen) begin
        $display("BENCH FAIL %0t: %m: port 1 clocked in a cycle of port 0", $realtime);
        $error("BENCH FAIL");
        $finish;
      end
    end
    port1_high = 1'b0;
  end

endmodule

// Attach to every macro
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_port1_check u_port1_check (
  .clk0 (clk0),
  .clk1 (clk1)
);
