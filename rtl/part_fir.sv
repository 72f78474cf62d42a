// Polyphase filter arithmetic

module part_fir #(
  parameter int TAPS = zfb_pkg::TAPS
) (
  input  logic                     clk,
  input  logic [15:0]              sample,
  input  logic [16*(TAPS-1)-1:0]   history,
  input  logic [16*TAPS-1:0]       coef,
  output logic [31:0]              filtered
);

  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int SUM_W = TAPS > 4 ? 27 : 26;

  // tap 0 is the new sample, tap k the sample of k blocks before
  logic [15:0] tap_word [TAPS];

  assign tap_word[0] = sample;

  for (genvar tap = 1; tap < TAPS; tap++) begin : g_tap_word
    assign tap_word[tap] = history[16*(tap-1) +: 16];
  end

  // Split each 8-bit factor into a signed upper and an unsigned lower nibble,
  // so that the multiply takes two short stages instead of one long one.
  logic signed [19:0] upper [TAPS][2];
  logic signed [19:0] lower [TAPS][2];
  logic signed [23:0] product [TAPS][2];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_multiply
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [3:0] upper_nibble;
      logic signed [4:0] lower_nibble;
      logic signed [15:0] weight;

      assign upper_nibble = tap_word[tap][8*part+4 +: 4];
      assign lower_nibble = {1'b0, tap_word[tap][8*part +: 4]};
      assign weight = coef[16*tap +: 16];

      always_ff @(posedge clk) begin
        upper[tap][part] <= 20'(upper_nibble) * 20'(weight);
        lower[tap][part] <= 20'(lower_nibble) * 20'(weight);
        product[tap][part] <= {upper[tap][part], 4'b0000} + 24'(lower[tap][part]);
      end
    end
  end

  // add in pairs, then the pairs
  logic signed [SUM_W-1:0] pair_sum [PAIRS][2];
  logic signed [SUM_W-1:0] total [2];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    for (genvar part = 0; part < 2; part++) begin : g_part
      if (2*pair + 1 < TAPS) begin : g_two
        always_ff @(posedge clk) begin
          pair_sum[pair][part] <= SUM_W'(product[2*pair][part]) + SUM_W'(product[2*pair+1][part]);
        end
      end else begin : g_one
        always_ff @(posedge clk) begin
          pair_sum[pair][part] <= SUM_W'(product[2*pair][part]);
        end
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_total
    logic signed [SUM_W-1:0] sum;

    always_comb begin
      sum = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        sum = sum + pair_sum[pair][part];
      end
    end

    always_ff @(posedge clk) begin
      total[part] <= sum;
    end
  end

  // round half up at bit 8 and saturate to 16 bits
  for (genvar part = 0; part < 2; part++) begin : g_round
    logic signed [SUM_W-9:0] rounded;

    assign rounded = (SUM_W-8)'((total[part] + SUM_W'(128)) >>> 8);

    always_ff @(posedge clk) begin
      if (rounded > (SUM_W-8)'(32767)) begin
        filtered[16*part +: 16] <= 16'h7fff;
      end else if (rounded < -(SUM_W-8)'(32768)) begin
        filtered[16*part +: 16] <= 16'h8000;
      end else begin
        filtered[16*part +: 16] <= rounded[15:0];
      end
    end
  end

endmodule
