// 32-point streaming FFT

module part_fft (
  input  logic         clk,

  // corner-turn read data, two cycles behind its read count
  input  logic [31:0]  turn_data,
  input  logic [7:0]   read_count,

  // bins in natural order, saturated to 16 bits
  output logic [31:0]  bin_data,
  output logic [7:0]   bin_count
);

  localparam int STAGES = 5;

  // cycles from the read count to each stage input
  function automatic int stage_offset(int stage);
    int offset;
    offset = 2;
    for (int previous = 0; previous < stage; previous++) begin
      offset += (1 << previous) + (previous < 2 ? 1 : previous == 2 ? 3 : 4);
    end
    return offset;
  endfunction

  logic signed [17:0] stage_re [STAGES];
  logic signed [17:0] stage_im [STAGES];
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;

  assign stage_re[0] = 18'(signed'(turn_data[15:0]));
  assign stage_im[0] = 18'(signed'(turn_data[31:16]));

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [4:0] index_next;

    // position of the sample that reaches the stage in the next cycle
    assign index_next = read_count[4:0] - 5'(stage_offset(stage) - 1);

    if (stage < STAGES - 1) begin : g_inner
      part_fft_stage #(
        .STAGE (stage),
        .OUT_W (18)
      ) u_stage (
        .clk        (clk),
        .index_next (index_next),
        .in_re      (stage_re[stage]),
        .in_im      (stage_im[stage]),
        .out_re     (stage_re[stage+1]),
        .out_im     (stage_im[stage+1])
      );
    end else begin : g_last
      part_fft_stage #(
        .STAGE (stage),
        .OUT_W (16)
      ) u_stage (
        .clk        (clk),
        .index_next (index_next),
        .in_re      (stage_re[stage]),
        .in_im      (stage_im[stage]),
        .out_re     (bin_re),
        .out_im     (bin_im)
      );
    end
  end

  assign bin_data = {bin_im, bin_re};
  assign bin_count = read_count - 8'(stage_offset(STAGES));

endmodule
