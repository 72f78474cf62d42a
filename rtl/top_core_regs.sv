// Core register file

module top_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        held_write,
  input  logic [8:0]  held_addr,
  input  logic [15:0] held_wdata,
  output logic        answer,
  output logic [15:0] answer_data,
  input  logic        all_off,
  input  logic        frame_error,
  input  logic        realign,
  output logic [3:0]  lock_limit,
  output logic        coef_write,
  output logic        gain_write,
  output logic [6:0]  word,
  output logic [15:0] write_data,
  input  logic [15:0] coef_data,
  input  logic [15:0] gain_data
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWER,
    HOLD
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [2:0]  sticky;
  logic [15:0] frame_errors;
  logic [15:0] realigns;
  logic        store_write;
  logic        refused;
  logic        clear_sticky;
  logic        clear_frame_errors;
  logic        clear_realigns;
  logic        set_lock_limit;
  logic        is_coef;
  logic        is_gain;
  logic [15:0] read_data;

  zfb_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Decode the access
  assign is_coef = access_addr[8:7] == 2'b10;
  assign is_gain = access_addr[8:7] == 2'b11;
  assign store_write = state == EXECUTE && access_write && (is_coef || is_gain);
  assign coef_write = store_write && is_coef && all_off;
  assign gain_write = store_write && is_gain && all_off;
  assign refused = store_write && !all_off;
  assign clear_sticky = state == EXECUTE && access_write && access_addr == 9'h010;
  assign clear_frame_errors = state == EXECUTE && access_write && access_addr == 9'h011;
  assign clear_realigns = state == EXECUTE && access_write && access_addr == 9'h012;
  assign set_lock_limit = state == EXECUTE && access_write && access_addr == 9'h013;
  assign word = access_addr[6:0];

  always_comb begin
    if (is_coef) begin
      read_data = coef_data;
    end else if (is_gain) begin
      read_data = gain_data;
    end else if (access_addr == 9'h010) begin
      read_data = {13'd0, sticky};
    end else if (access_addr == 9'h011) begin
      read_data = frame_errors;
    end else if (access_addr == 9'h013) begin
      read_data = {12'd0, lock_limit};
    end else begin
      read_data = realigns;
    end
  end

  // Serve one access per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      write_data <= '0;
      answer <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            access_write <= held_write;
            access_addr <= held_addr;
            write_data <= held_wdata;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          state <= ANSWER;
        end

        ANSWER: begin
          answer <= 1'b1;
          state <= HOLD;
        end

        default: begin
          if (!request_sync) begin
            answer <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The answer data is not reset, so that rst_n in the cycles after the
  // answer cannot clear it under the mclk side, which takes it on the
  // synchronized answer. It changes only on the edge that raises answer.
  always_ff @(posedge clk) begin
    if (state == ANSWER) begin
      answer_data <= read_data;
    end
  end

  // Keep the sticky bits and saturating counters. A clear in the cycle of
  // a new event leaves the event counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      frame_errors <= '0;
      realigns <= '0;
    end else begin
      sticky <= (sticky & ~({3{clear_sticky}} & write_data[2:0])) | {realign, frame_error, refused};

      if (clear_frame_errors) begin
        frame_errors <= {15'd0, frame_error};
      end else if (frame_error && frame_errors != 16'hffff) begin
        frame_errors <= frame_errors + 16'd1;
      end

      if (clear_realigns) begin
        realigns <= {15'd0, realign};
      end else if (realign && realigns != 16'hffff) begin
        realigns <= realigns + 16'd1;
      end
    end
  end

  // Hold the lock limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_limit <= 4'd2;
    end else if (set_lock_limit) begin
      lock_limit <= write_data[3:0];
    end
  end

endmodule
