// Memory BIST controller

module top_mbist
  import zfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request,
  input  logic                  all_off,
  input  logic [WINDOWS-1:0]    part_done,
  input  logic [15:0]           part_fail,
  output logic                  enter,
  output logic                  leave,
  output logic                  busy,
  output logic                  done,
  output logic [15:0]           fail,
  output logic                  bist_en,
  output logic [BIST_CMD_W-1:0] bist_cmd
);

  localparam int ADDR_W = BIST_DATA - BIST_ADDR_LSB;
  localparam int SEL_W = BIST_CLEAR - BIST_SEL_LSB;
  localparam logic [ADDR_W-1:0] HISTORY_LAST = ADDR_W'(255);
  localparam logic [ADDR_W-1:0] CORNER_LAST = ADDR_W'(511);
  localparam logic [SEL_W-1:0] HISTORY_SELECT = SEL_W'(4'b0111);
  localparam logic [SEL_W-1:0] CORNER_SELECT = SEL_W'(4'b1000);
  localparam logic [BIST_CMD_W-1:0] CLEAR = BIST_CMD_W'(1) << BIST_CLEAR;

  // Clock cycles with every memory enable low around each bist_en edge
  localparam logic [2:0] GUARD = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    OPEN,
    ENABLE,
    MARCH,
    TAIL,
    CLOSE
  } state_t;

  state_t                state;
  logic                  request_sync;
  logic                  request_seen;
  logic [2:0]            guard;
  logic                  group;
  logic                  port;
  logic [2:0]            element;
  logic                  operation;
  logic [ADDR_W-1:0]     index;
  logic [ADDR_W-1:0]     last_index;
  logic [ADDR_W-1:0]     address;
  logic                  descending;
  logic                  two_operations;
  logic                  is_write;
  logic                  value;
  logic                  last_operation;
  logic                  last_address;
  logic                  last_element;
  logic                  final_command;
  logic [BIST_CMD_W-1:0] command;

  zfb_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Decode the March C- step:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign is_write = element == 3'd0 || (two_operations && operation);
  assign value = is_write ? element[0] : element == 3'd2 || element == 3'd4;
  assign last_index = group ? CORNER_LAST : HISTORY_LAST;
  assign address = descending ? last_index - index : index;
  assign last_operation = !two_operations || operation;
  assign last_address = index == last_index;
  assign last_element = element == 3'd5;
  assign final_command = group && port && last_element && last_address;

  // Form the command for every partition
  always_comb begin
    command = '0;
    command[BIST_MEN] = 1'b1;
    command[BIST_WEN] = is_write;
    command[BIST_PORT] = port;
    command[BIST_ADDR_LSB+:ADDR_W] = address;
    command[BIST_DATA] = value;
    command[BIST_SEL_LSB+:SEL_W] = group ? CORNER_SELECT : HISTORY_SELECT;
    command[BIST_LAST] = final_command;
  end

  assign enter = state == PENDING && all_off;
  assign leave = state == CLOSE && guard == GUARD - 3'd1;

  // The fail flags are not reset, so that rst_n cannot clear them under a
  // Capture-DR of MBIST_STATUS, which passes them while the synchronized done
  // is high. They change only where the run's last compare is taken, four
  // cycles before done rises.
  always_ff @(posedge clk) begin
    if (state == TAIL && guard == GUARD && &part_done) begin
      fail <= part_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      guard <= '0;
      group <= 1'b0;
      port <= 1'b0;
      element <= '0;
      operation <= 1'b0;
      index <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_cmd <= '0;
    end else begin
      request_seen <= request_sync;

      case (state)
        // Start on a rising request
        IDLE: begin
          if (request_sync && !request_seen) begin
            state <= PENDING;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // Wait for every window to drain
        PENDING: begin
          if (all_off) begin
            state <= OPEN;
            guard <= '0;
          end
        end

        // Run the partition clocks before bist_en rises
        OPEN: begin
          guard <= guard + 3'd1;
          if (guard == GUARD - 3'd1) begin
            state <= ENABLE;
            guard <= '0;
            bist_en <= 1'b1;
            bist_cmd <= CLEAR;
          end
        end

        ENABLE: begin
          bist_cmd <= '0;
          guard <= guard + 3'd1;
          if (guard == GUARD - 3'd2) begin
            state <= MARCH;
            group <= 1'b0;
            port <= 1'b0;
            element <= '0;
            operation <= 1'b0;
            index <= '0;
          end
        end

        // Step through both memory groups, port A then port B
        MARCH: begin
          bist_cmd <= command;
          if (final_command) begin
            state <= TAIL;
            guard <= '0;
          end else if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              index <= index + ADDR_W'(1);
            end else begin
              index <= '0;
              if (!last_element) begin
                element <= element + 3'd1;
              end else begin
                element <= '0;
                port <= !port;
                if (port) begin
                  group <= 1'b1;
                end
              end
            end
          end
        end

        // Wait for the last compare in every partition
        TAIL: begin
          bist_cmd <= '0;
          if (guard != GUARD) begin
            guard <= guard + 3'd1;
          end else if (&part_done) begin
            state <= CLOSE;
            guard <= '0;
            bist_en <= 1'b0;
          end
        end

        // Keep the clocks running after bist_en falls
        default: begin
          guard <= guard + 3'd1;
          if (guard == GUARD - 3'd1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
