// Output lane

module top_output_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_valid,
  input  logic [31:0] part_data,
  input  logic [11:0] part_tag,
  input  logic        mask,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_tag
);

  logic        middle_valid;
  logic [31:0] middle_data;
  logic [11:0] middle_tag;
  logic        send;

  assign send = middle_valid && !mask;

  // Keep data and tag while the lane is idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_data <= '0;
      middle_tag <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
    end else begin
      middle_valid <= part_valid;
      if (part_valid) begin
        middle_data <= part_data;
        middle_tag <= part_tag;
      end

      out_valid <= send;
      if (send) begin
        out_data <= middle_data;
        out_tag <= middle_tag;
      end
    end
  end

endmodule
