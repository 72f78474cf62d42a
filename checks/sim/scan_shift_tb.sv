// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 23;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 50.0;

  // Test ports
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                clk = 1'b0;
  logic                rst_n = 1'b1;

`ifdef TOP
  logic [255:0] cin_data = '0;
  logic         cin_valid = 1'b0;
  logic         cin_sof = 1'b0;
  logic         cin_sob = 1'b0;
  logic [3:0]   out_valid;
  logic [127:0] out_data;
  logic [47:0]  out_tag;
  logic         mclk = 1'b0;
  logic         mrst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b0;
  logic         tdi = 1'b0;
  logic         tdo;

  zfb_top dut (.*);
`else
  logic [127:0] win_data = '0;
  logic         win_valid = 1'b0;
  logic [2:0]   win_slot = '0;
  logic [4:0]   win_branch = '0;
  logic         win_block_start = 1'b0;
  logic [6:0]   win_start = '0;
  logic [63:0]  bc_coef = '0;
  logic [15:0]  bc_gain = '0;
  logic [4:0]   bc_bin = '0;
  logic         out_valid;
  logic [31:0]  out_data;
  logic [11:0]  out_tag;
  logic         bist_en = 1'b0;
  logic [18:0]  bist_cmd = '0;
  logic [3:0]   bist_fail;
  logic         bist_done;

  zfb_part dut (.*);
`endif

  // Pattern source
  logic [31:0] state = 32'h1234_5678;

  function automatic logic [31:0] next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Toggle the functional inputs, which shift must ignore
  task automatic scramble_inputs();
`ifdef TOP
    for (int i = 0; i < 8; i++)
      cin_data[32*i+:32] = next_word();
    {cin_valid, cin_sof, cin_sob, reg_req, reg_write} = 5'(next_word());
    reg_addr = 12'(next_word());
    reg_wdata = next_word();
    {tms, tdi} = 2'(next_word());
`else
    for (int i = 0; i < 4; i++)
      win_data[32*i+:32] = next_word();
    {win_valid, win_block_start, win_slot, win_branch} = 10'(next_word());
    win_start = 7'(next_word());
    bc_coef = {next_word(), next_word()};
    {bc_gain, bc_bin} = 21'(next_word());
    {bist_en, bist_cmd} = 20'(next_word());
`endif
  endtask

  // Set every clock together, as the tester does in shift
  task automatic set_clocks(logic level);
    clk = level;
`ifdef TOP
    mclk = level;
    tck = level;
`endif
  endtask

  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  initial begin
    int cycles;
    string line;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: no +cycles given");
      $fatal(1);
    end
    sent = new[cycles];
    seen = new[cycles];
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD);

    // Shift one bit into every chain a cycle, and look at scan_out before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int k = 0; k < CHAINS; k++) begin
        logic [31:0] word;
        word = next_word();
        scan_in[k] = word[7];
      end
      scramble_inputs();
      sent[cycle] = scan_in;
      #19;
      seen[cycle] = scan_out;
      #1;
      set_clocks(1'b1);
      #(PERIOD / 2);
      set_clocks(1'b0);
      if (cycle % 500 == 499)
        $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    // Report both streams for the length and content comparison
    for (int k = 0; k < CHAINS; k++) begin
      line = "";
      for (int cycle = 0; cycle < cycles; cycle++)
        line = {line, sent[cycle][k] ? "1" : "0"};
      $display("scan_in %0d %s", k, line);
      line = "";
      for (int cycle = 0; cycle < cycles; cycle++)
        line = {line, seen[cycle][k] === 1'b1 ? "1" : seen[cycle][k] === 1'b0 ? "0" : "x"};
      $display("scan_out %0d %s", k, line);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
