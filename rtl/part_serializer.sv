// Partition input register and serializer

module part_serializer #(
  parameter int TAPS = zfb_pkg::TAPS
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [127:0]         win_data,
  input  logic                 win_valid,
  input  logic [2:0]           win_slot,
  input  logic [4:0]           win_branch,
  input  logic                 win_block_start,
  input  logic [16*TAPS-1:0]   bc_coef,

  output logic [15:0]          sample,
  output logic [16*TAPS-1:0]   coef,
  output logic [7:0]           index,
  output logic                 valid,
  output logic                 block_start
);

  // register the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      valid <= 1'b0;
      block_start <= 1'b0;
    end else begin
      index <= {win_branch, win_slot};
      valid <= win_valid;
      block_start <= win_block_start;
    end
  end

  // take window channel c in slot c
  always_ff @(posedge clk) begin
    sample <= win_data[16*win_slot +: 16];
    coef <= bc_coef;
  end

endmodule
