// Window sequencer

module top_sequencer
  import zfb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable_request,
  input  logic [6:0] start_request,
  input  logic       locked,
  input  logic       realign,
  input  logic       block_tick,
  input  logic       arm_point,
  input  logic       bist_hold,
  input  logic       bist_enter,
  input  logic       bist_leave,
  output logic [6:0] start,
  output logic       valid_next,
  output logic       part_on,
  output logic       select_on,
  output logic       is_off,
  output logic       running,
  output logic       lane_mask
);

  // Clock the partition until its last bin has left the east register.
  // From running the state changes one cycle ahead of the bus boundary that
  // ends the last block taken. From starting it changes wherever in the block
  // the enable falls or the BIST is requested; after a realignment a block
  // taken before it may still be ending then, its corner-turn read started and
  // its last bin DRAIN_CYCLES after the next boundary, so that drain lasts one
  // block longer.
  localparam int LANE_STAGES = 2;
  localparam int FLUSH = OUT_BASE + LANE_STAGES;
  localparam int BLOCK_CYCLES = SLOTS * BRANCHES;
  localparam int DRAIN_LENGTH = (DRAIN_CYCLES > FLUSH ? DRAIN_CYCLES : FLUSH) + 1;
  localparam int LONG_DRAIN_LENGTH = DRAIN_LENGTH + BLOCK_CYCLES;
  localparam int DRAIN_W = $clog2(LONG_DRAIN_LENGTH);

  // Mask the lane until every block on the bus before a realignment has left
  localparam int MASK_LENGTH = OUT_BASE + BLOCK_CYCLES + LANE_STAGES + 2;
  localparam int MASK_W = $clog2(MASK_LENGTH + 1);

  // Open the selector this many cycles before the partition is armed
  localparam int OPEN_CYCLES = 16;

  typedef enum logic [2:0] {
    OFF,
    STARTING,
    RUNNING,
    DRAINING,
    BIST
  } state_t;

  state_t              state;
  state_t              state_next;
  logic                enable;
  logic [1:0]          settle;
  logic                seen_low;
  logic                armed;
  logic [4:0]          open_count;
  logic [DRAIN_W-1:0]  drain_count;
  logic [MASK_W-1:0]   mask_count;
  logic                stop;
  logic                long_drain;
  logic                flushed;
  logic                live;

  zfb_sync u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (enable_request),
    .q    (enable)
  );

  assign stop = !enable || bist_hold;
  assign flushed = drain_count == (long_drain ? DRAIN_W'(LONG_DRAIN_LENGTH - 1) : DRAIN_W'(DRAIN_LENGTH - 1));
  assign live = state == STARTING || state == RUNNING || state == DRAINING;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (bist_enter) begin
          state_next = BIST;
        end else if (enable && seen_low && locked && !bist_hold) begin
          state_next = STARTING;
        end
      end

      STARTING: begin
        if (stop && armed) begin
          state_next = DRAINING;
        end else if (stop) begin
          state_next = OFF;
        end else if (block_tick && armed && locked) begin
          state_next = RUNNING;
        end
      end

      RUNNING: begin
        if (realign) begin
          state_next = STARTING;
        end else if (block_tick && stop) begin
          state_next = DRAINING;
        end
      end

      DRAINING: begin
        if (flushed) begin
          state_next = OFF;
        end
      end

      default: begin
        if (bist_leave) begin
          state_next = OFF;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      running <= 1'b0;
      settle <= '0;
      seen_low <= 1'b0;
      start <= '0;
      armed <= 1'b0;
      open_count <= '0;
      drain_count <= '0;
      long_drain <= 1'b0;
      mask_count <= '0;
    end else begin
      state <= state_next;
      running <= state_next != OFF;

      // Hold the window off after reset until its enable reads low. The
      // synchronizer leaves reset low, so wait until it holds a sampled value.
      settle <= {settle[0], 1'b1};
      if (settle[1] && !enable) begin
        seen_low <= 1'b1;
      end

      // Sample the start only on the way in
      if (state == OFF && state_next == STARTING) begin
        start <= start_request;
      end

      // Count the cycles since the selector opened
      if (state != STARTING) begin
        open_count <= '0;
      end else if (open_count != 5'h1f) begin
        open_count <= open_count + 5'd1;
      end

      // Arm one frame before the boundary, and stay armed through a
      // realignment so that the partition keeps its clock and flushes.
      if (state_next == OFF || state_next == BIST) begin
        armed <= 1'b0;
      end else if (state == STARTING && arm_point && locked && open_count >= 5'(OPEN_CYCLES)) begin
        armed <= 1'b1;
      end

      if (state == DRAINING) begin
        drain_count <= drain_count + DRAIN_W'(1);
      end else begin
        drain_count <= '0;
      end

      // Choose the drain's length on the way in
      if (state != DRAINING) begin
        long_drain <= state == STARTING;
      end

      if (realign && live) begin
        mask_count <= MASK_W'(MASK_LENGTH);
      end else if (mask_count != '0) begin
        mask_count <= mask_count - MASK_W'(1);
      end
    end
  end

  assign valid_next = state == RUNNING;
  assign part_on = (state == STARTING && armed) || state == RUNNING || state == DRAINING || state == BIST;
  assign select_on = live;
  assign is_off = state == OFF;
  assign lane_mask = mask_count != '0 || (realign && live);

endmodule
