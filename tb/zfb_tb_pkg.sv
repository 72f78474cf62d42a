// Cassowary-ZFB bench arithmetic

package zfb_tb_pkg;

  localparam int BRANCHES = 32;
  localparam int TAPS = 4;
  localparam int WIN_CHANNELS = 8;
  localparam int KEPT_BINS = 24;
  localparam int BLOCK_BINS = WIN_CHANNELS * KEPT_BINS;

  // W32^q for q = 0 .. 15, 16384 times cos and minus sin, rounded
  localparam int TWIDDLE_RE [16] = '{16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196,
                                     0, -3196, -6270, -9102, -11585, -13623, -15137, -16069};
  localparam int TWIDDLE_IM [16] = '{0, -3196, -6270, -9102, -11585, -13623, -15137, -16069,
                                     -16384, -16069, -15137, -13623, -11585, -9102, -6270, -3196};

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int rev5(int index);
    return {index[0], index[1], index[2], index[3], index[4]};
  endfunction

  function automatic int kept_bin(int k);
    return k < 12 ? k : k + 8;
  endfunction

  function automatic bit is_kept(int bin);
    return bin < 12 || bin >= 20;
  endfunction

  function automatic int bin_to_kept(int bin);
    return bin < 12 ? bin : bin - 8;
  endfunction

  // one branch of the polyphase filter, for I or Q
  function automatic longint fir_branch(longint sample [TAPS], longint coef [TAPS]);
    /* verilator no_inline_task */
    longint total = 0;
    for (int k = 0; k < TAPS; k++)
      total += coef[k] * sample[k];
    return saturate16((total + 128) >>> 8);
  endfunction

  // 32-point DIT FFT scaled by one half in every stage; returns 0 if a stage leaves 18 bits.
  // It stays out of line, because its unrolled loops would make the output checker too large
  // to compile in time.
  function automatic bit fft32(input longint v_re [BRANCHES], input longint v_im [BRANCHES],
                               output longint x_re [BRANCHES], output longint x_im [BRANCHES]);
    /* verilator no_inline_task */
    longint a_re [BRANCHES];
    longint a_im [BRANCHES];
    bit in_range = 1;

    for (int i = 0; i < BRANCHES; i++) begin
      a_re[i] = v_re[rev5(i)];
      a_im[i] = v_im[rev5(i)];
    end

    for (int stage = 0; stage < 5; stage++) begin
      int span = 1 << (stage + 1);
      int half = 1 << stage;
      for (int base = 0; base < BRANCHES; base += span) begin
        for (int j = 0; j < half; j++) begin
          longint w_re = TWIDDLE_RE[j * BRANCHES / span];
          longint w_im = TWIDDLE_IM[j * BRANCHES / span];
          longint u_re = a_re[base + j];
          longint u_im = a_im[base + j];
          longint b_re = a_re[base + j + half];
          longint b_im = a_im[base + j + half];
          longint t_re = (w_re * b_re - w_im * b_im + 8192) >>> 14;
          longint t_im = (w_re * b_im + w_im * b_re + 8192) >>> 14;
          a_re[base + j] = (u_re + t_re) >>> 1;
          a_im[base + j] = (u_im + t_im) >>> 1;
          a_re[base + j + half] = (u_re - t_re) >>> 1;
          a_im[base + j + half] = (u_im - t_im) >>> 1;
        end
      end
      for (int i = 0; i < BRANCHES; i++)
        if (a_re[i] < -131072 || a_re[i] > 131071 || a_im[i] < -131072 || a_im[i] > 131071)
          in_range = 0;
    end

    for (int i = 0; i < BRANCHES; i++) begin
      x_re[i] = saturate16(a_re[i]);
      x_im[i] = saturate16(a_im[i]);
    end
    return in_range;
  endfunction

  function automatic longint apply_gain(longint bin_value, longint gain);
    return saturate16((bin_value * gain + 8192) >>> 14);
  endfunction

  function automatic logic [31:0] pack_bin(longint re, longint im);
    logic [15:0] low = re[15:0];
    logic [15:0] high = im[15:0];
    return {high, low};
  endfunction

endpackage
