// Bin gain, discard and output register

module part_gain (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  bc_gain,
  input  logic [4:0]   bc_bin,
  input  logic [6:0]   win_start,

  input  logic [31:0]  bin_data,
  input  logic [7:0]   bin_count,
  input  logic         read_active,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [11:0]  out_tag
);

  // register the broadcast, with a gain copy for each part
  logic [15:0] gain_re;
  logic [15:0] gain_im;
  logic [4:0]  bin;
  logic [6:0]  start;

  (* keep *)
  always_ff @(posedge clk) begin
    gain_re <= bc_gain;
    gain_im <= bc_gain;
  end

  always_ff @(posedge clk) begin
    bin <= bc_bin;
    start <= win_start;
  end

  // Take the block's flag as its first bin leaves the FFT. The read of that
  // block is still running then, so read_active still belongs to it.
  logic block_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (bin_count == 8'd0) begin
      block_valid <= read_active;
    end
  end

  // scale by the upper and lower gain bytes apart
  logic signed [23:0] high_re;
  logic signed [23:0] low_re;
  logic signed [23:0] high_im;
  logic signed [23:0] low_im;
  logic [4:0]         product_bin;
  logic [2:0]         product_channel;

  always_ff @(posedge clk) begin
    high_re <= 24'(signed'(bin_data[15:0])) * 24'(signed'({1'b0, gain_re[15:8]}));
    low_re <= 24'(signed'(bin_data[15:0])) * 24'(signed'({1'b0, gain_re[7:0]}));
    high_im <= 24'(signed'(bin_data[31:16])) * 24'(signed'({1'b0, gain_im[15:8]}));
    low_im <= 24'(signed'(bin_data[31:16])) * 24'(signed'({1'b0, gain_im[7:0]}));
    product_bin <= bin;
    product_channel <= bin_count[7:5];
  end

  // round, saturate and drop the edge bins
  logic               keep;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic [15:0]        scaled_re;
  logic [15:0]        scaled_im;

  assign keep = block_valid && (product_bin < 5'd12 || product_bin >= 5'd20);
  assign rounded_re = 19'(((33'(high_re) <<< 8) + 33'(low_re) + 33'sd8192) >>> 14);
  assign rounded_im = 19'(((33'(high_im) <<< 8) + 33'(low_im) + 33'sd8192) >>> 14);
  assign scaled_re = rounded_re > 19'sd32767 ? 16'h7fff : rounded_re < -19'sd32768 ? 16'h8000 : rounded_re[15:0];
  assign scaled_im = rounded_im > 19'sd32767 ? 16'h7fff : rounded_im < -19'sd32768 ? 16'h8000 : rounded_im[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= keep;
      if (keep) begin
        out_data <= {scaled_im, scaled_re};
        out_tag <= {start + 7'(product_channel), product_bin};
      end
    end
  end

endmodule
