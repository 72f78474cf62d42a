// FFT delay-feedback stage

module part_fft_stage #(
  parameter int STAGE = 0,
  parameter int OUT_W = 18
) (
  input  logic                     clk,

  // position in the block of the sample on in_re and in_im in the next cycle
  input  logic [4:0]               index_next,
  input  logic signed [17:0]       in_re,
  input  logic signed [17:0]       in_im,
  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im
);

  localparam int SPAN = 1 << STAGE;

  logic               combine_re;
  logic               combine_im;
  logic               rotate_re;
  logic               rotate_im;
  logic signed [17:0] twiddled_re;
  logic signed [17:0] twiddled_im;

  if (STAGE < 2) begin : g_trivial
    // Stage 0 only uses W32^0 and stage 1 adds W32^8 = -j, which is folded
    // into the butterfly as a swap of the parts and a change of sign.
    // Each part gets its own copy of the controls, because one register
    // would drive both 18-bit butterflies and their muxes.
    (* keep *)
    always_ff @(posedge clk) begin
      combine_re <= index_next[STAGE];
      combine_im <= index_next[STAGE];
    end

    if (STAGE == 1) begin : g_rotate
      (* keep *)
      always_ff @(posedge clk) begin
        rotate_re <= index_next[0];
        rotate_im <= index_next[0];
      end
    end else begin : g_straight
      assign rotate_re = 1'b0;
      assign rotate_im = 1'b0;
    end

    assign twiddled_re = in_re;
    assign twiddled_im = in_im;
  end else if (STAGE == 2) begin : g_eighth
    // Stage 2 only needs W32^0, W32^4, W32^8 and W32^12. W32^4 and W32^12 are
    // 11585 times (1 - j) and (-1 - j), so one shared constant multiplier per
    // part replaces the four general ones.
    logic [4:0]         index;
    logic               scaled;
    logic signed [18:0] first;
    logic signed [18:0] second;
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;

    always_ff @(posedge clk) begin
      index <= index_next;
    end

    // form the operands of the constant multiply
    always_ff @(posedge clk) begin
      scaled <= index[2] && index[0];
      if (!index[2] || index[1:0] == 2'd0) begin
        first <= 19'(in_re);
        second <= 19'(in_im);
      end else if (index[1:0] == 2'd1) begin
        first <= 19'(in_re) + 19'(in_im);
        second <= 19'(in_im) - 19'(in_re);
      end else if (index[1:0] == 2'd2) begin
        first <= 19'(in_im);
        second <= -19'(in_re);
      end else begin
        first <= 19'(in_im) - 19'(in_re);
        second <= -19'(in_re) - 19'(in_im);
      end
    end

    // scale by 11585 and round, or pass the exact twiddles
    always_ff @(posedge clk) begin
      if (scaled) begin
        rotated_re <= 18'((33'(first) * 33'sd11585 + 33'sd8192) >>> 14);
        rotated_im <= 18'((33'(second) * 33'sd11585 + 33'sd8192) >>> 14);
      end else begin
        rotated_re <= 18'(first);
        rotated_im <= 18'(second);
      end
    end

    // delay the butterfly control by the multiplier stages
    logic combine_delayed;

    always_ff @(posedge clk) begin
      combine_delayed <= index[STAGE];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      combine_re <= combine_delayed;
      combine_im <= combine_delayed;
    end

    assign rotate_re = 1'b0;
    assign rotate_im = 1'b0;
    assign twiddled_re = rotated_re;
    assign twiddled_im = rotated_im;
  end else begin : g_twiddle
    logic [4:0]         index;
    logic [3:0]         power;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;

    always_ff @(posedge clk) begin
      index <= index_next;
    end

    // look up the twiddle for the next cycle, unity in the first half span
    assign power = 4'((index & 5'(SPAN - 1)) << (4 - STAGE));

    always_comb begin
      case (power)
        4'd0:    {twiddle_re, twiddle_im} = {16'sd16384, 16'sd0};
        4'd1:    {twiddle_re, twiddle_im} = {16'sd16069, -16'sd3196};
        4'd2:    {twiddle_re, twiddle_im} = {16'sd15137, -16'sd6270};
        4'd3:    {twiddle_re, twiddle_im} = {16'sd13623, -16'sd9102};
        4'd4:    {twiddle_re, twiddle_im} = {16'sd11585, -16'sd11585};
        4'd5:    {twiddle_re, twiddle_im} = {16'sd9102, -16'sd13623};
        4'd6:    {twiddle_re, twiddle_im} = {16'sd6270, -16'sd15137};
        4'd7:    {twiddle_re, twiddle_im} = {16'sd3196, -16'sd16069};
        4'd8:    {twiddle_re, twiddle_im} = {16'sd0, -16'sd16384};
        4'd9:    {twiddle_re, twiddle_im} = {-16'sd3196, -16'sd16069};
        4'd10:   {twiddle_re, twiddle_im} = {-16'sd6270, -16'sd15137};
        4'd11:   {twiddle_re, twiddle_im} = {-16'sd9102, -16'sd13623};
        4'd12:   {twiddle_re, twiddle_im} = {-16'sd11585, -16'sd11585};
        4'd13:   {twiddle_re, twiddle_im} = {-16'sd13623, -16'sd9102};
        4'd14:   {twiddle_re, twiddle_im} = {-16'sd15137, -16'sd6270};
        default: {twiddle_re, twiddle_im} = {-16'sd16069, -16'sd3196};
      endcase
      if (!index[STAGE]) begin
        {twiddle_re, twiddle_im} = {16'sd16384, 16'sd0};
      end
    end

    // Use three real products: k1 = c (a + b), k2 = a (d - c) and k3 = b (c + d)
    // give c a - d b = k1 - k3 and d a + c b = k1 + k2 exactly. The weight sums
    // stay within 16 bits, because |c| + |d| is at most 23170.
    logic signed [15:0] weight_common;
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;

    // Keep the three weight registers apart. In stage 3 some of their bits are
    // equal, and merged flops would drive two Booth encoders each.
    (* keep *)
    always_ff @(posedge clk) begin
      weight_common <= twiddle_re;
      weight_re <= twiddle_im - twiddle_re;
      weight_im <= twiddle_re + twiddle_im;
    end

    // register the sum of the parts with the parts
    logic signed [18:0] operand_sum;
    logic signed [17:0] operand_re;
    logic signed [17:0] operand_im;

    always_ff @(posedge clk) begin
      operand_sum <= 19'(in_re) + 19'(in_im);
      operand_re <= in_re;
      operand_im <= in_im;
    end

    // multiply by the upper and lower weight bytes apart
    logic signed [26:0] common_high;
    logic signed [26:0] common_low;
    logic signed [25:0] re_high;
    logic signed [25:0] re_low;
    logic signed [25:0] im_high;
    logic signed [25:0] im_low;

    always_ff @(posedge clk) begin
      common_high <= 27'(operand_sum) * 27'(signed'(weight_common[15:8]));
      common_low <= 27'(operand_sum) * 27'(signed'({1'b0, weight_common[7:0]}));
      re_high <= 26'(operand_re) * 26'(signed'(weight_re[15:8]));
      re_low <= 26'(operand_re) * 26'(signed'({1'b0, weight_re[7:0]}));
      im_high <= 26'(operand_im) * 26'(signed'(weight_im[15:8]));
      im_low <= 26'(operand_im) * 26'(signed'({1'b0, weight_im[7:0]}));
    end

    // add the shifted partial products and round
    logic signed [34:0] total_re;
    logic signed [34:0] total_im;
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;

    assign total_re = ((35'(common_high) - 35'(im_high)) <<< 8) + 35'(common_low) - 35'(im_low) + 35'sd8192;
    assign total_im = ((35'(common_high) + 35'(re_high)) <<< 8) + 35'(common_low) + 35'(re_low) + 35'sd8192;

    always_ff @(posedge clk) begin
      rotated_re <= 18'(total_re >>> 14);
      rotated_im <= 18'(total_im >>> 14);
    end

    // delay the butterfly control by the multiplier stages
    logic [2:0] combine_pipe;

    always_ff @(posedge clk) begin
      combine_pipe <= {combine_pipe[1:0], index_next[STAGE]};
    end

    (* keep *)
    always_ff @(posedge clk) begin
      combine_re <= combine_pipe[2];
      combine_im <= combine_pipe[2];
    end

    assign rotate_re = 1'b0;
    assign rotate_im = 1'b0;
    assign twiddled_re = rotated_re;
    assign twiddled_im = rotated_im;
  end

  // butterfly against the delay line
  logic signed [17:0] delay_re [SPAN];
  logic signed [17:0] delay_im [SPAN];
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic signed [18:0] partner_re;
  logic signed [18:0] partner_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;

  assign held_re = delay_re[SPAN-1];
  assign held_im = delay_im[SPAN-1];

  // multiply by -j as a swap of the parts and a change of sign
  assign partner_re = rotate_re ? 19'(twiddled_im) : 19'(twiddled_re);
  assign partner_im = rotate_im ? -19'(twiddled_re) : 19'(twiddled_im);

  // add and halve
  assign sum_re = 18'((19'(held_re) + partner_re) >>> 1);
  assign difference_re = 18'((19'(held_re) - partner_re) >>> 1);
  assign sum_im = 18'((19'(held_im) + partner_im) >>> 1);
  assign difference_im = 18'((19'(held_im) - partner_im) >>> 1);

  assign result_re = combine_re ? sum_re : held_re;
  assign result_im = combine_im ? sum_im : held_im;

  always_ff @(posedge clk) begin
    delay_re[0] <= combine_re ? difference_re : twiddled_re;
    delay_im[0] <= combine_im ? difference_im : twiddled_im;
    for (int tap = 1; tap < SPAN; tap++) begin
      delay_re[tap] <= delay_re[tap-1];
      delay_im[tap] <= delay_im[tap-1];
    end
  end

  // saturate only where the output is narrower than the datapath
  if (OUT_W < 18) begin : g_saturate
    localparam logic signed [17:0] HIGHEST = 18'((1 << (OUT_W - 1)) - 1);
    localparam logic signed [17:0] LOWEST = -18'(1 << (OUT_W - 1));

    always_ff @(posedge clk) begin
      out_re <= OUT_W'(result_re > HIGHEST ? HIGHEST : result_re < LOWEST ? LOWEST : result_re);
      out_im <= OUT_W'(result_im > HIGHEST ? HIGHEST : result_im < LOWEST ? LOWEST : result_im);
    end
  end else begin : g_full
    always_ff @(posedge clk) begin
      out_re <= result_re;
      out_im <= result_im;
    end
  end

endmodule
