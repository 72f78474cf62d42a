// Cassowary-ZFB top level

module zfb_top
  import zfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [255:0]           cin_data,
  input  logic                   cin_valid,
  input  logic                   cin_sof,
  input  logic                   cin_sob,
  output logic [3:0]             out_valid,
  output logic [127:0]           out_data,
  output logic [47:0]            out_tag,
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PART_SCAN = WINDOWS * PART_CHAINS;

  // Resets
  logic core_rst_n;
  logic manage_rst_n;
  logic test_rst_n;

  // Framing and schedule
  logic       load;
  logic       locked;
  logic       error_frame;
  logic       frame_error;
  logic       realign;
  logic [7:0] position;
  logic [2:0] east_slot;
  logic       present_load;
  logic [2:0] slot_next;
  logic [4:0] branch_next;
  logic       block_start_next;
  logic [4:0] bin_next;
  logic       block_tick;
  logic       arm_point;

  // Clocks
  logic [WINDOWS-1:0] part_clk;
  logic [WINDOWS-1:0] select_clk;
  logic               stream_clk;
  logic               stream_east_clk;

  // Input stream
  logic [255:0] in_data;
  logic [255:0] east_data;

  // Window control
  logic [WINDOWS-1:0] part_on;
  logic [WINDOWS-1:0] select_on;
  logic [WINDOWS-1:0] is_off;
  logic [WINDOWS-1:0] running;
  logic [WINDOWS-1:0] lane_mask;
  logic [WINDOWS-1:0] valid_next;
  logic [6:0]         window_start[WINDOWS];

  // Window bus
  logic [127:0] win_data[WINDOWS];
  logic [2:0]   win_slot[WINDOWS];
  logic [4:0]   win_branch[WINDOWS];
  logic         win_block_start[WINDOWS];
  logic         win_valid[WINDOWS];

  // Broadcast
  logic [TAPS*16-1:0] taps;
  logic [15:0]        bin_gain;
  logic [TAPS*16-1:0] bc_coef;
  logic [4:0]         bc_bin;
  logic [15:0]        bc_gain;

  // Partition outputs
  logic [WINDOWS-1:0] part_valid;
  logic [31:0]        part_data[WINDOWS];
  logic [11:0]        part_tag[WINDOWS];

  // Register port
  logic [3:0]  enable;
  logic [27:0] start;
  logic        request;
  logic        held_write;
  logic [8:0]  held_addr;
  logic [15:0] held_wdata;
  logic        answer;
  logic [15:0] answer_data;
  logic        coef_write;
  logic        gain_write;
  logic [6:0]  word;
  logic [15:0] write_data;
  logic [15:0] coef_data;
  logic [15:0] gain_data;
  logic [3:0]  lock_limit;

  // Memory BIST
  logic                  bist_request;
  logic                  bist_enter;
  logic                  bist_leave;
  logic                  bist_busy;
  logic                  bist_done;
  logic [15:0]           bist_flags;
  logic                  bist_en;
  logic [BIST_CMD_W-1:0] bist_cmd;
  logic [WINDOWS-1:0]    part_done;
  logic [15:0]           part_fail;

  logic unused_scan_in;

  // Synchronize the resets
  top_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  top_reset_sync u_manage_reset (
    .clk       (mclk),
    .rst_n     (mrst_n),
    .test_mode (test_mode),
    .sync_rst_n(manage_rst_n)
  );

  top_reset_sync u_test_reset (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .sync_rst_n(test_rst_n)
  );

  // Frame the stream
  top_framer u_framer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cin_valid  (cin_valid),
    .cin_sof    (cin_sof),
    .cin_sob    (cin_sob),
    .position   (position),
    .lock_limit (lock_limit),
    .load       (load),
    .locked     (locked),
    .error_frame(error_frame),
    .frame_error(frame_error),
    .realign    (realign)
  );

  top_schedule u_schedule (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .load            (load),
    .position        (position),
    .east_slot       (east_slot),
    .present_load    (present_load),
    .slot_next       (slot_next),
    .branch_next     (branch_next),
    .block_start_next(block_start_next),
    .bin_next        (bin_next),
    .block_tick      (block_tick),
    .arm_point       (arm_point)
  );

  // Gate the clocks
  top_clock_ctrl u_clock_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .part_on        (part_on),
    .select_on      (select_on),
    .part_clk       (part_clk),
    .select_clk     (select_clk),
    .stream_clk     (stream_clk),
    .stream_east_clk(stream_east_clk)
  );

  // Register the input lanes
  top_input u_input (
    .stream_clk     (stream_clk),
    .stream_east_clk(stream_east_clk),
    .rst_n          (core_rst_n),
    .cin_data       (cin_data),
    .in_data        (in_data),
    .east_data      (east_data)
  );

  // Sequence and select every window
  for (genvar i = 0; i < WINDOWS; i++) begin : g_window
    localparam bit EAST = i % 2 == 1;

    top_sequencer u_sequencer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .enable_request(enable[i]),
      .start_request (start[7*i+:7]),
      .locked        (locked),
      .realign       (realign),
      .block_tick    (block_tick),
      .arm_point     (arm_point),
      .bist_hold     (bist_busy),
      .bist_enter    (bist_enter),
      .bist_leave    (bist_leave),
      .start         (window_start[i]),
      .valid_next    (valid_next[i]),
      .part_on       (part_on[i]),
      .select_on     (select_on[i]),
      .is_off        (is_off[i]),
      .running       (running[i]),
      .lane_mask     (lane_mask[i])
    );

    top_selector #(
      .EAST(EAST)
    ) u_selector (
      .clk             (select_clk[i]),
      .rst_n           (core_rst_n),
      .lanes           (EAST ? east_data : in_data),
      .lane_slot       (EAST ? east_slot : slot_next),
      .present_load    (present_load),
      .error_frame     (error_frame),
      .start           (window_start[i]),
      .slot_next       (slot_next),
      .branch_next     (branch_next),
      .block_start_next(block_start_next),
      .valid_next      (valid_next[i]),
      .win_data        (win_data[i]),
      .win_slot        (win_slot[i]),
      .win_branch      (win_branch[i]),
      .win_block_start (win_block_start[i]),
      .win_valid       (win_valid[i])
    );

    top_output_lane u_lane (
      .clk       (stream_clk),
      .rst_n     (core_rst_n),
      .part_valid(part_valid[i]),
      .part_data (part_data[i]),
      .part_tag  (part_tag[i]),
      .mask      (lane_mask[i]),
      .out_valid (out_valid[i]),
      .out_data  (out_data[32*i+:32]),
      .out_tag   (out_tag[12*i+:12])
    );
  end

  // Store and broadcast the coefficients and gains
  top_coef_store u_coef_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .write     (coef_write),
    .word      (word),
    .write_data(write_data),
    .branch    (branch_next),
    .taps      (taps),
    .read_data (coef_data)
  );

  top_gain_store u_gain_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .write     (gain_write),
    .word      (word[4:0]),
    .write_data(write_data),
    .bin       (bin_next),
    .bin_gain  (bin_gain),
    .read_data (gain_data)
  );

  top_broadcast u_broadcast (
    .clk    (stream_clk),
    .rst_n  (core_rst_n),
    .taps   (taps),
    .bin    (bin_next),
    .gain   (bin_gain),
    .bc_coef(bc_coef),
    .bc_bin (bc_bin),
    .bc_gain(bc_gain)
  );

  // Serve the register port
  top_regs u_regs (
    .mclk        (mclk),
    .mrst_n      (manage_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .enable      (enable),
    .start       (start),
    .core_running(running),
    .core_locked (locked),
    .core_busy   (bist_busy),
    .request     (request),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .answer      (answer),
    .answer_data (answer_data)
  );

  top_core_regs u_core_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .answer     (answer),
    .answer_data(answer_data),
    .all_off    (&is_off),
    .frame_error(frame_error),
    .realign    (realign),
    .lock_limit (lock_limit),
    .coef_write (coef_write),
    .gain_write (gain_write),
    .word       (word),
    .write_data (write_data),
    .coef_data  (coef_data),
    .gain_data  (gain_data)
  );

  // Test the memories through the TAP
  top_tap u_tap (
    .tck      (tck),
    .trst_n   (test_rst_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .core_done(bist_done),
    .core_busy(bist_busy),
    .core_fail(bist_flags),
    .request  (bist_request)
  );

  top_mbist u_mbist (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .request  (bist_request),
    .all_off  (&is_off),
    .part_done(part_done),
    .part_fail(part_fail),
    .enter    (bist_enter),
    .leave    (bist_leave),
    .busy     (bist_busy),
    .done     (bist_done),
    .fail     (bist_flags),
    .bist_en  (bist_en),
    .bist_cmd (bist_cmd)
  );

  // Partitions
  zfb_part u_part0 (
    .clk            (part_clk[0]),
    .rst_n          (core_rst_n),
    .win_data       (win_data[0]),
    .win_valid      (win_valid[0]),
    .win_slot       (win_slot[0]),
    .win_branch     (win_branch[0]),
    .win_block_start(win_block_start[0]),
    .win_start      (window_start[0]),
    .bc_coef        (bc_coef),
    .bc_gain        (bc_gain),
    .bc_bin         (bc_bin),
    .out_valid      (part_valid[0]),
    .out_data       (part_data[0]),
    .out_tag        (part_tag[0]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[3:0]),
    .bist_done      (part_done[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  zfb_part u_part1 (
    .clk            (part_clk[1]),
    .rst_n          (core_rst_n),
    .win_data       (win_data[1]),
    .win_valid      (win_valid[1]),
    .win_slot       (win_slot[1]),
    .win_branch     (win_branch[1]),
    .win_block_start(win_block_start[1]),
    .win_start      (window_start[1]),
    .bc_coef        (bc_coef),
    .bc_gain        (bc_gain),
    .bc_bin         (bc_bin),
    .out_valid      (part_valid[1]),
    .out_data       (part_data[1]),
    .out_tag        (part_tag[1]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[7:4]),
    .bist_done      (part_done[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  zfb_part u_part2 (
    .clk            (part_clk[2]),
    .rst_n          (core_rst_n),
    .win_data       (win_data[2]),
    .win_valid      (win_valid[2]),
    .win_slot       (win_slot[2]),
    .win_branch     (win_branch[2]),
    .win_block_start(win_block_start[2]),
    .win_start      (window_start[2]),
    .bc_coef        (bc_coef),
    .bc_gain        (bc_gain),
    .bc_bin         (bc_bin),
    .out_valid      (part_valid[2]),
    .out_data       (part_data[2]),
    .out_tag        (part_tag[2]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[11:8]),
    .bist_done      (part_done[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  zfb_part u_part3 (
    .clk            (part_clk[3]),
    .rst_n          (core_rst_n),
    .win_data       (win_data[3]),
    .win_valid      (win_valid[3]),
    .win_slot       (win_slot[3]),
    .win_branch     (win_branch[3]),
    .win_block_start(win_block_start[3]),
    .win_start      (window_start[3]),
    .bc_coef        (bc_coef),
    .bc_gain        (bc_gain),
    .bc_bin         (bc_bin),
    .out_valid      (part_valid[3]),
    .out_data       (part_data[3]),
    .out_tag        (part_tag[3]),
    .bist_en        (bist_en),
    .bist_cmd       (bist_cmd),
    .bist_fail      (part_fail[15:12]),
    .bist_done      (part_done[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The flow stitches the top's own chains after synthesis
  assign scan_out[SCAN_CHAINS-1:PART_SCAN] = '0;
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:PART_SCAN];

endmodule
