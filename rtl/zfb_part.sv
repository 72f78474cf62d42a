// Zoom filterbank partition

module zfb_part #(
  parameter int TAPS = zfb_pkg::TAPS
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // window bus
  input  logic [127:0]                   win_data,
  input  logic                           win_valid,
  input  logic [2:0]                     win_slot,
  input  logic [4:0]                     win_branch,
  input  logic                           win_block_start,
  input  logic [6:0]                     win_start,

  // broadcast
  input  logic [16*TAPS-1:0]             bc_coef,
  input  logic [15:0]                    bc_gain,
  input  logic [4:0]                     bc_bin,

  // output lane
  output logic                           out_valid,
  output logic [31:0]                    out_data,
  output logic [11:0]                    out_tag,

  // memory BIST
  input  logic                           bist_en,
  input  logic [zfb_pkg::BIST_CMD_W-1:0] bist_cmd,
  output logic [TAPS-1:0]                bist_fail,
  output logic                           bist_done,

  // test, scan_en and scan_in reach the flops only after scan insertion
  input  logic                           test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                     scan_out
);

  localparam int FIR_LATENCY = 5;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // BIST collar
  logic                   macro_bist_en;
  logic [TAPS-1:0]        macro_a_men;
  logic [TAPS-1:0]        macro_b_men;
  logic                   macro_wen;
  logic                   macro_ren;
  logic [8:0]             macro_addr;
  logic                   macro_data;
  logic [16*(TAPS-1)-1:0] history_a_dout;
  logic [16*(TAPS-1)-1:0] history;
  logic [31:0]            turn_a_dout;
  logic [31:0]            turn_data;

  part_bist_collar #(
    .TAPS (TAPS)
  ) u_bist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .history_a_dout (history_a_dout),
    .history_b_data (history),
    .turn_a_dout    (turn_a_dout),
    .turn_b_data    (turn_data),
    .macro_bist_en  (macro_bist_en),
    .macro_a_men    (macro_a_men),
    .macro_b_men    (macro_b_men),
    .macro_wen      (macro_wen),
    .macro_ren      (macro_ren),
    .macro_addr     (macro_addr),
    .macro_data     (macro_data),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done)
  );

  // input register and serializer
  logic [15:0]        sample;
  logic [16*TAPS-1:0] coef;
  logic [7:0]         index;
  logic               valid;
  logic               block_start;

  part_serializer #(
    .TAPS (TAPS)
  ) u_serializer (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_data        (win_data),
    .win_valid       (win_valid),
    .win_slot        (win_slot),
    .win_branch      (win_branch),
    .win_block_start (win_block_start),
    .bc_coef         (bc_coef),
    .sample          (sample),
    .coef            (coef),
    .index           (index),
    .valid           (valid),
    .block_start     (block_start)
  );

  // history banks
  part_history #(
    .TAPS (TAPS)
  ) u_history (
    .clk         (clk),
    .test_mode   (test_mode),
    .sample      (sample),
    .index       (index),
    .valid       (valid),
    .history     (history),
    .bist_en     (macro_bist_en),
    .bist_a_men  (macro_a_men[TAPS-2:0]),
    .bist_b_men  (macro_b_men[TAPS-2:0]),
    .bist_wen    (macro_wen),
    .bist_ren    (macro_ren),
    .bist_addr   (macro_addr[7:0]),
    .bist_data   (macro_data),
    .bist_a_dout (history_a_dout)
  );

  // filter
  logic [31:0] filtered;

  part_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk      (clk),
    .sample   (sample),
    .history  (history),
    .coef     (coef),
    .filtered (filtered)
  );

  // corner turn
  logic [7:0] read_count;
  logic       read_active;

  part_turn #(
    .TAPS        (TAPS),
    .FIR_LATENCY (FIR_LATENCY)
  ) u_turn (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .index       (index),
    .valid       (valid),
    .block_start (block_start),
    .filtered    (filtered),
    .turn_data   (turn_data),
    .read_count  (read_count),
    .read_active (read_active),
    .bist_en     (macro_bist_en),
    .bist_a_men  (macro_a_men[TAPS-1]),
    .bist_b_men  (macro_b_men[TAPS-1]),
    .bist_wen    (macro_wen),
    .bist_ren    (macro_ren),
    .bist_addr   (macro_addr),
    .bist_data   (macro_data),
    .bist_a_dout (turn_a_dout)
  );

  // transform
  logic [31:0] bin_data;
  logic [7:0]  bin_count;

  part_fft u_fft (
    .clk        (clk),
    .turn_data  (turn_data),
    .read_count (read_count),
    .bin_data   (bin_data),
    .bin_count  (bin_count)
  );

  // gain and output
  part_gain u_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_gain     (bc_gain),
    .bc_bin      (bc_bin),
    .win_start   (win_start),
    .bin_data    (bin_data),
    .bin_count   (bin_count),
    .read_active (read_active),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_tag     (out_tag)
  );

endmodule
