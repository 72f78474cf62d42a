// Root clock gates

module top_clock_ctrl
  import zfb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [WINDOWS-1:0] part_on,
  input  logic [WINDOWS-1:0] select_on,
  output logic [WINDOWS-1:0] part_clk,
  output logic [WINDOWS-1:0] select_clk,
  output logic               stream_clk,
  output logic               stream_east_clk
);

  logic [WINDOWS-1:0] part_enable;
  logic [WINDOWS-1:0] select_enable;
  logic               stream_enable;
  logic               stream_east_enable;

  // Register the enables beside the gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_enable <= '0;
      select_enable <= '0;
      stream_enable <= 1'b0;
      stream_east_enable <= 1'b0;
    end else begin
      part_enable <= part_on;
      select_enable <= select_on;
      stream_enable <= |select_on;
      stream_east_enable <= select_on[1] || select_on[3];
    end
  end

  // Keep every partition clocked while rst_n is low, so that its BIST collar
  // can take the macros out of BIST with their enables low on both sides of
  // the BIST_EN edge. rst_n is released on a clk edge, after which the gate
  // closes before the next one: a partition leaves reset with its clock off
  // unless its enable is set, and no partition flop sees an edge with rst_n
  // released and its enable clear.
  logic part_reset;

  assign part_reset = !rst_n;

  for (genvar i = 0; i < WINDOWS; i++) begin : g_window
    zfb_clock_gate u_part_gate (
      .clk      (clk),
      .enable   (part_enable[i] || part_reset),
      .test_mode(test_mode),
      .gated_clk(part_clk[i])
    );

    zfb_clock_gate u_select_gate (
      .clk      (clk),
      .enable   (select_enable[i]),
      .test_mode(test_mode),
      .gated_clk(select_clk[i])
    );
  end

  zfb_clock_gate u_stream_gate (
    .clk      (clk),
    .enable   (stream_enable),
    .test_mode(test_mode),
    .gated_clk(stream_clk)
  );

  zfb_clock_gate u_stream_east_gate (
    .clk      (clk),
    .enable   (stream_east_enable),
    .test_mode(test_mode),
    .gated_clk(stream_east_clk)
  );

endmodule
