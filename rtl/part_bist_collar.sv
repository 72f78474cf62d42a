// Memory BIST collar

module part_bist_collar #(
  parameter int TAPS = zfb_pkg::TAPS
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           bist_en,
  input  logic [zfb_pkg::BIST_CMD_W-1:0] bist_cmd,

  // read data: port A straight from the macros, port B already registered
  input  logic [16*(TAPS-1)-1:0]         history_a_dout,
  input  logic [16*(TAPS-1)-1:0]         history_b_data,
  input  logic [31:0]                    turn_a_dout,
  input  logic [31:0]                    turn_b_data,

  // macro BIST pins
  output logic                           macro_bist_en,
  output logic [TAPS-1:0]                macro_a_men,
  output logic [TAPS-1:0]                macro_b_men,
  output logic                           macro_wen,
  output logic                           macro_ren,
  output logic [8:0]                     macro_addr,
  output logic                           macro_data,

  output logic [TAPS-1:0]                bist_fail,
  output logic                           bist_done
);

  import zfb_pkg::*;

  // register the command at the pins
  logic [BIST_CMD_W-1:0] command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= bist_cmd;
    end
  end

  // BIST_EN follows bist_en only on an edge at which the memory enable has
  // been low for two edges, the one before and this one. The controller keeps
  // the enables low for four cycles around each bist_en edge, so in a run
  // BIST_EN moves on the same edge as bist_en. rst_n clears the command at
  // once but not BIST_EN: the top keeps the partition clocked while rst_n is
  // low, and BIST_EN falls on the second edge after the last access, with at
  // least 14 more edges of the 16-cycle reset behind it, as the macro asks
  // for. Neither flop is reset; at power-up the second edge in reset clears
  // both.
  logic men_last;

  always_ff @(posedge clk) begin
    men_last <= command[BIST_MEN];
    if (!command[BIST_MEN] && !men_last) begin
      macro_bist_en <= bist_en;
    end
  end

  // The corner turn keeps select bit 3 at every tap count, the history banks
  // take bits 0 to 2, so a fifth tap has a bank without a select bit.
  logic [TAPS-1:0] select;

  for (genvar macro = 0; macro < TAPS; macro++) begin : g_select
    if (macro == TAPS - 1) begin : g_turn
      assign select[macro] = command[BIST_SEL_LSB+3];
    end else if (macro < 3) begin : g_bank
      assign select[macro] = command[BIST_SEL_LSB+macro];
    end else begin : g_none
      assign select[macro] = 1'b0;
    end
  end

  // drive the selected port
  for (genvar macro = 0; macro < TAPS; macro++) begin : g_enable
    assign macro_a_men[macro] = command[BIST_MEN] & select[macro] & ~command[BIST_PORT];
    assign macro_b_men[macro] = command[BIST_MEN] & select[macro] & command[BIST_PORT];
  end

  assign macro_wen = command[BIST_WEN];
  assign macro_ren = ~command[BIST_WEN];
  assign macro_addr = command[BIST_ADDR_LSB +: 9];
  assign macro_data = command[BIST_DATA];

  // delay the expectation to the cycle after the read data arrives
  logic [TAPS-1:0] check [2];
  logic [1:0]      port;
  logic [1:0]      expected;
  logic [1:0]      clear;
  logic [1:0]      last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check[0] <= '0;
      check[1] <= '0;
      clear <= '0;
      last <= '0;
    end else begin
      check[0] <= command[BIST_MEN] && !command[BIST_WEN] ? select : '0;
      check[1] <= check[0];
      clear <= {clear[0], command[BIST_CLEAR]};
      last <= {last[0], command[BIST_LAST]};
    end
  end

  always_ff @(posedge clk) begin
    port <= {port[0], command[BIST_PORT]};
    expected <= {expected[0], command[BIST_DATA]};
  end

  // register port A data, port B comes registered
  logic [16*(TAPS-1)-1:0] history_a_data;
  logic [31:0]            turn_a_data;

  always_ff @(posedge clk) begin
    history_a_data <= history_a_dout;
    turn_a_data <= turn_a_dout;
  end

  // compare with the background
  logic [TAPS-1:0] mismatch;

  for (genvar macro = 0; macro < TAPS - 1; macro++) begin : g_compare_bank
    logic [15:0] data;

    assign data = port[1] ? history_b_data[16*macro +: 16] : history_a_data[16*macro +: 16];
    assign mismatch[macro] = check[1][macro] && data != {16{expected[1]}};
  end

  logic [31:0] turn_compare;

  assign turn_compare = port[1] ? turn_b_data : turn_a_data;
  assign mismatch[TAPS-1] = check[1][TAPS-1] && turn_compare != {32{expected[1]}};

  // hold the flags, clear and then record in command order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= (clear[1] ? '0 : bist_fail) | mismatch;
      bist_done <= (clear[1] ? 1'b0 : bist_done) | last[1];
    end
  end

endmodule
