// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_CSTATUS = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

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

  // Coarse stream with its markers, from the first clk cycle
  integer position = 0;
  integer seed = 1;
  integer lane;
  always @(negedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      cin_data[32*lane+:32] = $random(seed);
    cin_valid = 1'b1;
    cin_sof = position % 8 == 0;
    cin_sob = position == 0;
    position = (position + 1) % 256;
  end

  // Checked outputs, and scan_out for information only, since a chain may end on a flop with no reset
  localparam int OUTPUTS = 7;
  localparam int JUDGED = 6;

  function automatic string name(int index);
    case (index)
      0: return "out_valid[3:0]";
      1: return "out_data[127:0]";
      2: return "out_tag[47:0]";
      3: return "reg_ack";
      4: return "reg_rdata[31:0]";
      5: return "tdo (shifting)";
      default: return "scan_out[22:0]";
    endcase
  endfunction
  int samples[OUTPUTS];
  int unknown[OUTPUTS];
  bit checking = 1'b0;
  bit shifting = 1'b0;
  int errors = 0;

  task sample(input integer index, input logic known);
    samples[index]++;
    if (known === 1'bx) begin
      unknown[index]++;
      if (unknown[index] <= 3 && index < JUDGED)
        $display("ERROR xprop: %s is X or Z at %0t", name(index), $realtime);
    end
  endtask

  // Reduce a vector to X when any bit is X or Z
  always @(negedge clk)
    if (checking) begin
      sample(0, ^out_valid);
      sample(1, ^out_data);
      sample(2, ^out_tag);
      sample(6, ^scan_out);
    end

  always @(negedge mclk)
    if (checking) begin
      sample(3, ^reg_ack);
      sample(4, ^reg_rdata);
    end

  always @(posedge tck)
    if (checking && shifting)
      sample(5, ^tdo);

  // Register port, four-phase on mclk
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles = 0;
    @(negedge mclk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < 64) begin
      @(negedge mclk);
      wait_cycles++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("ERROR xprop: no reg_ack for address %03h within 64 mclk cycles", address);
      errors++;
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 64) begin
      @(negedge mclk);
      wait_cycles++;
    end
    $display("xprop: %0s %03h data %08h", write ? "write" : "read", address, write ? wdata : rdata);
  endtask

  // TAP, driven on the falling edge
  task automatic tap_step(input bit mode_select, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic ignored;
    logic bit_out;
    tap_step(1, 0, ignored);
    if (instruction)
      tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    shifting = 1'b1;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    shifting = 1'b0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    $display("xprop: TAP %0s scan of %0d bits returned %08h", instruction ? "instruction" : "data", length, data_out);
  endtask

  string skipped = "";

  initial begin
    logic [31:0] value;
    logic ignored;
    int limit;

    // A reset named by +skip_reset stays released, to show the check failing
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "")
      $display("xprop: %s is never asserted", skipped);
    if (skipped == "rst_n")
      rst_n = 1'b1;
    if (skipped == "mrst_n")
      mrst_n = 1'b1;
    if (skipped == "trst_n")
      trst_n = 1'b1;

    // Hold every reset past its minimum (16 clk, 16 mclk, 2 tck)
    $display("xprop: resets asserted");
    repeat (20) @(negedge mclk);
    trst_n = 1'b1;
    mrst_n = 1'b1;
    rst_n = 1'b1;
    $display("xprop: resets released at %0t", $realtime);

    // Check from the end of the slowest synchronizer on
    repeat (3) @(posedge tck);
    checking = 1'b1;
    $display("xprop: checking outputs from %0t", $realtime);

    // Register port
    reg_access(0, ADDR_ID, 0, value);
    reg_access(0, ADDR_STATUS, 0, value);
    reg_access(0, ADDR_CSTATUS, 0, value);
    reg_access(0, ADDR_FRAME_ERRORS, 0, value);
    reg_access(0, ADDR_CTRL, 0, value);

    // TAP: IDCODE from Test-Logic-Reset, then status and bypass
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_shift(0, 32, 0, value);
    tap_shift(1, 4, {28'b0, IR_MBIST_STATUS}, value);
    tap_shift(0, 18, 0, value);
    tap_shift(1, 4, {28'b0, IR_BYPASS}, value);
    tap_shift(0, 8, 32'h5a, value);

    // Run window 0 until its lane has sent bins
    limit = 0;
    value = 0;
    while (value[4] !== 1'b1 && limit < 20) begin
      reg_access(0, ADDR_STATUS, 0, value);
      limit++;
    end
    reg_access(1, ADDR_CTRL, 1, value);
    $display("xprop: window 0 enabled at %0t", $realtime);
    limit = 0;
    while (out_valid[0] !== 1'b1 && limit < 8 * 256) begin
      @(negedge clk);
      limit++;
    end
    if (out_valid[0] !== 1'b1) begin
      $display("ERROR xprop: lane 0 sent nothing within %0d cycles of the enable", limit);
      errors++;
    end else
      $display("xprop: first valid bin on lane 0 at %0t", $realtime);
    repeat (300) @(negedge clk);
    reg_access(0, ADDR_STATUS, 0, value);

    // Summary
    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index >= JUDGED)
        $display("%-16s %6d samples, %4d X or Z: not judged", name(index), samples[index], unknown[index]);
      else if (unknown[index] == 0 && samples[index] > 0)
        $display("%-16s %6d samples, %4d X or Z: pass", name(index), samples[index], unknown[index]);
      else begin
        $display("%-16s %6d samples, %4d X or Z: FAIL", name(index), samples[index], unknown[index]);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("XPROP FAIL: %0d errors", errors);
      $fatal(1);
    end else begin
      $display("XPROP PASS");
      $finish;
    end
  end

endmodule
