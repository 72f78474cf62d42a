// Gain store

module top_gain_store
  import zfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [4:0]  word,
  input  logic [15:0] write_data,
  input  logic [4:0]  bin,
  output logic [15:0] bin_gain,
  output logic [15:0] read_data
);

  localparam int LOW_BINS = KEPT_BINS / 2;
  localparam int DISCARDED = BRANCHES - KEPT_BINS;

  logic [15:0] store[KEPT_BINS];
  logic        discarded;
  logic [4:0]  kept;

  // Clock each word only on its own write
  for (genvar k = 0; k < KEPT_BINS; k++) begin : g_word
    logic        word_clk;
    logic [15:0] value;

    zfb_clock_gate u_gate (
      .clk      (clk),
      .enable   (write && word == 5'(k)),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign store[k] = value;
  end

  // Map the bin to its kept index
  assign discarded = bin >= 5'(LOW_BINS) && bin < 5'(LOW_BINS + DISCARDED);
  assign kept = bin < 5'(LOW_BINS) ? bin : bin - 5'(DISCARDED);
  assign bin_gain = discarded ? '0 : store[kept];

  assign read_data = store[word];

endmodule
