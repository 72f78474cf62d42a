// History bank wrapper

module zfb_sram_hist (
  input  logic        clk,
  input  logic        test_mode,

  // functional: port A writes, port B reads
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_data,
  output logic [15:0] bist_a_dout
);

  logic a_men;
  logic b_men;
  logic bist_a_men_gated;
  logic bist_b_men_gated;

  // block functional access in BIST and test mode
  assign a_men = write_en & ~bist_en & ~test_mode;
  assign b_men = read_en & ~bist_en & ~test_mode;

  // keep shifted scan data off the BIST enables
  assign bist_a_men_gated = bist_a_men & ~test_mode;
  assign bist_b_men_gated = bist_b_men & ~test_mode;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (bist_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men_gated),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men_gated),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({16{1'b1}})
  );

  // check access rules of the macro
  // The checker's history starts as reset leaves the macro, idle and out of
  // BIST, so that no check judges a state from before the first reset.
  logic any_men;
  logic bist_en_last = 1'b0;
  logic bist_edge_last = 1'b0;
  logic any_men_last = 1'b0;

  assign any_men = a_men | b_men | bist_a_men_gated | bist_b_men_gated;

  always @(posedge clk) begin
    bist_en_last <= bist_en;
    bist_edge_last <= bist_en != bist_en_last;
    any_men_last <= any_men;
  end

  // The datasheet forbids any access in the cycle before and after a BIST_EN change.
  always @(posedge clk) begin
    if (bist_en != bist_en_last) begin
      assert (!any_men && !any_men_last)
        else $error("history bank enabled next to a BIST_EN change");
    end
    if (bist_edge_last) begin
      assert (!any_men)
        else $error("history bank enabled in the cycle after a BIST_EN change");
    end
    if (a_men && b_men) begin
      assert (write_addr != read_addr)
        else $error("history bank read and write of address %0d in one cycle", write_addr);
    end
  end

endmodule
