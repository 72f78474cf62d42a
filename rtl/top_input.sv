// Input and spine registers

module top_input (
  input  logic         stream_clk,
  input  logic         stream_east_clk,
  input  logic         rst_n,
  input  logic [255:0] cin_data,
  output logic [255:0] in_data,
  output logic [255:0] east_data
);

  // Capture the lanes at the west edge
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else begin
      in_data <= cin_data;
    end
  end

  // Repeat them at the spine centre for the east selectors
  always_ff @(posedge stream_east_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_data <= '0;
    end else begin
      east_data <= in_data;
    end
  end

endmodule
