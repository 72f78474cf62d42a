// Memory BIST through the TAP

`timescale 1ns/1ps

module bist_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h15FB_0001;
  localparam real CLK_PERIOD = 8.695;

  // March C- on 256 and 512 words, ten accesses a word, both ports
  localparam int BIST_MIN_CYCLES = 2 * 10 * (256 + 512);
  localparam int BIST_LIMIT_CYCLES = 4 * BIST_MIN_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] cin_data = '0;
  logic cin_valid = 1'b0;
  logic cin_sof = 1'b0;
  logic cin_sob = 1'b0;
  logic [3:0] out_valid;
  logic [127:0] out_data;
  logic [47:0] out_tag;
  logic mclk = 1'b0;
  logic mrst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [22:0] scan_in = '0;
  logic [22:0] scan_out;

  zfb_top dut (.*);

  // Clocks with no common edges
  initial forever begin
    #(CLK_PERIOD - 4.347) clk = 1'b1;
    #4.347 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #10.0 mclk = ~mclk;
  end

  initial begin
    #7.3;
    forever #25.0 tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR bist: %s", message);
  endfunction

  // Stuck-at-0 cell in history bank 1 of partition 1 (fail flag 5)
  // The bit is cleared after every write lands and before the next read samples it.
  bit fault = 1'b0;
  always @(negedge clk)
    if (fault)
      dut.u_part1.\u_history.g_bank[1].u_sram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[17][3] = 1'b0;

  // TAP access, driven on the falling edge and sampled on the rising edge
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    bit ignored;
    logic [3:0] captured;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %04b, expected %04b", captured, IR_CAPTURE));
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  function automatic string macro_name(int index);
    return $sformatf("u_part%0d %s", index / 4, index % 4 == 3 ? "corner turn" : $sformatf("history bank %0d", index % 4));
  endfunction

  initial begin
    logic [31:0] value;
    logic [17:0] status;
    longint started;
    bit ignored;

    fault = $test$plusargs("fault");
    if (fault)
      $display("bist: stuck-at-0 fault at word 17 bit 3 of u_part1 history bank 1");

    // Reset every domain for longer than its minimum
    $display("bist: reset");
    repeat (20) @(negedge mclk);
    trst_n = 1'b1;
    mrst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);

    // Reach Run-Test/Idle and read IDCODE, which Test-Logic-Reset selects
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_shift_dr(32, '0, value);
    $display("bist: IDCODE %08h", value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE_VALUE));

    // Status before a run
    tap_shift_ir(IR_MBIST_STATUS);
    tap_shift_dr(18, '0, value);
    $display("bist: status before the run %05h", value[17:0]);
    if (value[17:16] !== 2'b00)
      fail($sformatf("status %05h before any run, expected done and busy clear", value[17:0]));

    // Request a run
    tap_shift_ir(IR_MBIST_START);
    tap_shift_dr(1, 32'd1, value);
    started = cycle;
    $display("bist: run requested at clk cycle %0d", started);

    // Poll until done
    tap_shift_ir(IR_MBIST_STATUS);
    status = '0;
    for (int poll = 0; !(status[16] && !status[17]) && cycle - started < BIST_LIMIT_CYCLES; poll++) begin
      tap_shift_dr(18, '0, value);
      status = value[17:0];
      if (poll % 16 == 0)
        $display("bist: clk cycle %0d, status %05h", cycle - started, status);
    end
    if (!status[16] || status[17]) begin
      fail($sformatf("no done within %0d clk cycles, status %05h", BIST_LIMIT_CYCLES, status));
    end else begin
      $display("bist: done after at most %0d clk cycles, status %05h", cycle - started, status);
      if (cycle - started < BIST_MIN_CYCLES)
        fail($sformatf("run took %0d clk cycles, March C- needs at least %0d", cycle - started, BIST_MIN_CYCLES));
    end

    // Report every macro
    for (int index = 0; index < 16; index++) begin
      $display("macro %2d (%s): %s", index, macro_name(index), status[index] ? "FAIL" : "pass");
      if (status[index])
        fail($sformatf("macro %0d (%s) failed", index, macro_name(index)));
    end

    if (errors == 0) begin
      $display("BIST PASS");
      $finish;
    end else begin
      $display("BIST FAIL: %0d errors", errors);
      $fatal(1, "bist failed");
    end
  end

endmodule
