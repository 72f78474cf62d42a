// Broadcast register

module top_broadcast
  import zfb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [TAPS*16-1:0] taps,
  input  logic [4:0]         bin,
  input  logic [15:0]        gain,
  output logic [TAPS*16-1:0] bc_coef,
  output logic [4:0]         bc_bin,
  output logic [15:0]        bc_gain
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_coef <= '0;
      bc_bin <= '0;
      bc_gain <= '0;
    end else begin
      bc_coef <= taps;
      bc_bin <= bin;
      bc_gain <= gain;
    end
  end

endmodule
