// Latch and clock gate models

`timescale 1ns/1ps

// Update every latch with a non-blocking assignment, so that a flop that
// captures on the edge that opens the latch takes its old value, as silicon does.
module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D, GATE_N, RESET_B;
  output Q;
  /*verilator tracing_off*/
  reg state;
  /*verilator tracing_on*/

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else if (!GATE_N)
      state <= D;

  assign Q = state;
endmodule

module sg13g2_dlhrq_1 (D, GATE, RESET_B, Q);
  input D, GATE, RESET_B;
  output Q;
  /*verilator tracing_off*/
  reg state;
  /*verilator tracing_on*/

  always @(D or GATE or RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else if (GATE)
      state <= D;

  assign Q = state;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  input CLK, GATE;
  output GCLK;
  /*verilator tracing_off*/
  reg open;
  /*verilator tracing_on*/

  always @(CLK or GATE)
    if (!CLK)
      open <= GATE;

  assign GCLK = CLK & open;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  input GATE, CLK, SCE;
  output GCLK;
  /*verilator tracing_off*/
  reg open;
  /*verilator tracing_on*/

  always @(CLK or GATE or SCE)
    if (!CLK)
      open <= GATE | SCE;

  assign GCLK = CLK & open;
endmodule
