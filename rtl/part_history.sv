// Tap history memory

module part_history #(
  parameter int TAPS = zfb_pkg::TAPS
) (
  input  logic                     clk,
  input  logic                     test_mode,

  input  logic [15:0]              sample,
  input  logic [7:0]               index,
  input  logic                     valid,
  output logic [16*(TAPS-1)-1:0]   history,

  input  logic                     bist_en,
  input  logic [TAPS-2:0]          bist_a_men,
  input  logic [TAPS-2:0]          bist_b_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  output logic [16*(TAPS-1)-1:0]   bist_a_dout
);

  localparam int BANKS = TAPS - 1;

  // Read two samples ahead: the word then sits in the history register in the
  // same cycle as its sample, and the write address trails the read by two.
  logic [7:0] read_addr;

  assign read_addr = index + 8'd2;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [15:0] write_data;
    logic [15:0] read_data;

    // feed each bank from the one before it
    if (bank == 0) begin : g_first
      assign write_data = sample;
    end else begin : g_next
      assign write_data = history[16*(bank-1) +: 16];
    end

    zfb_sram_hist u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .write_en    (valid),
      .write_addr  (index),
      .write_data  (write_data),
      .read_en     (valid),
      .read_addr   (read_addr),
      .read_data   (read_data),
      .bist_en     (bist_en),
      .bist_a_men  (bist_a_men[bank]),
      .bist_b_men  (bist_b_men[bank]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   ({16{bist_data}}),
      .bist_a_dout (bist_a_dout[16*bank +: 16])
    );

    always_ff @(posedge clk) begin
      history[16*bank +: 16] <= read_data;
    end
  end

endmodule
