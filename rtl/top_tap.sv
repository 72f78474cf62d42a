// Test access port

module top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        core_done,
  input  logic        core_busy,
  input  logic [15:0] core_fail,
  output logic        request
);

  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15FB_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [31:0] data_capture;
  logic        done;
  logic        busy;

  // Bring the BIST status into tck
  zfb_sync u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (core_done),
    .q    (done)
  );

  zfb_sync u_busy_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (core_busy),
    .q    (busy)
  );

  // Follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end

      RUN_TEST_IDLE: begin
        if (tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end

      SELECT_DR_SCAN: begin
        if (tms) begin
          state_next = SELECT_IR_SCAN;
        end else begin
          state_next = CAPTURE_DR;
        end
      end

      CAPTURE_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end

      SHIFT_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end

      EXIT1_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end

      PAUSE_DR: begin
        if (tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end

      EXIT2_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end

      UPDATE_DR: begin
        if (tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end

      SELECT_IR_SCAN: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end

      CAPTURE_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end

      SHIFT_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end

      EXIT1_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end

      PAUSE_IR: begin
        if (tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end

      EXIT2_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end

      default: begin
        if (tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
    endcase
  end

  // Select the data register. The fail flags are read only while the
  // synchronized done is high, because they are held from then on.
  always_comb begin
    case (instruction)
      IDCODE:       data_capture = IDCODE_VALUE;
      MBIST_START:  data_capture = {31'd0, request};
      MBIST_STATUS: data_capture = {14'd0, busy, done, done ? core_fail : 16'd0};
      default:      data_capture = '0;
    endcase
  end

  // Shift TDI in at the far end of the selected register
  always_comb begin
    data_shifted = data_shift >> 1;
    case (instruction)
      IDCODE:       data_shifted[31] = tdi;
      MBIST_STATUS: data_shifted[17] = tdi;
      default:      data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction_shift <= '0;
      data_shift <= '0;
    end else begin
      state <= state_next;

      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0101;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end

      if (state == CAPTURE_DR) begin
        data_shift <= data_capture;
      end else if (state == SHIFT_DR) begin
        data_shift <= data_shifted;
      end
    end
  end

  // Latch the instruction and the request on the falling edge of tck in
  // Test-Logic-Reset, Update-IR and Update-DR, as IEEE 1149.1 asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      request <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end

      if (state == UPDATE_DR && instruction == MBIST_START) begin
        request <= data_shift[0];
      end
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
