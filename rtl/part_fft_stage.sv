// FFT delay-feedback stage

module part_fft_stage #(
  parameter int STAGE = 0,
  parameter int OUT_W = 18
) (
  input  logic                     clk,

  // position in the block of the sample on in_re and in_im
  input  logic [4:0]               index,
  input  logic signed [17:0]       in_re,
  input  logic signed [17:0]       in_im,
  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im
);

  localparam int SPAN = 1 << STAGE;

  logic               combine;
  logic               rotate;
  logic signed [17:0] twiddled_re;
  logic signed [17:0] twiddled_im;

  if (STAGE < 2) begin : g_trivial
    // Stage 0 only uses W32^0 and stage 1 adds W32^8 = -j, which is folded
    // into the butterfly as a swap of the parts and a change of sign.
    assign combine = index[STAGE];
    assign rotate = STAGE == 1 && index[0];
    assign twiddled_re = in_re;
    assign twiddled_im = in_im;
  end else if (STAGE == 2) begin : g_eighth
    // Stage 2 only needs W32^0, W32^4, W32^8 and W32^12. W32^4 and W32^12 are
    // 11585 times (1 - j) and (-1 - j), so one shared constant multiplier per
    // part replaces the four general ones.
    logic               scaled;
    logic signed [18:0] first;
    logic signed [18:0] second;
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;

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
    logic [1:0] combine_pipe;

    always_ff @(posedge clk) begin
      combine_pipe <= {combine_pipe[0], index[STAGE]};
    end

    assign combine = combine_pipe[1];
    assign rotate = 1'b0;
    assign twiddled_re = rotated_re;
    assign twiddled_im = rotated_im;
  end else begin : g_twiddle
    logic [4:0]         index_next;
    logic [3:0]         power;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;

    // look up the twiddle for the next sample, unity in the first half span
    assign index_next = index + 5'd1;
    assign power = 4'((index_next & 5'(SPAN - 1)) << (4 - STAGE));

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
      if (!index_next[STAGE]) begin
        {twiddle_re, twiddle_im} = {16'sd16384, 16'sd0};
      end
    end

    always_ff @(posedge clk) begin
      weight_re <= twiddle_re;
      weight_im <= twiddle_im;
    end

    // multiply, then add and round in the next stage
    logic signed [33:0] product_rr;
    logic signed [33:0] product_ii;
    logic signed [33:0] product_ri;
    logic signed [33:0] product_ir;
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;

    always_ff @(posedge clk) begin
      product_rr <= 34'(in_re) * 34'(weight_re);
      product_ii <= 34'(in_im) * 34'(weight_im);
      product_ri <= 34'(in_im) * 34'(weight_re);
      product_ir <= 34'(in_re) * 34'(weight_im);
    end

    always_ff @(posedge clk) begin
      rotated_re <= 18'((35'(product_rr) - 35'(product_ii) + 35'sd8192) >>> 14);
      rotated_im <= 18'((35'(product_ri) + 35'(product_ir) + 35'sd8192) >>> 14);
    end

    // delay the butterfly control by the multiplier stages
    logic [1:0] combine_pipe;

    always_ff @(posedge clk) begin
      combine_pipe <= {combine_pipe[0], index[STAGE]};
    end

    assign combine = combine_pipe[1];
    assign rotate = 1'b0;
    assign twiddled_re = rotated_re;
    assign twiddled_im = rotated_im;
  end

  // butterfly against the delay line
  logic signed [17:0] delay_re [SPAN];
  logic signed [17:0] delay_im [SPAN];
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic signed [17:0] partner_re;
  logic signed [17:0] partner_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;

  assign held_re = delay_re[SPAN-1];
  assign held_im = delay_im[SPAN-1];
  assign partner_re = rotate ? twiddled_im : twiddled_re;
  assign partner_im = rotate ? twiddled_re : twiddled_im;

  // add and halve, subtracting on the imaginary side for -j
  assign sum_re = 18'((19'(held_re) + 19'(partner_re)) >>> 1);
  assign difference_re = 18'((19'(held_re) - 19'(partner_re)) >>> 1);
  assign sum_im = rotate ? 18'((19'(held_im) - 19'(partner_im)) >>> 1) : 18'((19'(held_im) + 19'(partner_im)) >>> 1);
  assign difference_im = rotate ? 18'((19'(held_im) + 19'(partner_im)) >>> 1) : 18'((19'(held_im) - 19'(partner_im)) >>> 1);

  assign result_re = combine ? sum_re : held_re;
  assign result_im = combine ? sum_im : held_im;

  always_ff @(posedge clk) begin
    if (combine) begin
      delay_re[0] <= difference_re;
      delay_im[0] <= difference_im;
    end else begin
      delay_re[0] <= twiddled_re;
      delay_im[0] <= twiddled_im;
    end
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
