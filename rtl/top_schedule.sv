// Schedule counters

module top_schedule
  import zfb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  output logic [7:0] position,
  output logic [2:0] east_slot,
  output logic       present_load,
  output logic [2:0] slot_next,
  output logic [4:0] branch_next,
  output logic       block_start_next,
  output logic [4:0] bin_next,
  output logic       block_tick,
  output logic       arm_point
);

  // The window bus reaches the partition pins BUS_LAG cycles after position,
  // because the present register loads one frame after the capture starts.
  localparam int BUS_LAG = SLOTS + 1;
  localparam int NEXT_LAG = BUS_LAG - 1;
  localparam int BIN_OFFSET = (NEXT_LAG + GAIN_BASE) % BRANCHES;
  localparam logic [7:0] TICK_POSITION = 8'(BUS_LAG - 2);
  localparam logic [7:0] ARM_POSITION = 8'(BUS_LAG - 2 - SLOTS - 1);

  // Count the position of the captured stream in its block, with the
  // marker cycle found while hunting as position 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (load) begin
      position <= 8'd1;
    end else begin
      position <= position + 8'd1;
    end
  end

  assign east_slot = position[2:0] - 3'd1;
  assign present_load = position[2:0] == 3'd0;

  // Decode the bus position of the next cycle
  assign slot_next = position[2:0];
  assign branch_next = position[7:3] - 5'(NEXT_LAG / SLOTS);
  assign block_start_next = position == 8'(NEXT_LAG);
  assign bin_next = position[4:0] - 5'(BIN_OFFSET);

  // Move the sequencer two cycles ahead of the bus boundary, so that
  // win_valid changes on it and the partition clock opens a frame earlier
  assign block_tick = position == TICK_POSITION;
  assign arm_point = position == ARM_POSITION;

endmodule
