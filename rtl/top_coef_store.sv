// Coefficient store

module top_coef_store
  import zfb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               write,
  input  logic [6:0]         word,
  input  logic [15:0]        write_data,
  input  logic [4:0]         branch,
  output logic [TAPS*16-1:0] taps,
  output logic [15:0]        read_data
);

  localparam int WORDS = BRANCHES * TAPS;

  logic [15:0] store[WORDS];

  // Clock each word only on its own write
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic [15:0] value;

    zfb_clock_gate u_gate (
      .clk      (clk),
      .enable   (write && word == 7'(w)),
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

    assign store[w] = value;
  end

  // Select the taps of the branch on the bus
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    assign taps[16*k+:16] = store[TAPS*branch+k];
  end

  assign read_data = store[word];

endmodule
