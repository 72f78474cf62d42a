// Cassowary-ZFB top-level testbench

`timescale 1ns/1ps

module zfb_tb;
  import zfb_tb_pkg::*;

  localparam int BLOCK_CYCLES = 256;
  localparam int FRAME_CYCLES = 8;
  localparam int LAST_FRAME_START = 248;
  localparam int LATENCY_LIMIT = 64;
  localparam int RING = 32;
  localparam int LOOP_BLOCKS = 6;
  localparam int LOOP_CYCLES = LOOP_BLOCKS * BLOCK_CYCLES;
  localparam int COEF_WORDS = BRANCHES * TAPS;
  localparam int ERROR_LIMIT = 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // The lane may take a few cycles to see a realignment, because the framer judges a frame
  // after its last cycle has passed the input register. Old bins within this slack still count as masked.
  localparam int MASK_SLACK = 6;

  // Enables and BIST requests reach the sequencer through synchronizers, so the bench knows
  // their arrival only within this window around the acknowledge or update cycle.
  localparam int SEEN_EARLY = 8;
  localparam int SEEN_LATE = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_START = 12'h004;
  localparam logic [11:0] ADDR_CSTATUS = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h011;
  localparam logic [11:0] ADDR_REALIGNS = 12'h012;
  localparam logic [11:0] ADDR_LOCK_LIMIT = 12'h013;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam logic [11:0] ADDR_GAIN = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h5A46_0106;
  localparam int MCLK_LIMIT = 3;
  localparam int CLK_LIMIT = 12;

  // TAP
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h15FB_0001;

  // March C- on 3 x 256 and 1 x 512 words, both ports, ten accesses per word
  localparam int HISTORY_PORT_CYCLES = 10 * 256;
  localparam int TURN_PORT_CYCLES = 10 * 512;
  localparam int BIST_MIN_CYCLES = 2 * (HISTORY_PORT_CYCLES + TURN_PORT_CYCLES);

  // The bench takes a run requested with every window off to begin within this many cycles.
  // A later start only moves the test_mode windows of the test-mode runs off their port.
  localparam int BIST_START_SLACK = 200;

  // test_mode over history port A and corner-turn port B, which sets all 16 flags
  localparam int FLAG_FIRST_FROM = BIST_START_SLACK;
  localparam int FLAG_FIRST_TO = HISTORY_PORT_CYCLES - 64;
  localparam int FLAG_SECOND_FROM = 2 * HISTORY_PORT_CYCLES + TURN_PORT_CYCLES + BIST_START_SLACK;
  localparam int FLAG_SECOND_TO = BIST_MIN_CYCLES - 64;

  // ports
  logic clk = 0;
  logic rst_n = 1;
  logic [255:0] cin_data = '0;
  logic cin_valid = 0;
  logic cin_sof = 0;
  logic cin_sob = 0;
  logic [3:0] out_valid;
  logic [127:0] out_data;
  logic [47:0] out_tag;
  logic mclk = 0;
  logic mrst_n = 1;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic tck = 0;
  logic trst_n = 1;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [zfb_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [zfb_pkg::SCAN_CHAINS-1:0] scan_out;

  zfb_top dut (.*);

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  real clk_period = 8.695;
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic phase(string name);
    $display("%s: %s (cycle %0d, %0t)", test_name, name, cycle, $realtime);
  endtask

  // clocks, each with its exact period and no common edges
  // Split the clk period into two whole picoseconds, because half of 8.695 ns would round up.
  real clk_high;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // The regs run sweeps the mclk period, so the half period is a variable.
  real mclk_half = 10.0;

  initial begin
    #3.1;
    forever #(mclk_half) mclk = ~mclk;
  end

  initial begin
    #7.3;
    forever #25.0 tck = ~tck;
  end

  // stop early once the error log is long enough to read
  always @(negedge clk)
    if (errors >= ERROR_LIMIT)
      finish_run();

  // ------------------------------------------------------------------
  // Test data
  // ------------------------------------------------------------------

  logic [255:0] file_cin [LOOP_CYCLES];
  logic [15:0] file_coef [COEF_WORDS];
  logic [15:0] file_edge_coef [COEF_WORDS];
  logic [15:0] file_gain [KEPT_BINS];
  logic [7:0] file_start [4];
  logic [43:0] file_expect [4 * LOOP_BLOCKS * BLOCK_BINS];
  logic [43:0] file_edge_expect [LOOP_BLOCKS * BLOCK_BINS];
  localparam int EDGE_START = 88;

  // Fill each table with ones first and test its last word, so that a short or missing file fails.
  task automatic read_cases();
    foreach (file_cin[i]) file_cin[i] = '1;
    foreach (file_coef[i]) file_coef[i] = '1;
    foreach (file_edge_coef[i]) file_edge_coef[i] = '1;
    foreach (file_gain[i]) file_gain[i] = '1;
    foreach (file_start[i]) file_start[i] = '1;
    foreach (file_expect[i]) file_expect[i] = '1;
    foreach (file_edge_expect[i]) file_edge_expect[i] = '1;
    $readmemh("tests/cases/workload_cin.hex", file_cin);
    $readmemh("tests/cases/workload_coef.hex", file_coef);
    $readmemh("tests/cases/edge_coef.hex", file_edge_coef);
    $readmemh("tests/cases/workload_gain.hex", file_gain);
    $readmemh("tests/cases/workload_start.hex", file_start);
    $readmemh("tests/cases/workload_expect.hex", file_expect);
    $readmemh("tests/cases/edge_expect.hex", file_edge_expect);
    if (file_cin[LOOP_CYCLES - 1] === '1)
      fail("tests/cases/workload_cin.hex is short or missing");
    if (file_coef[COEF_WORDS - 1] === '1 || file_edge_coef[COEF_WORDS - 1] === '1)
      fail("a coefficient file in tests/cases is short or missing");
    if (file_gain[KEPT_BINS - 1] === '1 || file_start[3] === '1)
      fail("a gain or start file in tests/cases is short or missing");
    if (file_expect[$size(file_expect) - 1] === '1 || file_edge_expect[$size(file_edge_expect) - 1] === '1)
      fail("an expected-output file in tests/cases is short or missing");
  endtask

  // ------------------------------------------------------------------
  // Coarse stream source
  // ------------------------------------------------------------------

  bit use_file = 0;
  bit use_tone = 0;
  int source_position = 0;
  int slip_request = 0;
  int frame_slip_request = 0;
  int slip_cycles = 0;
  bit slip_keeps_sof = 0;
  bit invalid_request = 0;
  int invalid_slot = 3;
  bit sof_drop_request = 0;
  int stray_request = 0;
  bit checking_fault = 0;
  int checking_slip = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // Square waves at 100 on I and Q, one period a block, a quarter turn apart on neighbouring
  // channels. With full-scale coefficients they drive bin 1 of every channel past full scale.
  function automatic logic [255:0] tone_word(int position);
    logic [255:0] word;
    int frame = (position / FRAME_CYCLES) % BRANCHES;
    int slot = position % FRAME_CYCLES;
    for (int lane = 0; lane < 16; lane++) begin
      int turn = (2 * frame + 1 + 16 * ((16 * slot + lane) % 4)) % 64;
      logic [7:0] re = turn < 16 || turn > 48 ? 8'd100 : -8'd100;
      logic [7:0] im = turn < 32 ? 8'd100 : -8'd100;
      word[16 * lane +: 16] = {im, re};
    end
    return word;
  endfunction

  // Extra cycles are slipped in at a frame boundary. They carry no marker, so every
  // later frame has its markers out of place until the framer hunts again.
  // A slip of whole frames keeps cin_sof in slot 0 of each inserted frame and moves only
  // cin_sob, so the framer can stay locked on it.
  task automatic drive_stream();
    logic [255:0] data;
    bit valid = 1;
    bit sof;
    bit sob;
    int loop_block = -1;

    if (slip_cycles == 0 && source_position % FRAME_CYCLES == 0) begin
      if (slip_request > 0) begin
        slip_cycles = slip_request;
        slip_keeps_sof = 0;
        slip_request = 0;
      end else if (frame_slip_request > 0) begin
        slip_cycles = FRAME_CYCLES * frame_slip_request;
        slip_keeps_sof = 1;
        frame_slip_request = 0;
      end
    end

    if (slip_cycles > 0) begin
      data = random_word();
      sof = slip_keeps_sof && slip_cycles % FRAME_CYCLES == 0;
      sob = 0;
      slip_cycles--;
    end else begin
      data = use_file ? file_cin[source_position] : use_tone ? tone_word(source_position) : random_word();
      sof = source_position % FRAME_CYCLES == 0;
      sob = source_position % BLOCK_CYCLES == 0;
      if (invalid_request && source_position % FRAME_CYCLES == invalid_slot) begin
        valid = 0;
        invalid_request = 0;
      end
      if (sof_drop_request && sof && !sob) begin
        sof = 0;
        sof_drop_request = 0;
      end

      // a second frame marker in slot 3 puts the markers of that frame out of place
      if (stray_request > 0 && source_position % FRAME_CYCLES == 3) begin
        sof = 1;
        stray_request--;
      end

      // put a stray frame marker in slot 3 of frame 1 while the framer checks its first frames
      if (checking_fault && framer_checking() && source_position % BLOCK_CYCLES == FRAME_CYCLES + 3) begin
        sof = 1;
        checking_fault = 0;
        slip_request = checking_slip;
      end
      if (use_file && sob)
        loop_block = source_position / BLOCK_CYCLES;
      source_position = (source_position + 1) % LOOP_CYCLES;
    end

    cin_data = data;
    cin_valid = valid;
    cin_sof = sof;
    cin_sob = sob;
    framer_step(data, valid, sof, sob, loop_block);
    log_step(valid, sof, sob);
  endtask

  // ------------------------------------------------------------------
  // Framer reference and block store
  // ------------------------------------------------------------------

  typedef enum int {HUNTING, CHECKING, LOCKED} framer_state_t;

  framer_state_t framer = HUNTING;
  longint hunt_from = NEVER;
  int frame_slot = 0;
  int frame_number = 0;
  int good_frames = 0;
  int marker_run = 0;
  bit frame_marker_bad = 0;
  bit frame_invalid = 0;
  int epoch = 0;
  longint lock_cycle = 0;
  longint realign_cycle = -1;

  int frame_errors_model = 0;
  int realigns_model = 0;
  int lock_limit_model = 2;
  bit frame_error_seen = 0;
  bit realign_seen = 0;
  bit protect_last_frame = 1;

  // samples as the partitions take them, error frames zeroed
  logic [15:0] store [RING][BRANCHES][128];
  longint block_time [RING];
  int block_epoch [RING];
  int block_loop [RING];
  bit block_whole [RING];
  int block_number [RING];
  int last_block = -1;
  longint last_boundary = 0;

  function automatic int ring(int block);
    return ((block % RING) + RING) % RING;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // block whose 256 cycles contain cycle t
  function automatic int block_containing(longint t);
    return last_block + int'(floor_div(t - last_boundary, BLOCK_CYCLES));
  endfunction

  // first block boundary at or after cycle t
  function automatic int boundary_at_or_after(longint t);
    return last_block + int'(floor_div(t - last_boundary + BLOCK_CYCLES - 1, BLOCK_CYCLES));
  endfunction

  function automatic longint boundary_time(int block);
    if (block <= last_block && block > last_block - RING && block_number[ring(block)] == block)
      return block_time[ring(block)];
    return last_boundary + longint'(block - last_block) * BLOCK_CYCLES;
  endfunction

  function automatic void begin_block(int loop_block);
    int slot;
    last_block++;
    last_boundary = cycle;
    slot = ring(last_block);
    block_time[slot] = cycle;
    block_epoch[slot] = epoch;
    block_loop[slot] = loop_block;
    block_whole[slot] = 0;
    block_number[slot] = last_block;
  endfunction

  function automatic bit framer_checking();
    return framer == CHECKING;
  endfunction

  function automatic int limit_acting(int limit);
    return limit == 0 ? 1 : limit;
  endfunction

  function automatic void end_frame();
    int slot = ring(last_block);
    if (framer == CHECKING) begin
      if (frame_marker_bad) begin
        framer = HUNTING;
        return;
      end
      good_frames++;
      if (good_frames == 2) begin
        framer = LOCKED;
        lock_cycle = cycle;
        marker_run = 0;
        on_lock();
      end
    end else begin
      if (frame_marker_bad || frame_invalid) begin
        if (frame_errors_model < 16'hffff)
          frame_errors_model++;
        frame_error_seen = 1;
        for (int channel = 0; channel < 128; channel++)
          store[slot][frame_number][channel] = '0;
      end
      marker_run = frame_marker_bad ? marker_run + 1 : 0;
      if (frame_marker_bad && marker_run >= limit_acting(lock_limit_model)) begin
        if (realigns_model < 16'hffff)
          realigns_model++;
        realign_seen = 1;
        framer = HUNTING;
        realign_cycle = cycle;
        on_realign();
        return;
      end
    end
    if (frame_number == BRANCHES - 1)
      block_whole[slot] = 1;
  endfunction

  // The framer is taken to count the frame that starts on the marker as the first of the
  // two good frames. The bench only uses the lock time with a frame of margin either way.
  function automatic void framer_step(logic [255:0] data, bit valid, bit sof, bit sob, int loop_block);
    int slot;
    if (!rst_n || cycle < hunt_from)
      return;

    if (framer == HUNTING) begin
      if (!(sof && sob))
        return;
      framer = CHECKING;
      good_frames = 0;
      frame_slot = 0;
      frame_number = 0;
      epoch++;
    end else begin
      frame_slot++;
      if (frame_slot == FRAME_CYCLES) begin
        frame_slot = 0;
        frame_number = (frame_number + 1) % BRANCHES;
      end
    end

    if (frame_slot == 0) begin
      frame_marker_bad = 0;
      frame_invalid = 0;
    end
    if (frame_slot == 0 && frame_number == 0)
      begin_block(loop_block);
    if (sof != (frame_slot == 0) || sob != (frame_slot == 0 && frame_number == 0))
      frame_marker_bad = 1;
    if (!valid)
      frame_invalid = 1;

    slot = ring(last_block);
    for (int lane = 0; lane < 16; lane++)
      store[slot][frame_number][16 * frame_slot + lane] = data[16 * lane +: 16];
    if (frame_slot == FRAME_CYCLES - 1)
      end_frame();
  endfunction

  // ------------------------------------------------------------------
  // Frame log for LOCK_LIMIT writes on their way
  // ------------------------------------------------------------------

  // The log keeps the alignment on which it starts and judges every frame on it, whatever the
  // framer does, so that the outcome of a write can be worked out for either limit afterwards.
  localparam int LOG_FRAMES = 40;

  bit log_request = 0;
  bit log_on = 0;
  longint log_start = 0;
  int log_count = 0;
  int log_slot = 0;
  int log_frame = 0;
  bit log_marker_bad = 0;
  bit log_invalid = 0;
  realtime log_end [LOG_FRAMES];
  bit log_bad [LOG_FRAMES];
  bit log_error [LOG_FRAMES];

  function automatic void log_step(bit valid, bit sof, bit sob);
    if (!rst_n)
      return;
    if (!log_on && log_request && framer == LOCKED && frame_slot == 0) begin
      log_request = 0;
      log_on = 1;
      log_start = cycle;
      log_count = 0;
      log_slot = 0;
      log_frame = frame_number;
    end else if (log_on) begin
      log_slot++;
      if (log_slot == FRAME_CYCLES) begin
        log_slot = 0;
        log_frame = (log_frame + 1) % BRANCHES;
      end
    end else begin
      return;
    end

    if (log_slot == 0) begin
      log_marker_bad = 0;
      log_invalid = 0;
    end
    if (sof != (log_slot == 0) || sob != (log_slot == 0 && log_frame == 0))
      log_marker_bad = 1;
    if (!valid)
      log_invalid = 1;

    // the frame ends on the rising edge that takes its last cycle
    if (log_slot == FRAME_CYCLES - 1) begin
      log_end[log_count] = $realtime + (clk_period - clk_high);
      log_bad[log_count] = log_marker_bad;
      log_error[log_count] = log_marker_bad || log_invalid;
      log_count++;
      if (log_count == LOG_FRAMES)
        log_on = 0;
    end
  endfunction

  // Frames that end before the write is executed are judged against the old limit, and the
  // others against the new one. Gives the error frames counted up to the drop, if any.
  function automatic void limit_outcome(input int old_limit, input int new_limit, input realtime executed,
                                        output int counted, output bit dropped);
    int count = 0;
    counted = 0;
    dropped = 0;
    for (int j = 0; j < log_count; j++) begin
      if (log_error[j])
        counted++;
      if (!log_bad[j]) begin
        count = 0;
        continue;
      end
      count++;
      if (count >= limit_acting(log_end[j] < executed ? old_limit : new_limit)) begin
        dropped = 1;
        return;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Coefficient and gain model, and the bit-exact block expectation
  // ------------------------------------------------------------------

  logic [15:0] coef_model [COEF_WORDS];
  logic [15:0] gain_model [KEPT_BINS];

  function automatic int last_slot(int start);
    int worst = 0;
    for (int c = 0; c < WIN_CHANNELS; c++)
      if (((start + c) % 128) / 16 > worst)
        worst = ((start + c) % 128) / 16;
    return worst;
  endfunction

  function automatic longint sample_part(logic [15:0] sample, bit imaginary);
    logic signed [7:0] part = imaginary ? sample[15:8] : sample[7:0];
    return longint'(part);
  endfunction

  function automatic void expect_block(int block, int start, output logic [43:0] want [BLOCK_BINS]);
    for (int c = 0; c < WIN_CHANNELS; c++) begin
      int channel = (start + c) % 128;
      longint v_re [BRANCHES];
      longint v_im [BRANCHES];
      longint x_re [BRANCHES];
      longint x_im [BRANCHES];

      for (int n = 0; n < BRANCHES; n++) begin
        longint taps_re [TAPS];
        longint taps_im [TAPS];
        longint coef [TAPS];
        for (int k = 0; k < TAPS; k++) begin
          logic [15:0] sample = store[ring(block - k)][n][channel];
          taps_re[k] = sample_part(sample, 0);
          taps_im[k] = sample_part(sample, 1);
          coef[k] = longint'($signed(coef_model[TAPS * n + k]));
        end
        v_re[n] = fir_branch(taps_re, coef);
        v_im[n] = fir_branch(taps_im, coef);
      end

      if (!fft32(v_re, v_im, x_re, x_im))
        fail($sformatf("model FFT left 18 bits in block %0d channel %0d", block, channel));

      for (int k = 0; k < KEPT_BINS; k++) begin
        int bin = kept_bin(k);
        longint gain = longint'(gain_model[k]);
        logic [31:0] data = pack_bin(apply_gain(x_re[bin], gain), apply_gain(x_im[bin], gain));
        want[KEPT_BINS * c + k] = {channel[6:0], bin[4:0], data};
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Window runs
  // ------------------------------------------------------------------

  typedef enum int {OFF, WAITING, RUNNING, DRAINING} window_mode_t;

  window_mode_t mode [4] = '{OFF, OFF, OFF, OFF};
  bit [3:0] ctrl = '0;
  bit [3:0] need_low = '0;
  bit [3:0] enable_after_drain = '0;
  int start_reg [4] = '{0, 0, 0, 0};
  bit start_refused = 0;
  bit bist_active = 0;

  int run_id [4] = '{0, 0, 0, 0};
  int run_start [4];
  int first_min [4];
  int first_max [4];
  int last_min [4];
  int last_max [4];
  int prev_block [4];
  longint prev_first [4];
  int run_blocks [4] = '{0, 0, 0, 0};
  longint drain_deadline [4];
  longint drain_end [4] = '{-1, -1, -1, -1};
  int blocks_done [4] = '{0, 0, 0, 0};
  int file_blocks_done [4] = '{0, 0, 0, 0};
  int truncated [4] = '{0, 0, 0, 0};

  function automatic longint delay_bound();
    return delay_known ? longint'(first_delay) : longint'(LAST_FRAME_START + 7 + LATENCY_LIMIT);
  endfunction

  function automatic void open_run(int w, longint seen_from, longint seen_to);
    mode[w] = RUNNING;
    run_id[w]++;
    run_start[w] = start_reg[w];
    first_min[w] = boundary_at_or_after(seen_from + 24) + 3;
    first_max[w] = boundary_at_or_after(seen_to + 32) + 3;
    last_min[w] = 1 << 30;
    last_max[w] = 1 << 30;
    prev_block[w] = -1;
    run_blocks[w] = 0;
    enable_after_drain[w] = 0;
  endfunction

  function automatic void stop_run(int w, longint seen_from, longint seen_to);
    mode[w] = DRAINING;
    last_min[w] = block_containing(seen_from);
    last_max[w] = block_containing(seen_to);
    drain_deadline[w] = boundary_time(last_max[w]) + delay_bound() + BLOCK_CYCLES + 4;
  endfunction

  function automatic void window_enabled(int w, longint t);
    if (need_low[w])
      return;
    case (mode[w])
      OFF:
        if (framer == LOCKED && !bist_active)
          open_run(w, t - SEEN_EARLY, t + SEEN_LATE);
        else
          mode[w] = WAITING;
      DRAINING:
        enable_after_drain[w] = 1;
      default: ;
    endcase
  endfunction

  function automatic void window_disabled(int w, longint t);
    need_low[w] = 0;
    enable_after_drain[w] = 0;
    case (mode[w])
      RUNNING: stop_run(w, t - SEEN_EARLY, t + SEEN_LATE);
      WAITING: mode[w] = OFF;
      default: ;
    endcase
  endfunction

  function automatic void drain_ended(int w, longint t);
    drain_end[w] = t;
    mode[w] = OFF;
    if (ctrl[w] && !need_low[w]) begin
      if (framer == LOCKED && !bist_active)
        open_run(w, t - 2, t + SEEN_LATE);
      else
        mode[w] = WAITING;
    end
  endfunction

  function automatic void on_lock();
    for (int w = 0; w < 4; w++)
      if (mode[w] == WAITING && !bist_active)
        open_run(w, lock_cycle - FRAME_CYCLES, lock_cycle + FRAME_CYCLES + SEEN_LATE);
  endfunction

  function automatic void on_realign();
    for (int w = 0; w < 4; w++) begin
      mask_lane(w, cycle);
      lane_mask_global[w] = cycle;
      case (mode[w])
        RUNNING: mode[w] = WAITING;
        DRAINING: mode[w] = (ctrl[w] && (enable_after_drain[w] || bist_active)) ? WAITING : OFF;
        default: ;
      endcase
    end
  endfunction

  function automatic void bist_requested(longint t);
    bist_active = 1;
    for (int w = 0; w < 4; w++)
      if (mode[w] == RUNNING)
        stop_run(w, t - 2, t + 2 * SEEN_LATE);
  endfunction

  function automatic void bist_finished(longint seen_from, longint seen_to);
    bist_active = 0;
    for (int w = 0; w < 4; w++)
      if (mode[w] == WAITING && ctrl[w] && framer == LOCKED)
        open_run(w, seen_from, seen_to);
  endfunction

  // ------------------------------------------------------------------
  // Output checker
  // ------------------------------------------------------------------

  bit lane_active [4] = '{0, 0, 0, 0};
  int lane_block [4];
  int lane_run [4];
  int lane_start [4];
  longint lane_first [4];
  longint lane_mask [4] = '{NEVER, NEVER, NEVER, NEVER};
  longint lane_mask_global [4] = '{-1, -1, -1, -1};
  bit lane_lost [4] = '{0, 0, 0, 0};
  logic [43:0] lane_want [4][BLOCK_BINS];
  logic [31:0] hold_data [4] = '{0, 0, 0, 0};
  logic [11:0] hold_tag [4] = '{0, 0, 0, 0};
  bit rst_n_before = 0;
  bit outputs_judged = 0;

  bit delay_known = 0;
  int first_delay = 0;
  int worst_latency = -1;
  int latency_blocks = 0;

  bit counting = 0;
  longint counted_cycles = 0;
  longint counted_bins = 0;

  // compare against the generated cases as well, for the workload and the edge case
  int file_case = 0;

  function automatic void mask_lane(int w, longint t);
    if (lane_active[w] && lane_mask[w] > t)
      lane_mask[w] = t;
  endfunction

  function automatic bit history_ok(int block, int w, longint t);
    int slot = ring(block);
    for (int k = 0; k < TAPS; k++) begin
      int older = ring(block - k);
      if (block_number[older] != block - k || block_epoch[older] != block_epoch[slot]) begin
        fail($sformatf("lane %0d: valid block %0d at cycle %0d does not follow %0d blocks taken on one alignment",
                       w, block, t, TAPS));
        return 0;
      end
      if (k > 0 && !block_whole[older]) begin
        fail($sformatf("lane %0d: valid block %0d at cycle %0d uses block %0d, which was not taken whole",
                       w, block, t, block - k));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void file_compare(int w, int block);
    int loop = block_loop[ring(block)];
    int base;
    if (file_case == 0 || loop < 0)
      return;
    if (file_case == 1)
      base = (w * LOOP_BLOCKS + loop) * BLOCK_BINS;
    else if (w == 1 && lane_start[w] == EDGE_START)
      base = loop * BLOCK_BINS;
    else
      return;
    for (int i = 0; i < BLOCK_BINS; i++) begin
      logic [43:0] model = file_case == 1 ? file_expect[base + i] : file_edge_expect[base + i];
      if (model !== lane_want[w][i]) begin
        fail($sformatf("lane %0d block %0d bin %0d: bench scoreboard %011h, Python model %011h",
                       w, block, i, lane_want[w][i], model));
        return;
      end
    end
    file_blocks_done[w]++;
  endfunction

  // A lane that keeps sending stray bins would fill the error log within a block, so only the
  // first failed block start of each run, and of each time off, is listed on a lane.
  int start_fault_key [4] = '{-1, -1, -1, -1};
  int starts_unlisted [4] = '{0, 0, 0, 0};

  function automatic void start_fail(int w, string message);
    int key = 2 * run_id[w] + int'(mode[w] == OFF || mode[w] == WAITING);
    if (start_fault_key[w] == key) begin
      starts_unlisted[w]++;
      return;
    end
    start_fault_key[w] = key;
    fail(message);
  endfunction

  function automatic void start_block(int w, logic [31:0] data, logic [11:0] tag);
    int start = mode[w] == OFF ? start_reg[w] : run_start[w];
    int ready = LAST_FRAME_START + last_slot(start);
    int block = -1;
    int latency;

    lane_active[w] = 1;
    lane_first[w] = cycle;
    lane_mask[w] = NEVER;
    lane_lost[w] = 1;
    lane_run[w] = run_id[w];
    lane_start[w] = start;

    for (int back = 0; back < 3; back++) begin
      int candidate = last_block - back;
      if (candidate >= 0 && block_number[ring(candidate)] == candidate) begin
        longint gap = cycle - (block_time[ring(candidate)] + ready);
        if (gap >= 1 && gap <= LATENCY_LIMIT)
          block = candidate;
      end
    end

    if (mode[w] == OFF || mode[w] == WAITING) begin
      start_fail(w, $sformatf("lane %0d: valid bin %03h at cycle %0d while the window is off", w, tag, cycle));
      return;
    end
    if (block < 0) begin
      start_fail(w, $sformatf("lane %0d: first bin %03h at cycle %0d is %0d cycles after the last sample of block %0d (limit %0d)",
                              w, tag, cycle, cycle - (last_boundary + ready), last_block, LATENCY_LIMIT));
      return;
    end
    if (cycle > lane_mask_global[w] + MASK_SLACK && block_time[ring(block)] <= lane_mask_global[w]) begin
      start_fail(w, $sformatf("lane %0d: block %0d taken before the realignment leaves at cycle %0d", w, block, cycle));
      return;
    end
    if (block > last_max[w]) begin
      start_fail(w, $sformatf("lane %0d: block %0d at cycle %0d follows the last block %0d of a stopped window",
                              w, block, cycle, last_max[w]));
      return;
    end
    if (prev_block[w] < 0) begin
      if (block < first_min[w] || block > first_max[w]) begin
        start_fail(w, $sformatf("lane %0d: first valid block is %0d, expected %0d to %0d (the fourth block taken after the start)",
                                w, block, first_min[w], first_max[w]));
        return;
      end
    end else if (block != prev_block[w] + 1 || cycle != prev_first[w] + BLOCK_CYCLES) begin
      start_fail(w, $sformatf("lane %0d: block %0d starts at cycle %0d, expected block %0d at cycle %0d",
                              w, block, cycle, prev_block[w] + 1, prev_first[w] + BLOCK_CYCLES));
      return;
    end
    if (!history_ok(block, w, cycle))
      return;

    latency = int'(cycle - (block_time[ring(block)] + ready));
    if (!delay_known) begin
      delay_known = 1;
      first_delay = int'(cycle - block_time[ring(block)]);
      $display("%s: first bin of block %0d on lane %0d at cycle %0d, %0d cycles after the block start, latency %0d",
               test_name, block, w, cycle, first_delay, latency);
    end else if (cycle - block_time[ring(block)] != first_delay) begin
      fail($sformatf("lane %0d: block %0d leaves %0d cycles after its start, earlier blocks %0d",
                     w, block, cycle - block_time[ring(block)], first_delay));
    end
    if (latency > worst_latency)
      worst_latency = latency;
    latency_blocks++;

    lane_block[w] = block;
    lane_lost[w] = 0;
    prev_block[w] = block;
    prev_first[w] = cycle;
    run_blocks[w]++;
    expect_block(block, start, lane_want[w]);
  endfunction

  function automatic void check_bin(int w, int position, logic [31:0] data, logic [11:0] tag);
    int c = position / 32;
    int bin = position % 32;
    logic [43:0] want;
    if (lane_lost[w])
      return;
    want = lane_want[w][KEPT_BINS * c + bin_to_kept(bin)];
    if ({tag, data} !== want)
      fail($sformatf("lane %0d block %0d channel %0d bin %0d: expected tag %03h data %08h, got tag %03h data %08h",
                     w, lane_block[w], c, bin, want[43:32], want[31:0], tag, data));
  endfunction

  function automatic void end_block(int w, bit whole);
    lane_active[w] = 0;
    if (lane_lost[w])
      return;
    if (!whole)
      truncated[w]++;
    if (whole) begin
      blocks_done[w]++;
      file_compare(w, lane_block[w]);
    end
    if (mode[w] == DRAINING && lane_run[w] == run_id[w] && lane_block[w] >= last_max[w])
      drain_ended(w, cycle);
  endfunction

  function automatic void check_lane(int w);
    bit valid = out_valid[w];
    logic [31:0] data = out_data[32 * w +: 32];
    logic [11:0] tag = out_tag[12 * w +: 12];

    if (lane_active[w]) begin
      int position = int'(cycle - lane_first[w]);
      bit kept = is_kept(position % 32);

      // a block whose start failed has been reported, and its bins are not judged
      if (lane_lost[w]) begin
        if (!valid && kept)
          end_block(w, 0);
      end else if (valid) begin
        if (cycle > lane_mask[w] + MASK_SLACK)
          fail($sformatf("lane %0d: bin of block %0d leaves at cycle %0d, after the lane was masked at %0d",
                         w, lane_block[w], cycle, lane_mask[w]));
        if (!kept)
          fail($sformatf("lane %0d: valid on discarded bin %0d at cycle %0d", w, position % 32, cycle));
        else
          check_bin(w, position, data, tag);
      end else if (kept) begin
        if (cycle < lane_mask[w])
          fail($sformatf("lane %0d: bin %0d of channel %0d of block %0d missing at cycle %0d",
                         w, position % 32, position / 32, lane_block[w], cycle));
        end_block(w, 0);
      end
      if (!valid && (data !== hold_data[w] || tag !== hold_tag[w]))
        fail($sformatf("lane %0d: data or tag changed while out_valid low at cycle %0d", w, cycle));
      if (lane_active[w] && position == BLOCK_CYCLES - 1)
        end_block(w, 1);
    end else begin
      if (valid) begin
        start_block(w, data, tag);
        check_bin(w, 0, data, tag);
      end else begin
        if (data !== hold_data[w] || tag !== hold_tag[w])
          fail($sformatf("lane %0d: data or tag changed while out_valid low at cycle %0d", w, cycle));
        if (mode[w] != OFF && mode[w] != WAITING && prev_block[w] >= 0 && lane_run[w] == run_id[w]
            && cycle == prev_first[w] + BLOCK_CYCLES && prev_block[w] + 1 <= last_min[w])
          fail($sformatf("lane %0d: block %0d missing at cycle %0d, the window still runs", w, prev_block[w] + 1, cycle));
        if (mode[w] == RUNNING || mode[w] == DRAINING)
          if (prev_block[w] < 0 && first_min[w] <= last_max[w]
              && cycle == boundary_time(first_max[w]) + delay_bound() + 1)
            fail($sformatf("lane %0d: first valid block (%0d to %0d) did not leave by cycle %0d",
                           w, first_min[w], first_max[w], cycle));
        if (mode[w] == DRAINING && cycle >= drain_deadline[w])
          drain_ended(w, cycle);
      end
    end
    hold_data[w] = data;
    hold_tag[w] = tag;
  endfunction

  function automatic void check_outputs();
    if (!outputs_judged)
      return;
    if (!rst_n) begin
      if (!rst_n_before && (out_valid !== '0 || out_data !== '0 || out_tag !== '0))
        fail("outputs not cleared by rst_n");
      for (int w = 0; w < 4; w++) begin
        lane_active[w] = 0;
        hold_data[w] = '0;
        hold_tag[w] = '0;
      end
      return;
    end
    for (int w = 0; w < 4; w++)
      check_lane(w);
    if (counting) begin
      counted_cycles++;
      counted_bins += $countones(out_valid);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    rst_n_before = rst_n;
    drive_stream();
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;
  longint core_release_cycle = 0;
  realtime register_reset_fall = 0;

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 0;
    core_reset_fall = $realtime;
    for (int w = 0; w < 4; w++) begin
      if (lane_active[w])
        end_block(w, 0);
      lane_mask_global[w] = cycle;
      mode[w] = OFF;
      enable_after_drain[w] = 0;
      need_low[w] = ctrl[w];
    end
    framer = HUNTING;
    hunt_from = NEVER;
    epoch++;
    bist_active = 0;
    frame_errors_model = 0;
    realigns_model = 0;
    frame_error_seen = 0;
    realign_seen = 0;
    lock_limit_model = 2;
    limit_pending = 0;
    foreach (coef_model[i]) coef_model[i] = '0;
    foreach (gain_model[i]) gain_model[i] = '0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1;
    core_reset_rise = $realtime;
    core_release_cycle = cycle;
    hunt_from = cycle + 4;
  endtask

  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    repeat (cycles - 1) @(negedge clk);
    release_core_reset();
  endtask

  task automatic assert_register_reset(bit now = 0);
    if (!now)
      @(negedge mclk);
    mrst_n = 0;
    register_reset_fall = $realtime;
    for (int w = 0; w < 4; w++) begin
      if (ctrl[w])
        window_disabled(w, cycle);
      need_low[w] = 0;
      start_reg[w] = 0;
    end
    ctrl = '0;
    start_refused = 0;
  endtask

  task automatic release_register_reset();
    @(negedge mclk);
    mrst_n = 1;
  endtask

  task automatic pulse_register_reset(int cycles, bit now = 0);
    assert_register_reset(now);
    repeat (cycles - 1) @(negedge mclk);
    release_register_reset();
  endtask

  // The release of trst_n passes a synchronizer, so the TAP may miss the first edges after it.
  // TMS is held high there, and the caller then walks the TAP through Test-Logic-Reset.
  task automatic pulse_tap_reset(int cycles);
    @(negedge tck);
    trst_n = 0;
    tms = 1;
    repeat (cycles) @(negedge tck);
    trst_n = 1;
  endtask

  // TMS low from the release of trst_n, which pulse_tap_reset makes on a falling tck edge. The
  // two-flop synchronizer holds the TAP in reset for the next two rising edges, so the third one
  // takes it to Run-Test/Idle and a scan can start on the fourth.
  task automatic tap_first_cycle();
    tms = 0;
    tap_idle(2);
  endtask

  // rst_n for its minimum 16 cycles, then a read raised in the first mclk cycle after it.
  // The register port must be idle, because the address is put on it during the reset.
  task automatic core_reset_then_read(input logic [11:0] address, output logic [31:0] value);
    assert_core_reset();
    reg_write = 0;
    reg_addr = address;
    repeat (15) @(negedge clk);
    release_core_reset();
    @(negedge mclk);
    reg_access(0, address, 0, value, 0, 1);
  endtask

  // mrst_n for its minimum 16 cycles, and a read whose request rises with its release
  task automatic register_reset_then_read(input bit now, input logic [11:0] address, output logic [31:0] value);
    assert_register_reset(now);
    repeat (15) @(negedge mclk);
    reg_write = 0;
    reg_addr = address;
    @(negedge mclk);
    mrst_n = 1;
    reg_access(0, address, 0, value, 0, 1);
  endtask

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  longint ack_cycle = 0;
  bit reg_aborted = 0;
  int reg_wait = 0;
  bit reg_ack_before = 0;
  bit reg_req_before = 0;
  int ack_rises = 0;
  realtime ack_rise_time = 0;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
  end

  realtime request_rise_time = 0;

  always @(posedge reg_req)
    request_rise_time = $realtime;

  // The model takes a LOCK_LIMIT write when reg_ack rises, the latest cycle that the port allows.
  bit limit_pending = 0;
  int limit_next = 0;

  always @(posedge reg_ack)
    if (limit_pending) begin
      lock_limit_model = limit_next;
      limit_pending = 0;
    end

  always @(negedge mclk) begin
    if (outputs_judged && mrst_n && !reg_ack && reg_rdata !== '0)
      fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
    if (outputs_judged && mrst_n && reg_ack && !reg_ack_before && !reg_req_before)
      fail("reg_ack rose without a request");
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  function automatic int answer_limit(logic [11:0] address);
    return address < 12'h010 ? MCLK_LIMIT : CLK_LIMIT;
  endfunction

  // Four-phase access. The address, data and direction are set one cycle ahead of the request.
  // The access is dropped when mrst_n is asserted, as the host would be reset with it.
  // With ready set, the caller has already put the address on the port and the request rises at once.
  // With hold set, the request stays high for that many cycles after reg_ack rises.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit, input bit ready = 0, input int hold = 0);
    int waited = 0;
    reg_aborted = 0;
    rdata = '0;
    if (!ready) begin
      @(negedge mclk);
      while (reg_ack)
        @(negedge mclk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = wdata;
      @(negedge mclk);
    end
    reg_req = 1;
    do begin
      @(negedge mclk);
      waited++;
      if (!mrst_n) begin
        reg_req = 0;
        reg_aborted = 1;
        return;
      end
      if (waited == 40000) begin
        fail($sformatf("no reg_ack for address %03h after %0d mclk cycles", address, waited));
        reg_req = 0;
        reg_aborted = 1;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    ack_cycle = cycle;
    reg_wait = waited;
    if (limit > 0 && waited > limit)
      fail($sformatf("address %03h answered after %0d mclk cycles, limit %0d", address, waited, limit));

    // keep reg_ack and the read data while the request stays high
    repeat (hold) begin
      @(negedge mclk);
      if (!reg_ack || reg_rdata !== rdata)
        fail($sformatf("address %03h: reg_ack %0b, reg_rdata %08h with the request still high, expected 1, %08h",
                       address, reg_ack, reg_rdata, rdata));
    end
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge mclk);
      waited++;
    end while (reg_ack && waited < 8);
    if (waited > 2)
      fail($sformatf("reg_ack for address %03h fell %0d cycles after reg_req", address, waited));
  endtask

  // Raise the request before mrst_n and hold it through the reset. The port must take it
  // once mrst_n has been released and answer it exactly once.
  task automatic request_over_register_reset(input bit write, input logic [11:0] address,
                                             input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    rdata = '0;
    @(negedge mclk);
    while (reg_ack)
      @(negedge mclk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    @(negedge mclk);
    reg_req = 1;
    assert_register_reset(1);
    repeat (16) begin
      @(negedge mclk);
      if (reg_ack)
        fail($sformatf("reg_ack high for address %03h while mrst_n is low", address));
    end
    mrst_n = 1;
    do begin
      @(negedge mclk);
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack) begin
      fail($sformatf("request for address %03h held through mrst_n was never answered", address));
      reg_req = 0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 0;
    $display("%s: request for %03h held through mrst_n answered %0d mclk cycles after the release",
             test_name, address, waited);
    waited = 0;
    do begin
      @(negedge mclk);
      waited++;
    end while (reg_ack && waited < 8);
    if (waited > 2)
      fail($sformatf("reg_ack for address %03h fell %0d cycles after reg_req", address, waited));
  endtask

  // Put the next access on the port while reg_ack is still high, and raise its request in the
  // first cycle in which reg_ack is low. Every window must be off, so that COEF writes take effect.
  task automatic reg_back_to_back(input int count);
    bit write;
    logic [11:0] address;
    logic [15:0] word;
    logic [31:0] value;
    int waited;

    @(negedge mclk);
    while (reg_ack)
      @(negedge mclk);
    for (int i = 0; i < count; i++) begin
      write = i % 3 == 0;
      address = i % 3 == 2 ? ADDR_GAIN + 12'(i % KEPT_BINS) : ADDR_COEF + 12'((7 * (i / 3)) % COEF_WORDS);
      word = 16'($urandom);
      if (i == 0) begin
        reg_write = write;
        reg_addr = address;
        reg_wdata = {16'b0, word};
        @(negedge mclk);
      end
      reg_req = 1;
      waited = 0;
      do begin
        @(negedge mclk);
        waited++;
      end while (!reg_ack && waited < 40);
      if (!reg_ack) begin
        fail($sformatf("no reg_ack for address %03h in a back-to-back sequence", address));
        reg_req = 0;
        return;
      end
      value = reg_rdata;
      reg_req = 0;
      if (reg_write) begin
        coef_model[reg_addr - ADDR_COEF] = reg_wdata[15:0];
      end else begin
        logic [15:0] want = reg_addr >= ADDR_GAIN ? gain_model[reg_addr - ADDR_GAIN] : coef_model[reg_addr - ADDR_COEF];
        if (value !== {16'b0, want})
          fail($sformatf("back-to-back read of %03h returned %08h, expected %04h", reg_addr, value, want));
      end
      if (i + 1 < count) begin
        write = (i + 1) % 3 == 0;
        reg_write = write;
        reg_addr = (i + 1) % 3 == 2 ? ADDR_GAIN + 12'((i + 1) % KEPT_BINS)
                                    : ADDR_COEF + 12'((7 * ((i + 1) / 3)) % COEF_WORDS);
        reg_wdata = {16'b0, word ^ 16'h5a5a};
      end
      waited = 0;
      do begin
        @(negedge mclk);
        waited++;
      end while (reg_ack && waited < 8);
      if (waited > 2)
        fail($sformatf("reg_ack fell %0d cycles after reg_req in a back-to-back sequence", waited));
    end
  endtask

  // Leave a write on the port with reg_req low. Nothing may be written or acknowledged.
  task automatic write_without_request(input logic [11:0] address, input logic [31:0] wdata);
    @(negedge mclk);
    while (reg_ack)
      @(negedge mclk);
    reg_write = 1;
    reg_addr = address;
    reg_wdata = wdata;
    repeat (2 * CLK_LIMIT) begin
      @(negedge mclk);
      if (reg_ack)
        fail($sformatf("reg_ack rose for address %03h with reg_req low", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(0, address, '0, value, answer_limit(address));
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, address, value, ignored, answer_limit(address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, want, mask));
  endtask

  task automatic write_limit(input logic [31:0] value);
    limit_next = int'(value[3:0]);
    limit_pending = 1;
    reg_write_word(ADDR_LOCK_LIMIT, value);
    if (limit_pending)
      fail($sformatf("LOCK_LIMIT write of %08h was not acknowledged", value));
    limit_pending = 0;
  endtask

  task automatic set_ctrl(input bit [3:0] value);
    bit [3:0] previous = ctrl;
    reg_write_word(ADDR_CTRL, {28'b0, value});
    ctrl = value;
    for (int w = 0; w < 4; w++) begin
      if (value[w] && !previous[w])
        window_enabled(w, ack_cycle);
      if (!value[w])
        window_disabled(w, ack_cycle);
    end
  endtask

  // a START write while the enable is set is refused, and one during a drain waits
  task automatic set_start(int w, int value);
    logic [31:0] ignored;
    reg_access(1, ADDR_START + w, value, ignored, mode[w] == DRAINING ? 0 : MCLK_LIMIT);
    if (ctrl[w])
      start_refused = 1;
    else
      start_reg[w] = value;
  endtask

  task automatic write_coef(int index, logic [15:0] value, bit accepted);
    reg_write_word(ADDR_COEF + index, {16'b0, value});
    if (accepted)
      coef_model[index] = value;
  endtask

  task automatic write_gain(int index, logic [15:0] value, bit accepted);
    reg_write_word(ADDR_GAIN + index, {16'b0, value});
    if (accepted)
      gain_model[index] = value;
  endtask

  function automatic logic [15:0] random_coef();
    return 16'($signed($urandom_range(0, 24000)) - 12000);
  endfunction

  task automatic load_file_set(bit edge_set);
    for (int i = 0; i < COEF_WORDS; i++)
      write_coef(i, edge_set ? file_edge_coef[i] : file_coef[i], 1);
    for (int k = 0; k < KEPT_BINS; k++)
      write_gain(k, file_gain[k], 1);
  endtask

  task automatic load_random_set();
    for (int i = 0; i < COEF_WORDS; i++)
      write_coef(i, random_coef(), 1);
    for (int k = 0; k < KEPT_BINS; k++)
      write_gain(k, 16'($urandom_range(16'h2000, 16'h6000)), 1);
  endtask

  // A short set for runs that reload after every rst_n. Every tap of four spread branches
  // and six gains are written, so a wrong frame phase or a stale history still shows.
  task automatic load_short_set();
    int branches [4] = '{0, 11, 22, 31};
    int gains [6] = '{0, 5, 11, 12, 18, 23};
    foreach (branches[i])
      for (int k = 0; k < TAPS; k++)
        write_coef(TAPS * branches[i] + k, random_coef(), 1);
    foreach (gains[i])
      write_gain(gains[i], 16'($urandom_range(16'h3000, 16'h5000)), 1);
  endtask

  task automatic check_table();
    for (int i = 0; i < COEF_WORDS; i++)
      expect_read(ADDR_COEF + i, {16'b0, coef_model[i]});
    for (int k = 0; k < KEPT_BINS; k++)
      expect_read(ADDR_GAIN + k, {16'b0, gain_model[k]});
  endtask

  function automatic logic [31:0] status_model();
    logic [31:0] value = '0;
    for (int w = 0; w < 4; w++)
      value[w] = mode[w] == RUNNING || mode[w] == DRAINING;
    value[4] = framer == LOCKED;
    value[5] = bist_active;
    value[8] = start_refused;
    return value;
  endfunction

  task automatic check_counters();
    expect_read(ADDR_CSTATUS, {29'b0, realign_seen, frame_error_seen, 1'b0}, 32'h6);
    expect_read(ADDR_FRAME_ERRORS, frame_errors_model);
    expect_read(ADDR_REALIGNS, realigns_model);
  endtask

  // ------------------------------------------------------------------
  // TAP
  // ------------------------------------------------------------------

  longint update_cycle = 0;

  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int cycles);
    bit ignored;
    repeat (cycles) tap_step(0, 0, ignored);
  endtask

  task automatic tap_logic_reset();
    bit ignored;
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // from Run-Test/Idle into Update-DR, ahead of the falling tck edge in that state
  task automatic tap_shift_dr_to_update(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, ignored);
    update_cycle = cycle;
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit ignored;
    tap_shift_dr_to_update(length, data_in, data_out);
    tap_step(0, 0, ignored);
  endtask

  // shift the first bits, rest in Pause-DR, then shift the others or go on to Update-DR
  task automatic tap_shift_dr_paused(input int length, input int split, input logic [63:0] data_in,
                                     output logic [63:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < split; i++)
      tap_step(i == split - 1, data_in[i], data_out[i]);
    repeat (3) tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    if (split < length) begin
      tap_step(0, 0, ignored);
      for (int i = split; i < length; i++)
        tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1, 0, ignored);
    update_cycle = cycle;
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_shift_ir_paused(input logic [3:0] instruction, input int split, output logic [3:0] captured);
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < split; i++)
      tap_step(i == split - 1, instruction[i], captured[i]);
    repeat (2) tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    if (split < 4) begin
      tap_step(0, 0, ignored);
      for (int i = split; i < 4; i++)
        tap_step(i == 3, instruction[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // go from Capture through Exit1 to Update with nothing shifted
  task automatic tap_capture_update(input bit instruction_register);
    bit ignored;
    tap_step(1, 0, ignored);
    if (instruction_register)
      tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %04b, expected %04b", captured, IR_CAPTURE));
  endtask

  task automatic tap_read_idcode(input bit select);
    logic [63:0] value;
    if (select)
      tap_instruction(IR_IDCODE);
    tap_shift_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", value[31:0], IDCODE_VALUE));
  endtask

  // one-bit bypass: the pattern comes back a cycle late behind the captured zero
  task automatic tap_check_bypass(input logic [3:0] instruction);
    tap_instruction(instruction);
    tap_expect_bypass(instruction);
  endtask

  task automatic tap_expect_bypass(input logic [3:0] instruction);
    logic [63:0] value;
    logic [15:0] pattern = 16'($urandom);
    tap_shift_dr(17, {47'b0, 1'b0, pattern}, value);
    if (value[16:0] !== {pattern, 1'b0})
      fail($sformatf("instruction %04b: bypass returned %05h for %04h", instruction, value[16:0], pattern));
  endtask

  task automatic tap_bist_status(output logic [17:0] status);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(18, '0, value);
    status = value[17:0];
  endtask

  // Hold TMS low, so that only trst_n can bring back IDCODE.
  task automatic tap_reset_check(input logic [3:0] instruction);
    tap_instruction(instruction);
    @(negedge tck);
    trst_n = 0;
    tms = 0;
    repeat (2) @(negedge tck);
    trst_n = 1;
    tap_idle(4);
    tap_read_idcode(0);
  endtask

  task automatic tap_bist_request(bit value);
    logic [63:0] ignored;
    tap_instruction(IR_MBIST_START);
    tap_shift_dr(1, {63'b0, value}, ignored);
  endtask

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_boundary(int offset);
    int target = boundary_at_or_after(cycle + 1);
    while (cycle < boundary_time(target) + offset)
      @(negedge clk);
  endtask

  task automatic wait_lock();
    longint limit = cycle + 4 * BLOCK_CYCLES;
    while (framer != LOCKED && cycle < limit)
      @(negedge clk);
    if (framer != LOCKED)
      fail("bench framer did not lock");
  endtask

  // wait until window w has sent count more whole blocks
  task automatic wait_blocks(int w, int count);
    int target = blocks_done[w] + count;
    longint limit = cycle + (count + 8) * BLOCK_CYCLES;
    while (blocks_done[w] < target && cycle < limit)
      @(negedge clk);
    if (blocks_done[w] < target)
      fail($sformatf("lane %0d sent %0d of %0d expected blocks", w, count - (target - blocks_done[w]), count));
  endtask

  task automatic wait_off(int w);
    longint limit = cycle + 6 * BLOCK_CYCLES;
    while ((mode[w] == RUNNING || mode[w] == DRAINING) && cycle < limit)
      @(negedge clk);
    if (mode[w] == RUNNING || mode[w] == DRAINING)
      fail($sformatf("window %0d did not finish its drain", w));

    // allow for the partition's last cycles and the STATUS synchronizer
    wait_cycles(32);
  endtask

  task automatic wait_all_off();
    for (int w = 0; w < 4; w++)
      wait_off(w);
  endtask

  // ------------------------------------------------------------------
  // Common start-up
  // ------------------------------------------------------------------

  task automatic power_on();
    phase("reset");

    // Drop the resets through the test-mode bypass before the first clock edge
    // A simulated asynchronous reset acts only on its falling edge, and a reset
    // synchronizer that starts low never falls. With test_mode high, each
    // synchronized reset follows its port, so the three falling edges below
    // reach every flop from any start state, and no clock edge comes before
    // them (the first is clk's at 4.3 ns). test_mode then returns low while the
    // synchronizers are held in reset.
    if ($realtime != 0)
      $fatal(1, "power_on must start at time 0");
    test_mode = 1;
    #1;
    rst_n = 0;
    mrst_n = 0;
    trst_n = 0;
    #1;
    test_mode = 0;

    // Clear the stores' models, as rst_n clears the stores
    foreach (coef_model[i])
      coef_model[i] = '0;
    foreach (gain_model[i])
      gain_model[i] = '0;
    outputs_judged = 1;
    repeat (20) @(negedge mclk);
    trst_n = 1;
    mrst_n = 1;
    release_core_reset();
    wait_lock();
    wait_cycles(8);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h10);
  endtask

  task automatic finish_run();
    if (counted_cycles > 0)
      $display("FIGURE bins_per_cycle %0.3f", real'(counted_bins) / real'(counted_cycles));
    if (latency_blocks > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    for (int w = 0; w < 4; w++)
      if (starts_unlisted[w] > 0)
        $display("%s: lane %0d had %0d more failed block starts, not listed", test_name, w, starts_unlisted[w]);
    $display("%s: %0d blocks checked on lanes 0 to 3 (%0d, %0d, %0d, %0d), %0d errors",
             test_name, blocks_done.sum(), blocks_done[0], blocks_done[1], blocks_done[2], blocks_done[3], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint load_from;
    int latest_first;

    use_file = 1;
    file_case = 1;
    power_on();

    phase("load the prototype coefficients and the ripple gains");
    load_file_set(0);
    for (int w = 0; w < 4; w++)
      set_start(w, file_start[w]);

    phase("enable four windows");
    set_ctrl(4'hf);

    // The full-load window starts three blocks after the last block that any window may take
    // first, and is at least 15 us long. Both ends follow the bench's own schedule.
    latest_first = first_max[0];
    for (int w = 1; w < 4; w++)
      if (first_max[w] > latest_first)
        latest_first = first_max[w];
    load_from = boundary_time(latest_first + 3);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 2);

    phase("measure six blocks at full load");
    wait_boundary(int'(delay_bound()));
    counting = 1;
    wait_cycles(LOOP_BLOCKS * BLOCK_CYCLES);
    counting = 0;
    if (counted_bins != 3 * counted_cycles)
      fail($sformatf("%0d bins in %0d cycles, expected three a cycle", counted_bins, counted_cycles));
    for (int w = 0; w < 4; w++)
      if (file_blocks_done[w] < LOOP_BLOCKS)
        fail($sformatf("lane %0d: %0d blocks compared with the Python model, expected %0d",
                       w, file_blocks_done[w], LOOP_BLOCKS));

    phase("check the status and counters");
    expect_read(ADDR_STATUS, status_model());
    check_counters();
    expect_read(ADDR_CSTATUS, 0);

    do
      @(negedge clk);
    while (real'(cycle - load_from) * clk_period < 15000.0);
    $display("FIGURE load_from_ns %0d", longint'($ceil($realtime - real'(cycle - load_from) * clk_period)));
    $display("FIGURE load_to_ns %0d", longint'($floor($realtime)));

    phase("disable and drain");
    set_ctrl(4'h0);
    wait_all_off();
    wait_cycles(64);
    expect_read(ADDR_STATUS, 32'h10);
  endtask

  task automatic test_one_window();
    power_on();

    phase("load a random set");
    load_random_set();
    set_start(3, 127);

    phase("run window 3 at start 127");
    set_ctrl(4'h8);
    wait_blocks(3, 4);

    phase("disable in mid-block and drain");
    wait_boundary(100);
    set_ctrl(4'h0);
    wait_off(3);
    wait_cycles(2 * BLOCK_CYCLES);

    phase("restart at start 0 on fresh history");
    set_start(3, 0);
    set_ctrl(4'h8);
    wait_blocks(3, 2);
    expect_read(ADDR_STATUS, status_model());
    check_counters();
    set_ctrl(4'h0);
    wait_off(3);
  endtask

  task automatic test_idle();
    power_on();

    phase("load a set with every window off");
    load_short_set();
    check_table();
    expect_read(ADDR_CSTATUS, 0);

    phase("run the stream with no window for four blocks");
    wait_cycles(4 * BLOCK_CYCLES);
    if (blocks_done.sum() != 0)
      fail("a lane sent blocks with every window off");
    expect_read(ADDR_STATUS, 32'h10);
    check_counters();
  endtask

  // every start channel once, 32 rounds of four windows
  task automatic test_starts();
    int sent [4];
    int last_first;

    power_on();
    phase("load a random set");
    load_random_set();

    for (int round = 0; round < 32; round++) begin
      if (round % 8 == 0)
        phase($sformatf("starts %0d to %0d of each window", round, round + 7));
      sent = blocks_done;
      wait_boundary(64);
      for (int w = 0; w < 4; w++)
        set_start(w, 32 * w + round);
      set_ctrl(4'hf);

      // stop while the first valid block is being taken, so that it is also the last
      last_first = first_max[0];
      for (int w = 1; w < 4; w++)
        if (first_max[w] > last_first)
          last_first = first_max[w];
      while (cycle < boundary_time(last_first) + 100)
        @(negedge clk);
      set_ctrl(4'h0);
      wait_all_off();
      for (int w = 0; w < 4; w++)
        if (blocks_done[w] == sent[w])
          fail($sformatf("window %0d sent no block at start %0d", w, 32 * w + round));
    end
    check_counters();
  endtask


  task automatic test_regs();
    logic [31:0] value;
    logic [11:0] unmapped [10] = '{12'h003, 12'h008, 12'h00f, 12'h014, 12'h0ff, 12'h198, 12'h1ff, 12'h200, 12'h800, 12'hfff};

    power_on();

    phase("ID, CTRL, STATUS and START with every window off");
    reg_write_word(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE);
    reg_write_word(ADDR_CTRL, 32'hffff_fff0);
    expect_read(ADDR_CTRL, 0);
    reg_write_word(ADDR_STATUS, 32'hffff_feff);
    expect_read(ADDR_STATUS, status_model());
    for (int w = 0; w < 4; w++) begin
      reg_write_word(ADDR_START + w, 32'hffff_ff80 | (17 * w + 5));
      start_reg[w] = 17 * w + 5;
      expect_read(ADDR_START + w, start_reg[w]);
    end

    phase("load a random set with every window off and read it back");
    load_random_set();
    reg_write_word(ADDR_COEF + 5, {16'hffff, coef_model[5]});
    reg_write_word(ADDR_GAIN + 23, {16'hffff, gain_model[23]});
    expect_read(ADDR_CSTATUS, 0);

    phase("back-to-back COEF and GAIN accesses");
    reg_back_to_back(48);
    check_table();

    phase("clk register reads at mclk periods from 20 to 50 ns");
    sweep_mclk();

    phase("unmapped addresses read zero and ignore writes");
    foreach (unmapped[i]) begin
      reg_access(1, unmapped[i], 32'hffff_ffff, value, CLK_LIMIT);
      reg_access(0, unmapped[i], 0, value, CLK_LIMIT);
      if (value !== 0)
        fail($sformatf("unmapped address %03h reads %08h", unmapped[i], value));
    end
    check_table();
    expect_read(ADDR_CTRL, 0);
    for (int w = 0; w < 4; w++)
      expect_read(ADDR_START + w, start_reg[w]);
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    phase("requests held high after reg_ack");
    reg_access(0, ADDR_ID, 0, value, MCLK_LIMIT, 0, 3);
    if (value !== ID_VALUE)
      fail($sformatf("ID read with a held request returned %08h", value));
    reg_access(1, ADDR_START + 3, 32'd77, value, MCLK_LIMIT, 0, 5);
    start_reg[3] = 77;
    expect_read(ADDR_START + 3, 77);
    reg_access(1, ADDR_COEF + 66, {16'b0, ~coef_model[66]}, value, CLK_LIMIT, 0, 4);
    coef_model[66] = ~coef_model[66];
    reg_access(0, ADDR_COEF + 66, 0, value, CLK_LIMIT, 0, 6);
    if (value !== {16'b0, coef_model[66]})
      fail($sformatf("COEF word 66 read with a held request returned %08h, expected %04h", value, coef_model[66]));
    reg_access(0, ADDR_GAIN + 11, 0, value, CLK_LIMIT, 0, 2);
    if (value !== {16'b0, gain_model[11]})
      fail($sformatf("GAIN word 11 read with a held request returned %08h, expected %04h", value, gain_model[11]));
    expect_read(ADDR_COEF + 66, {16'b0, coef_model[66]});

    phase("writes left on the port without a request are ignored");
    write_without_request(ADDR_START + 1, 32'd100);
    expect_read(ADDR_START + 1, start_reg[1]);
    write_without_request(ADDR_CTRL, 32'hf);
    expect_read(ADDR_CTRL, 0);
    write_without_request(ADDR_COEF + 40, {16'b0, ~coef_model[40]});
    expect_read(ADDR_COEF + 40, {16'b0, coef_model[40]});
    write_without_request(ADDR_GAIN + 20, {16'b0, ~gain_model[20]});
    expect_read(ADDR_GAIN + 20, {16'b0, gain_model[20]});
    expect_read(ADDR_STATUS, status_model());

    phase("run four windows");
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));
    set_ctrl(4'hf);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);
    expect_read(ADDR_STATUS, status_model());

    phase("START write while enabled is refused and sets STATUS[8]");
    set_start(1, 99);
    expect_read(ADDR_START + 1, start_reg[1]);
    expect_read(ADDR_STATUS, status_model());
    reg_write_word(ADDR_STATUS, 32'h0000_00ff);
    expect_read(ADDR_STATUS, status_model());
    reg_write_word(ADDR_STATUS, 32'h0000_0100);
    start_refused = 0;
    expect_read(ADDR_STATUS, status_model());

    phase("COEF and GAIN writes during traffic are refused and set CSTATUS[0]");
    write_coef(9, ~coef_model[9], 0);
    write_gain(3, ~gain_model[3], 0);
    expect_read(ADDR_COEF + 9, {16'b0, coef_model[9]});
    expect_read(ADDR_GAIN + 3, {16'b0, gain_model[3]});
    expect_read(ADDR_CSTATUS, 1, 1);
    reg_write_word(ADDR_CSTATUS, 0);
    expect_read(ADDR_CSTATUS, 1, 1);
    reg_write_word(ADDR_CSTATUS, 1);
    expect_read(ADDR_CSTATUS, 0, 1);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 2);

    phase("START write during a drain waits for its end");
    wait_boundary(100);
    drain_end[2] = -1;
    set_ctrl(4'hb);
    set_start(2, 61);
    if (drain_end[2] < 0 || ack_cycle <= drain_end[2])
      fail($sformatf("START2 write acknowledged at cycle %0d, the drain ended at cycle %0d", ack_cycle, drain_end[2]));
    expect_read(ADDR_START + 2, 61);
    set_ctrl(4'hf);
    wait_blocks(2, 1);

    phase("a new set written while idle takes effect at the next start");
    set_ctrl(4'h0);
    wait_all_off();
    wait_cycles(16);
    expect_read(ADDR_STATUS, status_model());
    load_random_set();
    expect_read(ADDR_CSTATUS, 0);
    set_ctrl(4'h5);
    wait_blocks(0, 1);
    wait_blocks(2, 1);
    set_ctrl(4'h0);
    wait_all_off();
    check_counters();
  endtask

  // The clocks are asynchronous, so the crossing must answer within its limit at every
  // ratio. Periods near a whole number of clk periods hold the sampling phase still for
  // tens of mclk cycles, which is where a handshake that leans on the phase shows.
  task automatic sweep_mclk();
    int worst = 0;
    int index;
    logic [31:0] value;

    for (int step = 0; step <= 60; step++) begin
      @(negedge mclk);
      mclk_half = 10.0 + 0.25 * step;
      for (int i = 0; i < 8; i++) begin
        index = $urandom_range(0, COEF_WORDS + KEPT_BINS - 1);
        if (index < COEF_WORDS) begin
          reg_read(ADDR_COEF + 12'(index), value);
          if (value !== {16'b0, coef_model[index]})
            fail($sformatf("COEF word %0d reads %08h at mclk period %0.1f ns, expected %04h",
                           index, value, 2.0 * mclk_half, coef_model[index]));
        end else begin
          reg_read(ADDR_GAIN + 12'(index - COEF_WORDS), value);
          if (value !== {16'b0, gain_model[index - COEF_WORDS]})
            fail($sformatf("GAIN word %0d reads %08h at mclk period %0.1f ns, expected %04h",
                           index - COEF_WORDS, value, 2.0 * mclk_half, gain_model[index - COEF_WORDS]));
        end
        if (reg_wait > worst)
          worst = reg_wait;
      end
    end
    @(negedge mclk);
    mclk_half = 10.0;
    $display("%s: clk register reads at mclk periods 20 to 50 ns answered within %0d mclk cycles (limit %0d)",
             test_name, worst, CLK_LIMIT);
  endtask

  task automatic test_modes();
    longint issued;
    int took;
    int target;
    int offset;

    use_file = 1;
    file_case = 2;
    power_on();

    phase("load the edge coefficients, window 1 at start 88");
    load_file_set(1);
    set_start(1, EDGE_START);

    // time the write so that its acknowledge lands 5 cycles before a boundary
    phase("enable window 1 from all off, 5 cycles before a block boundary");
    issued = cycle;
    set_ctrl(4'h0);
    took = int'(ack_cycle - issued);
    target = boundary_at_or_after(cycle + took + 40);
    while (cycle < boundary_time(target) - 5 - took)
      @(negedge clk);
    set_ctrl(4'h2);
    offset = int'(boundary_time(target) - ack_cycle);
    $display("%s: enable acknowledged %0d cycles before block %0d", test_name, offset, target);
    if (offset < 1 || offset > 12)
      fail($sformatf("bench timing: enable acknowledged %0d cycles before the boundary, wanted about 5", offset));
    wait_blocks(1, 2);
    if (file_blocks_done[1] < 2)
      fail("the edge case was not compared with the Python model");

    phase("disable the last window in mid-block");
    wait_boundary(128);
    set_ctrl(4'h0);
    wait_off(1);
    wait_cycles(2 * BLOCK_CYCLES);

    phase("enable 0, start 40, enable 1 back to back");
    set_ctrl(4'h2);
    wait_blocks(1, 1);
    wait_boundary(128);
    drain_end[1] = -1;
    set_ctrl(4'h0);
    set_start(1, 40);
    if (drain_end[1] < 0 || ack_cycle <= drain_end[1])
      fail($sformatf("START1 write acknowledged at cycle %0d, the drain ended at cycle %0d", ack_cycle, drain_end[1]));
    set_ctrl(4'h2);
    wait_blocks(1, 2);

    // the drain starts at the boundary after the disable and lasts until the last bin has left
    phase("enable during a drain");
    wait_boundary(128);
    drain_end[1] = -1;
    set_ctrl(4'h0);
    wait_boundary(64);
    set_ctrl(4'h2);
    if (mode[1] != DRAINING)
      fail("bench timing: the enable did not fall in the drain");
    wait_blocks(1, 3);
    if (drain_end[1] < 0)
      fail("window 1 did not drain before it started again");

    phase("disable window 1 while it starts");
    set_ctrl(4'h0);
    wait_off(1);
    wait_boundary(64);
    set_ctrl(4'h2);
    set_ctrl(4'h0);
    wait_off(1);
    expect_read(ADDR_STATUS, 32'h10);
    wait_cycles(BLOCK_CYCLES);
    set_ctrl(4'h2);
    wait_blocks(1, 1);

    phase("start window 3 while window 1 runs, then stop both");
    set_start(3, 121);
    set_ctrl(4'ha);
    wait_blocks(3, 1);
    wait_boundary(60);
    set_ctrl(4'h8);
    wait_off(1);
    wait_blocks(3, 1);
    wait_boundary(200);
    set_ctrl(4'h0);
    wait_all_off();
    check_counters();
  endtask

  task automatic test_bist();
    logic [17:0] status;
    logic [3:0] captured;
    logic [63:0] scanned;
    longint requested;

    use_file = 1;
    file_case = 1;
    power_on();

    phase("TAP: IDCODE after reset, instruction capture, bypass");
    tap_idle(1);
    tap_read_idcode(0);
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(IR_EXTEST);
    tap_check_bypass(IR_SAMPLE);
    tap_check_bypass(4'b0111);
    tap_check_bypass(4'b1010);
    tap_read_idcode(1);
    tap_bist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS reads %05h before any run", status));

    phase("TAP: scans through Pause-IR and Pause-DR, and scans that shift nothing");
    tap_shift_ir_paused(IR_IDCODE, 2, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %04b in a paused scan, expected %04b", captured, IR_CAPTURE));
    tap_shift_dr_paused(32, 13, 64'($urandom), scanned);
    if (scanned[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h in a scan paused after 13 bits", scanned[31:0]));
    tap_shift_dr_paused(32, 32, '0, scanned);
    if (scanned[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h in a scan updated from Exit2-DR", scanned[31:0]));
    tap_capture_update(0);
    tap_read_idcode(0);

    // Update-IR with nothing shifted loads the captured 0101, which is not assigned
    tap_capture_update(1);
    tap_expect_bypass(IR_CAPTURE);
    tap_shift_ir_paused(IR_MBIST_STATUS, 4, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %04b in a paused scan, expected %04b", captured, IR_CAPTURE));
    tap_shift_dr(18, '0, scanned);
    if (scanned[17:0] !== '0)
      fail($sformatf("MBIST_STATUS reads %05h before any run, selected through Pause-IR", scanned[17:0]));
    tap_read_idcode(1);

    phase("run four windows at full load");
    load_file_set(0);
    for (int w = 0; w < 4; w++)
      set_start(w, file_start[w]);
    set_ctrl(4'hf);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);

    phase("request BIST through the TAP");
    tap_bist_request(1);
    requested = update_cycle;
    bist_requested(requested);
    wait_all_off();
    expect_read(ADDR_STATUS, 32'h30, 32'h130);

    phase("COEF and GAIN writes during BIST are refused");
    write_coef(17, ~coef_model[17], 0);
    write_gain(4, ~gain_model[4], 0);
    expect_read(ADDR_COEF + 17, {16'b0, coef_model[17]});
    expect_read(ADDR_GAIN + 4, {16'b0, gain_model[4]});
    expect_read(ADDR_CSTATUS, 1, 1);
    reg_write_word(ADDR_CSTATUS, 1);

    phase("disable and enable window 3 during BIST");
    set_ctrl(4'h7);
    set_ctrl(4'hf);

    phase("trst_n during BIST");
    tap_bist_status(status);
    if (!status[17] || status[16])
      fail($sformatf("MBIST_STATUS reads %05h during the run", status));
    pulse_tap_reset(2);
    tap_logic_reset();
    tap_read_idcode(0);

    phase("wait for the end of BIST");
    wait_bist_idle(requested);
    tap_bist_status(status);
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h after the run, expected done and no fail flag", status));
    expect_read(ADDR_CSTATUS, 0, 1);

    phase("first blocks after BIST against both models");
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 2);
    set_ctrl(4'h0);
    wait_all_off();
    tap_bist_status(status);
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h at the end, the result must stay", status));

    // trst_n during the first run cleared the request, so a single write of 1 is a rising edge
    phase("second run after trst_n with a single write of 1, a request during it ignored");
    tap_bist_request(1);
    bist_polled_run(update_cycle, 1);

    phase("a request left at 1 starts no run");
    tap_bist_request(1);
    wait_cycles(BLOCK_CYCLES);
    tap_bist_status(status);
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h after a second write of 1, expected no new run", status));
    expect_read(ADDR_STATUS, 32'h10, 32'h3f);

    phase("third run after writing 0 and then 1");
    tap_bist_request(0);
    tap_bist_request(1);
    bist_polled_run(update_cycle, 0);

    phase("trst_n leaves the result");
    tap_reset_check(IR_MBIST_STATUS);
    tap_bist_status(status);
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h after trst_n, expected the last result", status));

    // Each port of a memory passes unless test_mode covers it, so a flag left clear
    // shows a port that was reached in test mode.
    phase("BIST with test_mode high over history port A and corner-turn port B");
    bist_test_mode_run(FLAG_FIRST_FROM, FLAG_FIRST_TO, FLAG_SECOND_FROM, FLAG_SECOND_TO);

    phase("BIST with test_mode high over history port B and corner-turn port A");
    bist_test_mode_run(HISTORY_PORT_CYCLES + BIST_START_SLACK, 2 * HISTORY_PORT_CYCLES + TURN_PORT_CYCLES - 64, 0, 0);

    phase("BIST address order: test_mode over chosen words of history port A");
    bist_order_run();

    phase("reload the set that test mode does not keep, and clear the flags with a run");
    load_file_set(0);
    check_table();
    tap_bist_request(0);
    tap_bist_request(1);
    bist_polled_run(update_cycle, 0);

    phase("windows start again after the runs");
    set_ctrl(4'h5);
    wait_blocks(0, 1);
    wait_blocks(2, 1);
    set_ctrl(4'h0);
    wait_all_off();

    phase("trst_n 12 to 22 ns after the falling tck edge in Update-DR of a request");
    update_then_reset_sweep();
  endtask

  // Poll STATUS until the run ends. Windows enabled during the run start from there.
  task automatic wait_bist_idle(input longint requested);
    logic [31:0] value;
    longint busy_seen = requested;
    longint idle_seen = -1;

    while (cycle < requested + 8 * BIST_MIN_CYCLES) begin
      reg_read(ADDR_STATUS, value);
      if (!value[5]) begin
        idle_seen = ack_cycle;
        break;
      end
      busy_seen = ack_cycle;
      wait_cycles(48);
    end
    if (idle_seen < 0) begin
      fail("BIST did not end");
      return;
    end
    bist_finished(busy_seen - 16, idle_seen + SEEN_LATE);
    $display("%s: BIST ended between cycles %0d and %0d, %0d cycles after the request",
             test_name, busy_seen, idle_seen, idle_seen - requested);
    if (idle_seen - requested < BIST_MIN_CYCLES)
      fail($sformatf("BIST ended after %0d cycles, March C- needs at least %0d", idle_seen - requested, BIST_MIN_CYCLES));
  endtask

  // Poll MBIST_STATUS until the run ends. With withdraw set, a request written 0 and then 1
  // during the run must be ignored.
  task automatic bist_polled_run(input longint requested, input bit withdraw);
    logic [17:0] status;
    logic [31:0] value;
    int polls = 0;
    longint ended = -1;

    bist_requested(requested);
    while (cycle < requested + 8 * BIST_MIN_CYCLES) begin
      tap_bist_status(status);
      if (!status[17]) begin
        ended = cycle;
        break;
      end
      polls++;
      if (status[16] || status[15:0] !== '0)
        fail($sformatf("MBIST_STATUS reads %05h while busy, expected done and every fail flag clear", status));
      if (withdraw && polls == 4) begin
        tap_bist_request(0);
        tap_bist_request(1);
      end

      // every window is in its bist state, so all four running bits are set
      if (polls % 8 == 0) begin
        reg_read(ADDR_STATUS, value);
        if (value[5] && value[5:0] !== 6'h3f)
          fail($sformatf("STATUS reads %08h during BIST, expected busy, locked and every window running", value));
      end
    end
    if (ended < 0) begin
      fail("BIST did not end");
      return;
    end
    if (polls == 0)
      fail("BIST did not start: MBIST_STATUS never showed busy");
    bist_finished(ended - 8 * SEEN_LATE, ended + SEEN_LATE);
    $display("%s: BIST ended by cycle %0d, %0d cycles after the request, %0d polls while busy",
             test_name, ended, ended - requested, polls);
    if (ended - requested < BIST_MIN_CYCLES)
      fail($sformatf("BIST ended after %0d cycles, March C- needs at least %0d", ended - requested, BIST_MIN_CYCLES));
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h at the end of the run, expected done and no fail flag", status));

    // a request that was ignored must not start a run later
    wait_cycles(2 * BLOCK_CYCLES);
    reg_read(ADDR_STATUS, value);
    if (value[5])
      fail("BIST busy again after the run, a request made during it was not ignored");
    tap_bist_status(status);
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h after the run, expected done and no fail flag", status));
  endtask

  task automatic test_mode_window(input longint from_cycle, input longint to_cycle);
    while (cycle < from_cycle)
      @(negedge clk);
    test_mode = 1;
    while (cycle < to_cycle)
      @(negedge clk);
    test_mode = 0;
  endtask

  // A BIST run with test_mode raised in up to two windows, given in cycles after the request.
  // No memory is reached in test mode, so every flag must be set at the end.
  task automatic bist_test_mode_run(input int first_from, input int first_to,
                                    input int second_from, input int second_to);
    tap_bist_request(0);
    tap_bist_request(1);
    bist_test_mode_follow(update_cycle, first_from, first_to, second_from, second_to);
  endtask

  // Follow a run requested at the given cycle, raising test_mode in the given windows after it
  task automatic bist_test_mode_follow(input longint requested, input int first_from, input int first_to,
                                       input int second_from, input int second_to);
    logic [17:0] status;
    longint ended = -1;
    bit windows_done = 0;
    int polls = 0;

    bist_requested(requested);
    fork
      begin
        test_mode_window(requested + first_from, requested + first_to);
        if (second_to > second_from)
          test_mode_window(requested + second_from, requested + second_to);
        windows_done = 1;
      end
    join_none

    while (cycle < requested + 8 * BIST_MIN_CYCLES) begin
      tap_bist_status(status);
      if (!status[17]) begin
        ended = cycle;
        break;
      end
      polls++;
      if (status[16] || status[15:0] !== '0)
        fail($sformatf("MBIST_STATUS reads %05h while busy, expected done and every fail flag clear", status));
    end
    wait (windows_done);
    if (ended < 0) begin
      fail("BIST with test_mode did not end");
      return;
    end
    if (polls == 0)
      fail($sformatf("BIST with test_mode did not start: MBIST_STATUS reads %05h at the first poll", status));
    bist_finished(ended - 8 * SEEN_LATE, ended + SEEN_LATE);
    $display("%s: BIST with test_mode ended by cycle %0d, %0d cycles after the request",
             test_name, ended, ended - requested);
    if (ended - requested < BIST_MIN_CYCLES)
      fail($sformatf("BIST ended after %0d cycles, March C- needs at least %0d", ended - requested, BIST_MIN_CYCLES));
    if (status !== 18'h1_ffff)
      fail($sformatf("MBIST_STATUS reads %05h after a run with test_mode high, expected done and all 16 fail flags",
                     status));
  endtask

  // Access n of a history port in March C-, one access a cycle: 256 writes, four elements
  // of a read and a write on each word, then 256 reads.
  function automatic int march_access(int element, int address, bit write);
    case (element)
      0: return address;
      1, 2: return 256 + 512 * (element - 1) + 2 * address + write;
      3, 4: return 256 + 512 * (element - 1) + 2 * (255 - address) + write;
      default: return 2304 + address;
    endcase
  endfunction

  // A word that test_mode keeps from a write holds the old value, and a read under
  // test_mode leaves the macro's output at the last word read. test_mode over the writes of
  // words 100 to 103 in up(r1,w0) leaves them at 1, and the cycles where down(r0,w1) must
  // read them are covered as well, so the run passes only if those words come in the order
  // of the specification. The later windows cover what the first two leave behind. The
  // first access is only known within MARCH_SPREAD cycles, so every window is widened to
  // hold for each start in that range.
  localparam int MARCH_FIRST = 4;
  localparam int MARCH_SPREAD = 32;
  localparam int ORDER_LOW = 100;
  localparam int ORDER_HIGH = 103;

  task automatic bist_order_run();
    logic [17:0] status;
    longint requested;
    longint first;
    longint ended = -1;
    bit windows_done = 0;
    int window_from [4];
    int window_to [4];
    int lowest;
    int highest;

    window_from[0] = march_access(2, ORDER_LOW, 0);
    window_to[0] = march_access(2, ORDER_HIGH, 1);
    window_from[1] = march_access(3, ORDER_HIGH, 0) - 2;
    window_to[1] = march_access(3, ORDER_LOW, 1) + 2 * MARCH_SPREAD + 3;
    window_from[2] = window_from[1] + 510;
    window_to[2] = window_to[1] + 514;

    // every word whose write the third window can cover, read back in up(r0)
    lowest = 255 - (window_to[2] - march_access(4, 255, 0)) / 2 - 1;
    highest = 255 - (window_from[2] - MARCH_SPREAD - march_access(4, 255, 0)) / 2 + 1;
    window_from[3] = march_access(5, lowest, 0);
    window_to[3] = march_access(5, highest, 0) + MARCH_SPREAD;

    tap_bist_request(0);
    tap_bist_request(1);
    requested = update_cycle;
    first = requested + MARCH_FIRST;
    bist_requested(requested);
    fork
      begin
        for (int i = 0; i < 4; i++)
          test_mode_window(first + window_from[i], first + window_to[i] + 1);
        windows_done = 1;
      end
    join_none

    while (cycle < requested + 8 * BIST_MIN_CYCLES) begin
      tap_bist_status(status);
      if (!status[17]) begin
        ended = cycle;
        break;
      end
    end
    wait (windows_done);
    if (ended < 0) begin
      fail("BIST with test_mode over chosen words did not end");
      return;
    end
    bist_finished(ended - 8 * SEEN_LATE, ended + SEEN_LATE);
    $display("%s: BIST with test_mode over words %0d to %0d ended by cycle %0d, %0d cycles after the request",
             test_name, ORDER_LOW, ORDER_HIGH, ended, ended - requested);
    if (status !== 18'h1_0000)
      fail($sformatf("MBIST_STATUS reads %05h after a run with test_mode over words %0d to %0d, expected done and no fail flag, so the March did not take history port A in the specified order",
                     status, ORDER_LOW, ORDER_HIGH));
  endtask

  task automatic wait_realign(int count);
    longint limit = cycle + 4 * BLOCK_CYCLES;
    while (realigns_model < count && cycle < limit)
      @(negedge clk);
    if (realigns_model < count)
      fail("bench framer did not realign");
  endtask

  task automatic wait_frame(int frame);
    while (source_position % BLOCK_CYCLES != FRAME_CYCLES * frame)
      @(negedge clk);
  endtask

  task automatic test_errors();
    bit [7:0] phases = '0;

    power_on();

    // rst_n clears the stores, so each phase reloads a short set
    for (int round = 0; round < 8; round++) begin
      int slot;
      wait_frame(10);
      wait_cycles(round);
      pulse_core_reset(16);
      slot = (source_position + LOOP_CYCLES - 1) % FRAME_CYCLES;
      phases[slot] = 1;
      phase($sformatf("rst_n released in slot %0d, then enable", slot));
      set_ctrl(4'h0);
      load_short_set();
      set_ctrl(4'hf);
      for (int w = 0; w < 4; w++)
        wait_blocks(w, 1);
      expect_read(ADDR_STATUS, status_model());
    end
    if (phases != 8'hff)
      fail($sformatf("rst_n released in slots %08b only", phases));

    phase("load a random set and run four windows");
    set_ctrl(4'h0);
    wait_all_off();
    load_random_set();
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));
    set_ctrl(4'hf);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);

    phase("cin_valid low in three frames, one frame marker dropped");
    wait_frame(5);
    invalid_request = 1;
    wait_frame(14);
    invalid_slot = 7;
    invalid_request = 1;
    wait_frame(20);
    sof_drop_request = 1;
    wait_frame(23);
    invalid_slot = 0;
    invalid_request = 1;
    wait_frame(24);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 2);
    check_counters();
    if (frame_errors_model != 4)
      fail($sformatf("bench counted %0d error frames, expected 4", frame_errors_model));

    phase("clear FRAME_ERRORS and CSTATUS[1]");
    reg_write_word(ADDR_FRAME_ERRORS, 32'h0);
    frame_errors_model = 0;
    reg_write_word(ADDR_CSTATUS, 32'h2);
    frame_error_seen = 0;
    check_counters();

    // The port is left idle with the clear still on reg_addr and reg_write, which must not
    // repeat it, so the error frames that follow are counted.
    phase("error frames after a counter clear while the port idles");
    reg_write_word(ADDR_FRAME_ERRORS, 32'h0);
    frame_errors_model = 0;
    wait_frame(6);
    invalid_request = 1;
    wait_frame(9);
    invalid_request = 1;
    wait_frame(12);
    if (frame_errors_model != 2)
      fail($sformatf("bench counted %0d error frames, expected 2", frame_errors_model));
    expect_read(ADDR_FRAME_ERRORS, 2);
    reg_write_word(ADDR_CSTATUS, 32'h2);
    frame_error_seen = 0;
    wait_frame(20);
    invalid_request = 1;
    wait_frame(23);
    check_counters();

    phase("slip the markers by three cycles while four windows run");
    wait_frame(12);
    slip_request = 3;
    wait_realign(1);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);
    check_counters();

    phase("slip the block marker by one frame");
    wait_frame(31);
    wait_cycles(2);
    slip_request = FRAME_CYCLES;
    wait_realign(2);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);
    check_counters();

    // the slip lands while the last block of window 2 is leaving
    phase("realign while window 2 drains");
    wait_boundary(100);
    set_ctrl(4'hb);
    wait_boundary(64);
    slip_request = 5;
    wait_realign(3);
    for (int w = 0; w < 4; w++)
      if (w != 2)
        wait_blocks(w, 1);
    if (truncated[2] == 0)
      fail("bench timing: the realignment did not meet the drain of window 2");
    if (mode[2] != OFF)
      fail("window 2 was not stopped by the realignment");
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    phase("clear REALIGNS and CSTATUS[2], disable and drain");
    reg_write_word(ADDR_REALIGNS, 32'h0);
    realigns_model = 0;
    reg_write_word(ADDR_CSTATUS, 32'h4);
    realign_seen = 0;
    set_ctrl(4'h0);
    wait_all_off();
    check_counters();

    drains_meet_realign(0);
  endtask

  task automatic wait_checking_fault();
    longint limit = cycle + 3 * BLOCK_CYCLES;
    while (checking_fault && cycle < limit)
      @(negedge clk);
    if (checking_fault)
      fail("bench timing: the stray marker never met a checking framer");
  endtask

  task automatic test_framing();
    int sent;

    power_on();

    phase("rst_n, window 0 enabled while hunting, a stray marker in the first checked frame");
    wait_frame(10);
    checking_fault = 1;
    checking_slip = 0;
    pulse_core_reset(16);
    set_ctrl(4'h1);
    wait_checking_fault();
    wait_cycles(100);
    if (framer != HUNTING)
      fail("bench framer did not return to hunting after the stray marker");
    expect_read(ADDR_STATUS, 32'h0, 32'h1f);
    wait_lock();
    wait_blocks(0, 2);
    expect_read(ADDR_STATUS, status_model());

    phase("load a random set and run windows 1 and 2");
    set_ctrl(4'h0);
    wait_all_off();
    load_random_set();
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));
    set_ctrl(4'h6);
    wait_blocks(1, 1);
    wait_blocks(2, 1);

    phase("realign with window 0 off, a stray marker while checking, then a 5-cycle slip");
    wait_frame(12);
    checking_fault = 1;
    checking_slip = 5;
    slip_request = 3;
    wait_realign(1);
    wait_checking_fault();
    wait_cycles(100);

    // windows 1 and 2 wait in starting for the lock, window 0 stays off
    expect_read(ADDR_STATUS, 32'h6, 32'h1f);
    wait_lock();
    wait_blocks(1, 2);
    wait_blocks(2, 2);
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    phase("realign while windows 0 and 1 drain");
    set_ctrl(4'h7);
    wait_blocks(0, 1);
    wait_boundary(100);
    set_ctrl(4'h4);
    wait_boundary(64);
    slip_request = 5;
    wait_realign(2);
    wait_blocks(2, 2);
    for (int w = 0; w < 2; w++)
      if (mode[w] != OFF)
        fail($sformatf("window %0d was not stopped by the realignment", w));
    if (truncated[0] == 0 || truncated[1] == 0)
      fail("bench timing: the realignment did not meet the drains of windows 0 and 1");
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    phase("realign with windows 0 and 1 off and 2 running");
    wait_frame(12);
    slip_request = 2;
    wait_realign(3);
    wait_blocks(2, 2);
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    // window 2 waits for the lock with its partition still clocked, and must stop from there
    phase("realign with window 2 running, then disable it while the framer hunts");
    wait_frame(12);
    slip_request = 2;
    wait_realign(4);
    set_ctrl(4'h0);
    sent = blocks_done[2];
    if (framer == LOCKED)
      fail("bench timing: the framer locked again before the disable");
    wait_lock();
    wait_cycles(3 * BLOCK_CYCLES);
    if (blocks_done[2] != sent)
      fail($sformatf("window 2 sent %0d blocks after it was disabled while waiting for the lock", blocks_done[2] - sent));
    expect_read(ADDR_STATUS, 32'h10);
    check_counters();

    lock_limit_cases();
  endtask

  // ------------------------------------------------------------------
  // Drains that meet a realignment
  // ------------------------------------------------------------------

  localparam int DRAIN_START = 90;
  localparam int OTHER_START = 17;

  // A window cleared while it restarts after a realignment may drain until the last block
  // taken before the realignment has passed, so its next start may follow the clear by up to
  // two blocks and a latency.
  localparam int RESTART_DRAIN_LIMIT = 2 * BLOCK_CYCLES + LATENCY_LIMIT;

  // Stray frame markers in slot 3 of the given frame and the one before it. At a limit of 2
  // the lock drops at the end of that frame.
  task automatic drop_lock_at(input int frame, output int block);
    int count = realigns_model + 1;

    wait_frame(frame - 1);
    block = last_block;
    stray_request = 2;
    wait_realign(count);
    $display("%s: lock dropped at cycle %0d, frame %0d of block %0d", test_name, realign_cycle,
             (realign_cycle - boundary_time(block)) / FRAME_CYCLES, block);
    if (realign_cycle != boundary_time(block) + FRAME_CYCLES * (frame + 1) - 1)
      fail($sformatf("bench timing: the lock dropped at cycle %0d, not at the end of frame %0d of block %0d",
                     realign_cycle, frame, block));
  endtask

  // Window 0 runs alone. It is stopped early in a block, by a CTRL clear or a BIST request,
  // and the lock drops at the end of the given frame of that block. Lane 0 must stay silent
  // while window 3 runs alone, and window 0 must start again from an empty pipeline.
  task automatic stop_meets_realign(input int frame, input bit bist);
    logic [63:0] ignored;
    logic [17:0] status;
    string cause = bist ? "a BIST request" : "a CTRL clear";
    longint stopped;
    int block;
    int dropped;

    phase($sformatf("window 0 stopped by %s, lock dropped at the end of frame %0d of its last block", cause, frame));
    if (bist) begin
      tap_bist_request(0);
      wait_frame(0);
      tap_shift_dr(1, 64'h1, ignored);
      stopped = update_cycle;
      bist_requested(stopped);
    end else begin
      wait_frame(2);
      set_ctrl(4'h0);
      stopped = ack_cycle;
    end
    block = block_containing(stopped);
    $display("%s: stop at cycle %0d, frame %0d of block %0d", test_name, stopped,
             (stopped - boundary_time(block)) / FRAME_CYCLES, block);
    if (block_containing(stopped - SEEN_EARLY) != block || block_containing(stopped + 2 * SEEN_LATE) != block)
      fail($sformatf("bench timing: the stop at cycle %0d is not seen inside block %0d", stopped, block));
    drop_lock_at(frame, dropped);
    if (dropped != block)
      fail($sformatf("bench timing: the lock dropped in block %0d, window 0 stopped in block %0d", dropped, block));
    wait_lock();

    // the realignment flushes the drain, which may last until the old block has passed
    wait_cycles(3 * BLOCK_CYCLES);
    if (bist) begin
      expect_read(ADDR_STATUS, 32'h3f, 32'h3f);
      phase("window 0 cleared and window 3 enabled during the BIST run");
      set_ctrl(4'h8);
      wait_bist_idle(stopped);
      tap_bist_status(status);
      if (status !== 18'h1_0000)
        fail($sformatf("MBIST_STATUS reads %05h after the run, expected done and no fail flag", status));
    end else begin
      expect_read(ADDR_STATUS, status_model());
      phase("window 3 alone, lane 0 silent");
      set_ctrl(4'h8);
    end
    wait_blocks(3, 1);
    set_ctrl(4'h0);
    wait_off(3);

    phase("window 0 alone again, nothing before its fourth block");
    set_ctrl(4'h1);
    wait_blocks(0, 1);
  endtask

  task automatic drains_meet_realign(input bit bist);
    if (bist)
      tap_logic_reset();
    set_ctrl(4'h0);
    wait_all_off();
    set_start(0, DRAIN_START);
    set_start(3, OTHER_START);
    set_ctrl(4'h1);
    wait_blocks(0, 1);
    for (int frame = 28; frame < 32; frame++)
      stop_meets_realign(frame, bist);
    set_ctrl(4'h0);
    wait_off(0);
    check_counters();

    // a request left at 1 would start a run at the next release of rst_n
    if (bist)
      tap_bist_request(0);
  endtask

  // Windows 0 and 3 run and the lock drops at the end of the given frame. CTRL is cleared just
  // after the drop, while both windows restart, and set again at once. Each window must then
  // start from an empty pipeline.
  task automatic clear_and_set_after_realign(input int frame);
    longint drop;
    longint cleared;
    int block;

    phase($sformatf("windows 0 and 3 cleared and set again as they restart, lock dropped at the end of frame %0d", frame));
    set_ctrl(4'h0);
    wait_all_off();
    set_start(0, DRAIN_START);
    set_start(3, OTHER_START);
    set_ctrl(4'h9);
    wait_blocks(0, 1);
    wait_blocks(3, 1);

    // raise the clear two cycles ahead of the drop, so that it is acknowledged just after it
    wait_frame(frame - 1);
    block = last_block;
    drop = boundary_time(block) + FRAME_CYCLES * (frame + 1) - 1;
    stray_request = 2;
    while (cycle < drop - 2)
      @(negedge clk);
    set_ctrl(4'h0);
    cleared = ack_cycle;
    set_ctrl(4'h9);
    $display("%s: CTRL cleared %0d and set %0d cycles after the lock dropped at cycle %0d",
             test_name, cleared - realign_cycle, ack_cycle - realign_cycle, realign_cycle);
    if (realign_cycle != drop)
      fail($sformatf("bench timing: the lock dropped at cycle %0d, not at the end of frame %0d of block %0d",
                     realign_cycle, frame, block));
    if (cleared <= drop || cleared > drop + 12)
      fail($sformatf("bench timing: CTRL cleared %0d cycles after the lock dropped, wanted 1 to 12", cleared - drop));

    // the drain of the cleared restart may hold back the next start
    wait_lock();
    for (int w = 0; w < 4; w += 3)
      open_run(w, lock_cycle - FRAME_CYCLES, cleared + SEEN_LATE + RESTART_DRAIN_LIMIT);
    wait_blocks(0, 1);
    wait_blocks(3, 1);
    set_ctrl(4'h0);
    wait_all_off();
    check_counters();
  endtask

  // each window alone from all off through starting, running and draining
  task automatic test_windows();
    int index;
    logic [15:0] word;

    power_on();
    phase("load a random set");
    load_random_set();

    for (int w = 0; w < 4; w++) begin
      phase($sformatf("window %0d alone: starting", w));
      set_start(w, $urandom_range(0, 127));
      wait_boundary(20);
      set_ctrl(4'(1 << w));
      wait_cycles(16);
      expect_read(ADDR_STATUS, status_model());
      index = 33 * w + 7;
      write_coef(index, ~coef_model[index], 0);
      expect_read(ADDR_CSTATUS, 1, 1);
      reg_write_word(ADDR_CSTATUS, 1);
      expect_read(ADDR_COEF + index, {16'b0, coef_model[index]});
      if (run_blocks[w] != 0)
        fail($sformatf("bench timing: window %0d sent a block before its starting checks ended", w));

      phase($sformatf("window %0d alone: running", w));
      wait_blocks(w, 1);
      write_gain(5 * w + 2, ~gain_model[5 * w + 2], 0);
      expect_read(ADDR_CSTATUS, 1, 1);
      reg_write_word(ADDR_CSTATUS, 1);
      expect_read(ADDR_STATUS, status_model());

      phase($sformatf("window %0d alone: draining", w));
      wait_boundary(100);
      set_ctrl(4'h0);
      wait_boundary(20);
      if (mode[w] != DRAINING)
        fail($sformatf("bench timing: window %0d is not draining", w));
      expect_read(ADDR_STATUS, status_model());
      write_coef(index + 1, ~coef_model[index + 1], 0);
      expect_read(ADDR_CSTATUS, 1, 1);
      reg_write_word(ADDR_CSTATUS, 1);
      if (mode[w] != DRAINING)
        fail($sformatf("bench timing: the drain of window %0d ended before the refused write", w));

      // write as soon as the last bin has left, the window must be off by then
      phase($sformatf("window %0d alone: off", w));
      while (mode[w] == DRAINING)
        @(negedge clk);
      word = ~coef_model[index];
      write_coef(index, word, 1);
      expect_read(ADDR_CSTATUS, 0, 1);
      expect_read(ADDR_COEF + index, {16'b0, word});
      expect_read(ADDR_STATUS, 32'h10);
    end
    check_counters();

    drains_meet_realign(1);
    for (int frame = 29; frame < 32; frame += 2)
      clear_and_set_after_realign(frame);
  endtask

  // filter, FFT output and gain each saturate on both sides
  task automatic test_saturation();
    logic [15:0] gains [3] = '{16'hffff, 16'h4000, 16'h9000};

    use_tone = 1;
    power_on();

    phase("load full-scale coefficients and gains up to 0xffff");
    for (int i = 0; i < COEF_WORDS; i++)
      write_coef(i, 16'h7fff, 1);
    for (int k = 0; k < KEPT_BINS; k++)
      write_gain(k, gains[k % 3], 1);
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));

    phase("run four windows on full-scale square waves");
    set_ctrl(4'hf);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 2);
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    phase("disable and drain");
    set_ctrl(4'h0);
    wait_all_off();
    expect_read(ADDR_STATUS, 32'h10);
  endtask

  // rst_n in each clk cycle of one clk register access, from the request until reg_ack is low
  // again. An access acknowledged before rst_n is released was answered before the reset, so a
  // read returns the word loaded before it and a write is cleared by it. Any other access is
  // served again on the reset state.
  task automatic sweep_core_reset(input bit write);
    string name = write ? "COEF or GAIN write" : "COEF read";
    string store;
    string when [3] = '{"before rst_n fell", "while rst_n was low", "after rst_n was released"};
    int outcomes [3] = '{0, 0, 0};
    logic [31:0] value;
    logic [31:0] check;
    logic [31:0] want;
    logic [11:0] address;
    logic [15:0] word;
    bit access_done;
    bit preset;
    longint requested;
    int span;
    int rises;
    realtime rise_time;
    int outcome;
    int index;

    // time one access without a reset
    access_done = 0;
    fork
      begin
        reg_access(0, ADDR_COEF, 0, value, 0);
        access_done = 1;
      end
    join_none
    wait (reg_req);
    requested = cycle;
    wait (access_done);
    span = int'(cycle - requested);

    for (int delay = 0; delay <= span + 2; delay++) begin
      // writes alternate between the two stores
      if (write && delay % 2 == 1) begin
        store = "GAIN";
        index = delay % KEPT_BINS;
        address = ADDR_GAIN + 12'(index);
      end else begin
        store = "COEF";
        index = (11 * delay + 3) % COEF_WORDS;
        address = ADDR_COEF + 12'(index);
      end
      word = 16'($urandom) | 16'h0101;
      if (!write)
        write_coef(index, word, 1);

      ack_rises = 0;
      access_done = 0;
      fork
        begin
          reg_access(write, address, {16'b0, word}, value, 0);
          rises = ack_rises;
          rise_time = ack_rise_time;
          access_done = 1;
        end
      join_none
      wait (reg_req);
      repeat (delay) @(negedge clk);

      // rst_n for 16 cycles, and a read of the word in the first mclk cycle after it if the port is free
      assert_core_reset();
      repeat (15) @(negedge clk);
      preset = access_done;
      if (preset) begin
        reg_write = 0;
        reg_addr = address;
      end
      release_core_reset();
      if (preset) begin
        @(negedge mclk);
        reg_access(0, address, 0, check, 0, 1);
      end
      wait (access_done);
      if (!preset)
        reg_access(0, address, 0, check, 0);

      if (rise_time < core_reset_fall)
        outcome = 0;
      else if (rise_time < core_reset_rise)
        outcome = 1;
      else
        outcome = 2;
      outcomes[outcome]++;

      if (rises != 1)
        fail($sformatf("%s word %0d: reg_ack rose %0d times for one access with rst_n in clk cycle %0d",
                       store, index, rises, delay));
      if (!write) begin
        want = outcome < 2 ? {16'b0, word} : 32'h0;
        if (value !== want)
          fail($sformatf("COEF word %0d read acknowledged %s (rst_n in clk cycle %0d of the access) returned %08h, expected %08h",
                         index, when[outcome], delay, value, want));
        if (check !== 0)
          fail($sformatf("COEF word %0d reads %08h after rst_n, expected 0", index, check));
      end else begin
        want = outcome < 2 ? 32'h0 : {16'b0, word};
        if (check !== want)
          fail($sformatf("%s word %0d reads %08h after its write was acknowledged %s (rst_n in clk cycle %0d of the access), expected %08h",
                         store, index, check, when[outcome], delay, want));
        if (store == "GAIN")
          gain_model[index] = want[15:0];
        else
          coef_model[index] = want[15:0];
      end
    end
    $display("%s: rst_n in clk cycles 0 to %0d of a %s (%0d cycles to reg_ack low): %0d acknowledged before rst_n, %0d while it was low, %0d served again after it",
             test_name, span + 2, name, span, outcomes[0], outcomes[1], outcomes[2]);
    foreach (outcomes[i])
      if (outcomes[i] == 0)
        fail($sformatf("bench timing: no %s was acknowledged %s", name, when[i]));
  endtask

  // Register writes that mrst_n cuts: a CTRL write that sets the enable of window w, one that
  // clears it while all four windows run, or a START write followed by the set.
  typedef enum int {ENABLE_SET, ENABLE_CLEAR, START_THEN_SET} enable_write_t;

  realtime enable_ack_time = -1;

  task automatic enable_writes(input enable_write_t kind, input int w, input int start_value);
    logic [31:0] ignored;
    enable_ack_time = -1;
    if (kind == START_THEN_SET) begin
      reg_access(1, ADDR_START + w, start_value, ignored, 0);
      if (!mrst_n || reg_aborted)
        return;
    end
    ack_rises = 0;
    reg_access(1, ADDR_CTRL, kind == ENABLE_CLEAR ? 32'hf & ~(1 << w) : 32'(1 << w), ignored, 0);
    if (ack_rises > 0)
      enable_ack_time = ack_rise_time;
  endtask

  // mrst_n in the given mclk cycle after the first request. reached is set once the CTRL write
  // was acknowledged three mclk cycles before mrst_n, by which time the sequencer has taken it.
  task automatic register_reset_point(input enable_write_t kind, input int w, input int delay,
                                      input int start_value, output bit reached);
    logic [31:0] value;
    bit access_done = 0;
    longint requested;

    fork
      begin
        enable_writes(kind, w, start_value);
        access_done = 1;
      end
    join_none
    wait (reg_req);
    requested = cycle;
    if (delay > 0)
      repeat (delay - 1) @(negedge mclk);

    // the cleared window stops somewhere between the request and mrst_n
    if (kind == ENABLE_CLEAR && mode[w] == RUNNING) begin
      ctrl[w] = 0;
      stop_run(w, requested, cycle + 2 * SEEN_LATE);
    end

    register_reset_then_read(delay == 0, ADDR_CTRL, value);
    if (!access_done)
      fail("bench: the cut register writes were still on the port after mrst_n");
    reached = enable_ack_time >= 0 && register_reset_fall - enable_ack_time >= 60.0;
    if (enable_ack_time >= 0)
      $display("%s: mrst_n in mclk cycle %0d of a %s, %0.1f ns after the CTRL write was acknowledged",
               test_name, delay, kind.name(), register_reset_fall - enable_ack_time);
    else
      $display("%s: mrst_n in mclk cycle %0d of a %s, before the CTRL write was acknowledged",
               test_name, delay, kind.name());
    if (value !== 0)
      fail($sformatf("CTRL reads %08h in the first mclk cycle after mrst_n in cycle %0d of a %s",
                     value, delay, kind.name()));
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_START + i, 0);
    expect_read(ADDR_STATUS, 0, 32'h100);
  endtask

  localparam logic [17:0] FLAGS_DONE = 18'h1_ffff;

  int captures_done = 0;
  int request_edges = 0;
  bit request_open = 0;

  always @(posedge clk)
    if (request_open)
      request_edges++;

  // rst_n around a Capture-DR of MBIST_STATUS, which lands on the given tck edge after rst_n
  // falls (0 for the last edge before it). STATUS is read in the first mclk cycle after rst_n.
  task automatic capture_over_core_reset(input int edge_count, output logic [17:0] status);
    logic [63:0] scanned;
    logic [31:0] value;

    tap_instruction(IR_MBIST_STATUS);
    fork
      begin
        tap_idle(edge_count);
        tap_shift_dr(18, '0, scanned);
      end
      begin
        repeat (3) @(posedge tck);
        core_reset_then_read(ADDR_STATUS, value);
        if (value !== status_model())
          fail($sformatf("STATUS reads %08h in the first mclk cycle after rst_n, expected %08h", value, status_model()));
      end
    join
    status = scanned[17:0];
  endtask

  // With the request at 1 the caller follows the run that the release of rst_n starts
  task automatic capture_point(input int edge_count, input bit request);
    logic [17:0] status;
    logic [31:0] value;

    capture_over_core_reset(edge_count, status);
    $display("%s: MBIST_STATUS captured on tck edge %0d after rst_n fell reads %05h", test_name, edge_count, status);
    if (edge_count == 0 && status !== FLAGS_DONE)
      fail($sformatf("MBIST_STATUS captured on the tck edge before rst_n fell reads %05h, expected %05h",
                     status, FLAGS_DONE));
    else if (status !== FLAGS_DONE && status !== 0)
      fail($sformatf("MBIST_STATUS captured on tck edge %0d after rst_n fell reads %05h, expected done with every flag (%05h) or nothing",
                     edge_count, status, FLAGS_DONE));
    else if (edge_count >= 4 && status !== 0)
      fail($sformatf("MBIST_STATUS captured on tck edge %0d after rst_n fell still reads done (%05h)", edge_count, status));
    if (edge_count > 0 && status[16])
      captures_done++;

    if (!request) begin
      wait_cycles(64);
      reg_read(ADDR_STATUS, value);
      if (value[5])
        fail("BIST busy after rst_n with the request at 0");
    end
  endtask

  // Raise the BIST request in Update-DR and clear it with trst_n after the given number of rising
  // clk edges, counted from the falling tck edge in Update-DR that updates the register. trst_n
  // stays low for its minimum two tck cycles, and MBIST_STATUS is read from the first tck cycle
  // after it.
  task automatic tap_reset_over_request(input int edges, output int seen, output logic [17:0] status);
    logic [63:0] ignored;
    tap_bist_request(0);
    tap_instruction(IR_MBIST_START);
    tap_shift_dr_to_update(1, 64'h1, ignored);
    @(negedge tck);
    request_edges = 0;
    request_open = 1;
    // halfway to the next rising clk edge, which can follow the tck edge by a few picoseconds
    if (edges == 0) begin
      realtime rise = $ceil(($realtime - (clk_period - clk_high)) / clk_period) * clk_period + clk_period - clk_high;
      if (rise <= $realtime)
        rise += clk_period;
      #((rise - $realtime) / 2.0);
    end else begin
      wait (request_edges == edges);
      @(negedge clk);
    end
    trst_n = 0;
    request_open = 0;
    seen = request_edges;
    tms = 1;

    // two tck periods
    #100;
    trst_n = 1;

    // TMS low walks the TAP from Test-Logic-Reset to Run-Test/Idle whichever edges the synchronizer hides
    tap_idle(3);
    tap_bist_status(status);
  endtask

  // rst_n during a BIST run, which must end at once
  task automatic cut_bist_run();
    logic [17:0] status;
    capture_over_core_reset(3, status);
    if (status !== 0)
      fail($sformatf("MBIST_STATUS reads %05h on tck edge 3 after rst_n cut a BIST run, expected busy and done low", status));
  endtask

  task automatic request_point(input int edges, output int seen);
    logic [17:0] previous;
    logic [17:0] status;
    logic [31:0] value;
    longint requested;

    tap_bist_status(previous);
    tap_reset_over_request(edges, seen, status);
    requested = update_cycle;
    $display("%s: trst_n after %0d rising clk edges of the BIST request, MBIST_STATUS %05h in the first access after it",
             test_name, seen, status);
    if (seen > 0 && !status[17])
      fail($sformatf("a BIST request seen on %0d rising clk edges before trst_n started no run (MBIST_STATUS %05h)",
                     seen, status));
    if (seen == 0 && status[17])
      fail("a BIST request cleared by trst_n before any rising clk edge started a run");

    if (status[17]) begin
      bist_test_mode_follow(requested, FLAG_FIRST_FROM, FLAG_FIRST_TO, FLAG_SECOND_FROM, FLAG_SECOND_TO);
      tap_bist_status(status);
      if (status !== FLAGS_DONE)
        fail($sformatf("MBIST_STATUS reads %05h after the run that followed trst_n, expected %05h", status, FLAGS_DONE));
    end else begin
      if (status !== previous)
        fail($sformatf("MBIST_STATUS reads %05h after trst_n cut the request, %05h before it", status, previous));
      reg_read(ADDR_STATUS, value);
      if (value[5])
        fail("STATUS shows BIST busy after trst_n cut the request");
    end
  endtask

  // IEEE 1149.1 updates a data register on the falling tck edge in Update-DR. The request is
  // scanned in, and trst_n falls the given time after that edge, before the TAP leaves the
  // state, so every rising clk edge in between sees the request.
  task automatic reset_after_update(input real delay, output longint requested, output int edges,
                                    output logic [17:0] status);
    logic [63:0] value;
    longint asserted;

    tap_bist_request(0);
    tap_shift_dr_to_update(1, 64'h1, value);
    requested = update_cycle;
    @(negedge tck);
    request_edges = 0;
    request_open = 1;
    #(delay);
    trst_n = 0;
    tms = 1;
    request_open = 0;
    edges = request_edges;
    asserted = cycle;

    // two tck periods, then Test-Logic-Reset with TMS
    #100;
    trst_n = 1;
    tap_logic_reset();

    // capture about 100 clk cycles after trst_n
    tap_instruction(IR_MBIST_STATUS);
    while (cycle < asserted + 90)
      @(negedge clk);
    tap_shift_dr(18, '0, value);
    status = value[17:0];
  endtask

  task automatic update_then_reset_sweep();
    logic [17:0] status;
    longint requested;
    int edges;

    tap_logic_reset();
    for (int delay = 12; delay <= 22; delay++) begin
      reset_after_update(real'(delay), requested, edges, status);
      $display("%s: trst_n %0d ns after the falling tck edge in Update-DR, %0d rising clk edges between, MBIST_STATUS %05h",
               test_name, delay, edges, status);
      if (edges == 0)
        fail($sformatf("bench timing: no rising clk edge in the %0d ns before trst_n", delay));
      if (status !== 18'h2_0000) begin
        fail($sformatf("trst_n %0d ns after the falling tck edge in Update-DR, %0d rising clk edges after it: MBIST_STATUS reads %05h, expected busy alone (a run started)",
                       delay, edges, status));
        continue;
      end
      bist_polled_run(requested, 0);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] check;
    bit access_done;
    int index;
    logic [15:0] old_word;
    logic [15:0] new_word;
    longint released;
    longint requested;
    int took_new = 0;
    bit reached;
    bit [4:0] edges_seen = '0;
    logic [17:0] status;

    power_on();

    phase("load a random set and run windows 0 and 3");
    load_random_set();
    set_start(0, $urandom_range(0, 127));
    set_start(3, $urandom_range(0, 127));
    set_ctrl(4'h9);
    wait_blocks(0, 1);
    wait_blocks(3, 1);

    phase("trst_n alone for 2 tck cycles in traffic");
    tap_idle(1);
    tap_instruction(IR_BYPASS);
    pulse_tap_reset(2);
    tap_logic_reset();
    tap_read_idcode(0);
    tap_reset_check(IR_BYPASS);
    tap_reset_check(IR_MBIST_START);
    wait_blocks(0, 1);

    phase("mrst_n alone for 16 mclk cycles in traffic, CTRL read in the first cycle after");
    register_reset_then_read(0, ADDR_CTRL, value);
    $display("%s: CTRL read in the first mclk cycle after mrst_n answered after %0d cycles", test_name, reg_wait);
    if (value !== 0)
      fail($sformatf("CTRL reads %08h after mrst_n", value));
    wait_off(0);
    wait_off(3);
    expect_read(ADDR_STATUS, status_model());
    for (int w = 0; w < 4; w++)
      expect_read(ADDR_START + w, 0);
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_COEF + 37 * i, {16'b0, coef_model[37 * i]});

    phase("rst_n alone for 16 clk cycles with windows running");
    set_start(0, $urandom_range(0, 127));
    set_start(3, $urandom_range(0, 127));
    set_ctrl(4'h9);
    wait_blocks(0, 1);
    wait_blocks(3, 1);
    wait_boundary(80);
    reg_write = 0;
    reg_addr = ADDR_COEF + 1;
    pulse_core_reset(16);
    @(negedge mclk);
    reg_access(0, ADDR_COEF + 1, 0, value, 0, 1);
    $display("%s: COEF read in the first mclk cycle after rst_n answered after %0d cycles", test_name, reg_wait);
    if (value !== 0)
      fail($sformatf("COEF word 1 reads %08h after rst_n", value));

    phase("the window stays off while its enable is still set");
    wait_lock();
    wait_cycles(5 * BLOCK_CYCLES);
    expect_read(ADDR_CTRL, 32'h9);
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    phase("reload with the enables still set, then clear and set them");
    load_random_set();
    expect_read(ADDR_CSTATUS, 0, 1);
    check_table();
    set_ctrl(4'h0);
    set_ctrl(4'h9);
    wait_blocks(0, 2);
    wait_blocks(3, 2);
    set_ctrl(4'h0);
    wait_all_off();

    phase("rst_n in each clk cycle of a COEF read");
    sweep_core_reset(0);

    phase("rst_n in each clk cycle of a COEF or GAIN write");
    sweep_core_reset(1);
    check_table();

    phase("clk register access while rst_n is low");
    assert_core_reset();
    access_done = 0;
    fork
      begin
        reg_access(1, ADDR_COEF + 3, 32'h1234, value, 0);
        access_done = 1;
      end
    join_none
    wait_cycles(60);
    if (access_done)
      fail("COEF write acknowledged while rst_n was low");
    release_core_reset();
    released = cycle;
    wait (access_done);
    if (ack_cycle <= released)
      fail("COEF write acknowledged before rst_n was released");
    coef_model[3] = 16'h1234;
    expect_read(ADDR_COEF + 3, 32'h1234);

    phase("clk register accesses issued around the release of rst_n");
    for (int delay = 0; delay < 12; delay++) begin
      index = 9 * delay + 6;
      new_word = 16'($urandom) | 16'h8;
      assert_core_reset();
      wait_cycles(16);
      access_done = 0;
      fork
        begin
          if (delay % 2 == 0)
            reg_access(1, ADDR_COEF + index, {16'b0, new_word}, value, 0);
          else
            reg_access(0, ADDR_GAIN + delay, 0, value, 0);
          access_done = 1;
        end
      join_none
      wait (reg_req);
      repeat (delay / 2) @(negedge clk);
      release_core_reset();
      wait (access_done);
      if (delay % 2 == 0) begin
        coef_model[index] = new_word;
        expect_read(ADDR_COEF + index, {16'b0, new_word});
        expect_read(ADDR_GAIN + delay, 0);
        expect_read(ADDR_COEF + index, {16'b0, new_word});
      end else if (value !== 0) begin
        fail($sformatf("GAIN word %0d reads %08h in a read that met the release of rst_n", delay, value));
      end
    end
    wait_lock();

    phase("requests held high through mrst_n");
    request_over_register_reset(1, ADDR_COEF + 77, 32'h0000_3c5a, value);
    coef_model[77] = 16'h3c5a;
    expect_read(ADDR_COEF + 77, 32'h3c5a);
    request_over_register_reset(0, ADDR_COEF + 77, 0, value);
    if (value !== 32'h3c5a)
      fail($sformatf("COEF word 77 read held through mrst_n returned %08h", value));
    request_over_register_reset(0, ADDR_ID, 0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read held through mrst_n returned %08h", value));
    request_over_register_reset(1, ADDR_START + 2, 32'd45, value);
    start_reg[2] = 45;
    expect_read(ADDR_START + 2, 45);
    request_over_register_reset(0, ADDR_GAIN + 9, 0, value);
    if (value !== {16'b0, gain_model[9]})
      fail($sformatf("GAIN word 9 read held through mrst_n returned %08h", value));
    check_table();

    phase("mrst_n in each mclk cycle of a COEF write");
    took_new = 0;
    wait_lock();
    load_random_set();
    for (int delay = 0; delay < 15; delay++) begin
      index = 8 * delay + 5;
      old_word = coef_model[index];
      new_word = ~old_word;
      access_done = 0;
      fork
        begin
          reg_access(1, ADDR_COEF + index, {16'b0, new_word}, value, 0);
          access_done = 1;
        end
      join_none
      wait (reg_req);
      if (delay > 0)
        repeat (delay - 1) @(negedge mclk);
      pulse_register_reset(16, delay == 0);
      wait (access_done);
      reg_read(ADDR_COEF + index, value);
      if (value !== {16'b0, old_word} && value !== {16'b0, new_word})
        fail($sformatf("COEF word %0d reads %08h after mrst_n in cycle %0d of its write, old %04h, new %04h",
                       index, value, delay, old_word, new_word));
      coef_model[index] = value[15:0];
      took_new += value[15:0] == new_word;
    end
    $display("%s: %0d of 15 writes hit by mrst_n took the new word, the rest kept the old one", test_name, took_new);
    check_table();

    phase("mrst_n in each mclk cycle of a CTRL write that sets an enable");
    reached = 0;
    for (int delay = 0; delay < 12 && !reached; delay++) begin
      int w = delay % 4;
      set_start(w, 1 + $urandom_range(0, 126));
      register_reset_point(ENABLE_SET, w, delay, 0, reached);
      wait_cycles(32);
      expect_read(ADDR_STATUS, status_model());
    end
    if (!reached)
      fail("bench timing: mrst_n never followed the enable into the sequencer");

    phase("mrst_n in each mclk cycle of a CTRL write that clears an enable, four windows running");
    reached = 0;
    for (int delay = 0; delay < 12 && !reached; delay++) begin
      int w = delay % 4;
      for (int i = 0; i < 4; i++)
        set_start(i, 1 + $urandom_range(0, 126));
      set_ctrl(4'hf);
      for (int i = 0; i < 4; i++)
        wait_blocks(i, 1);
      set_start(w, 0);
      expect_read(ADDR_STATUS, status_model());
      wait_boundary(100);
      register_reset_point(ENABLE_CLEAR, w, delay, 0, reached);
      wait_all_off();
      expect_read(ADDR_STATUS, status_model());
    end
    if (!reached)
      fail("bench timing: mrst_n never followed the enable clear into the sequencer");

    // A window whose enable is still seen high may load the start that mrst_n clears. It must
    // go back off before it is armed, and the next start must take the new START.
    phase("mrst_n in each mclk cycle of a START write and the enable that follows it");
    reached = 0;
    for (int delay = 0; delay < 20 && !reached; delay++) begin
      int w = delay % 4;
      register_reset_point(START_THEN_SET, w, delay, 1 + $urandom_range(0, 126), reached);
      wait_cycles(32);
      expect_read(ADDR_STATUS, status_model());

      // start the windows of the last points on new starts
      if (w == 3 || reached) begin
        for (int i = 0; i <= w; i++)
          set_start(i, $urandom_range(0, 127));
        set_ctrl(4'((2 << w) - 1));
        for (int i = 0; i <= w; i++)
          wait_blocks(i, 1);
        set_ctrl(4'h0);
        wait_all_off();
      end
    end
    if (!reached)
      fail("bench timing: mrst_n never followed the START write into a window start");

    // The run that sets every flag leaves the request at 1, so rst_n starts the next run at its
    // release. Each capture lands on another tck edge after rst_n falls.
    phase("BIST with test_mode over one port of each memory kind, every flag set");
    bist_test_mode_run(FLAG_FIRST_FROM, FLAG_FIRST_TO, FLAG_SECOND_FROM, FLAG_SECOND_TO);
    for (int edge_count = 0; edge_count < 2; edge_count++) begin
      phase($sformatf("rst_n with Capture-DR of MBIST_STATUS on tck edge %0d after it falls", edge_count));
      capture_point(edge_count, 1);
      phase("the request still at 1 starts a run after rst_n");
      bist_test_mode_follow(core_release_cycle, FLAG_FIRST_FROM, FLAG_FIRST_TO, FLAG_SECOND_FROM, FLAG_SECOND_TO);
    end

    phase("rst_n with Capture-DR on tck edge 2 after it falls");
    capture_point(2, 1);
    phase("the request still at 1 starts a run after rst_n");
    bist_test_mode_follow(core_release_cycle, FLAG_FIRST_FROM, FLAG_FIRST_TO, FLAG_SECOND_FROM, FLAG_SECOND_TO);

    phase("rst_n with Capture-DR on tck edge 3 after it falls, the request withdrawn");
    tap_bist_request(0);
    capture_point(3, 0);

    phase("trst_n in each clk cycle of the MBIST_START transfer");
    for (int edges = 0; edges < 4; edges++) begin
      int seen;
      request_point(edges, seen);
      edges_seen[seen < 4 ? seen : 4] = 1;
      if (edges >= 2) begin
        phase($sformatf("rst_n with Capture-DR on tck edge %0d after it falls", edges + 2));
        capture_point(edges + 2, 0);
      end
    end
    if (edges_seen[3:0] != 4'hf)
      fail($sformatf("bench timing: trst_n met the BIST request after %05b rising clk edges only", edges_seen));
    if (captures_done == 0)
      fail("bench timing: no Capture-DR after rst_n fell read done");
    wait_lock();
    load_short_set();

    phase("every reset together from a random state");
    write_coef(45, 16'h1357, 1);
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));
    set_ctrl(4'($urandom_range(1, 15)));
    wait_cycles(4 * BLOCK_CYCLES + $urandom_range(0, 255));
    access_done = 0;
    fork
      begin
        reg_access(1, ADDR_GAIN + 7, 32'h5555, value, 0);
        access_done = 1;
      end
    join_none
    wait (reg_req);
    fork
      pulse_core_reset(16);
      begin
        register_reset_then_read(0, ADDR_COEF + 45, check);
        if (check !== 0)
          fail($sformatf("COEF word 45 reads %08h in the first mclk cycle after the resets", check));
      end
      begin
        pulse_tap_reset(2);
        tap_first_cycle();
        tap_read_idcode(0);
      end
    join
    wait (access_done);
    wait_lock();
    wait_cycles(16);
    expect_read(ADDR_STATUS, status_model());
    expect_read(ADDR_CTRL, 0);
    for (int w = 0; w < 4; w++)
      expect_read(ADDR_START + w, 0);
    check_counters();
    expect_read(ADDR_CSTATUS, 0);
    expect_read(ADDR_COEF + 4, 0);
    reg_read(ADDR_GAIN + 7, value);
    if (value !== 0 && value !== 32'h5555)
      fail($sformatf("GAIN word 7 reads %08h after the write that met the resets", value));
    gain_model[7] = value[15:0];
    tap_read_idcode(0);

    phase("start again after the resets");
    load_short_set();
    write_coef(45, 16'h2468, 1);
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));
    set_ctrl(4'hf);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);

    // mrst_n (320 ns) falls first, and rst_n (139 ns) and trst_n (100 ns) follow so that all
    // three are released within one tck cycle
    phase("every reset released together while four windows run");
    @(negedge mclk);
    fork
      begin
        register_reset_then_read(1, ADDR_COEF + 45, check);
        if (check !== 0)
          fail($sformatf("COEF word 45 reads %08h in the first mclk cycle after the resets", check));
      end
      begin
        #181;
        pulse_core_reset(16);
      end
      begin
        #220;
        pulse_tap_reset(2);
        tap_first_cycle();
        tap_read_idcode(0);
      end
    join
    wait_lock();
    wait_cycles(16);
    expect_read(ADDR_CTRL, 0);
    expect_read(ADDR_STATUS, status_model());
    check_counters();

    // watch the lanes stay silent
    wait_cycles(2 * BLOCK_CYCLES);

    phase("rst_n while a BIST run waits for four windows to drain");
    load_short_set();
    for (int w = 0; w < 4; w++)
      set_start(w, $urandom_range(0, 127));
    set_ctrl(4'hf);
    for (int w = 0; w < 4; w++)
      wait_blocks(w, 1);
    wait_boundary(100);
    tap_bist_request(0);
    tap_bist_request(1);
    bist_requested(update_cycle);
    wait_cycles(32);
    if (mode[0] != DRAINING)
      fail("bench timing: rst_n missed the drain before the BIST run");
    cut_bist_run();
    set_ctrl(4'h0);

    // Last in the run, because the SRAM wrappers' checkers stop the simulation when rst_n
    // drops BIST_EN next to a memory access.
    phase("rst_n in the March of the run that the request still at 1 starts");
    requested = core_release_cycle;
    bist_requested(requested);
    tap_bist_status(status);
    if (!status[17])
      fail($sformatf("no BIST run after rst_n with the request at 1, MBIST_STATUS %05h", status));
    wait_cycles(int'(requested + 5000 - cycle));
    cut_bist_run();
  endtask

  // ------------------------------------------------------------------
  // LOCK_LIMIT
  // ------------------------------------------------------------------

  task automatic clear_framer_counters();
    reg_write_word(ADDR_FRAME_ERRORS, 32'h0);
    frame_errors_model = 0;
    reg_write_word(ADDR_REALIGNS, 32'h0);
    realigns_model = 0;
    reg_write_word(ADDR_CSTATUS, 32'h6);
    frame_error_seen = 0;
    realign_seen = 0;
  endtask

  // A 3-cycle slip at frame 1 puts the markers of every later frame out of place until the
  // lock drops, so the count of error frames is the limit.
  task automatic slip_drops_after(input int frames);
    clear_framer_counters();
    wait_frame(1);
    slip_request = 3;
    wait_realign(1);
    if (frame_errors_model != frames)
      fail($sformatf("bench framer dropped the lock after %0d error frames at LOCK_LIMIT %0d, expected %0d",
                     frame_errors_model, lock_limit_model, frames));
    wait_lock();
    wait_cycles(64);
    check_counters();
    expect_read(ADDR_STATUS, status_model());
    $display("%s: LOCK_LIMIT %0d, a slip drops the lock after %0d error frames", test_name, lock_limit_model, frames);
  endtask

  // frames with a stray marker, one short of the limit, and then good frames
  task automatic strays_keep_lock(input int frames);
    clear_framer_counters();
    wait_frame(1);
    stray_request = frames;
    wait_frame(frames + 3);
    if (realigns_model != 0 || frame_errors_model != frames)
      fail($sformatf("bench framer: %0d stray frames at LOCK_LIMIT %0d gave %0d error frames and %0d realignments",
                     frames, lock_limit_model, frame_errors_model, realigns_model));
    check_counters();
    expect_read(ADDR_STATUS, status_model());
    $display("%s: LOCK_LIMIT %0d, %0d frames with a stray marker keep the lock", test_name, lock_limit_model, frames);
  endtask

  // Put a LOCK_LIMIT write on the port and raise its request lead cycles before the given
  // frame of the log ends (frames counted from 1).
  realtime aimed_request = 0;
  realtime aimed_ack = 0;
  int aimed_frame = 0;

  task automatic write_limit_aimed(input int value, input int frame, input int lead);
    logic [31:0] ignored;
    @(negedge mclk);
    while (reg_ack)
      @(negedge mclk);
    reg_write = 1;
    reg_addr = ADDR_LOCK_LIMIT;
    reg_wdata = value;
    while (!log_on)
      @(negedge clk);
    while (cycle < log_start + FRAME_CYCLES * frame - 1 - lead)
      @(negedge clk);
    @(negedge mclk);
    limit_next = value;
    limit_pending = 1;
    reg_access(1, ADDR_LOCK_LIMIT, value, ignored, CLK_LIMIT, 1);
    aimed_request = request_rise_time;
    aimed_ack = ack_rise_time;
    aimed_frame = frame;
  endtask

  // Every instant of execution between the request and reg_ack gives one allowed outcome. The
  // counters show the one taken, which the model then follows. A case whose row gives a single
  // outcome passes it as want_errors and want_realigns, and its request must rise after the
  // previous frame has ended.
  task automatic judge_limit_write(input string name, input int old_limit, input int new_limit,
                                   input int want_errors = -1, input int want_realigns = -1);
    logic [31:0] errors;
    logic [31:0] realigns;
    realtime executed [$];
    string allowed = "";
    bit matched = 0;
    int counted;
    bit dropped;

    while (log_on || log_request)
      @(negedge clk);
    wait_lock();
    wait_cycles(2 * BLOCK_CYCLES);
    reg_read(ADDR_FRAME_ERRORS, errors);
    reg_read(ADDR_REALIGNS, realigns);

    if (log_end[aimed_frame - 1] < aimed_request || log_end[aimed_frame - 1] > aimed_ack)
      fail($sformatf("bench timing: frame %0d of the %s ended at %0t, outside the write from %0t to %0t",
                     aimed_frame, name, log_end[aimed_frame - 1], aimed_request, aimed_ack));
    if (want_errors >= 0 && aimed_frame > 1 && log_end[aimed_frame - 2] >= aimed_request)
      fail($sformatf("bench timing: frame %0d of the %s ended at %0t, after the request at %0t",
                     aimed_frame - 1, name, log_end[aimed_frame - 2], aimed_request));

    executed.push_back(aimed_request);
    for (int j = 0; j < log_count; j++)
      if (log_end[j] >= aimed_request && log_end[j] <= aimed_ack)
        executed.push_back(log_end[j] + 0.001);
    executed.push_back(aimed_ack + 0.001);
    foreach (executed[i]) begin
      limit_outcome(old_limit, new_limit, executed[i], counted, dropped);
      allowed = {allowed, $sformatf(" %0d error frames %s,", counted, dropped ? "and a realignment" : "and no realignment")};
      if (errors == counted && realigns == 32'(dropped))
        matched = 1;
    end
    if (!matched)
      fail($sformatf("%s: FRAME_ERRORS %0d and REALIGNS %0d, expected one of:%s", name, errors, realigns, allowed));
    if (want_errors >= 0 && (errors != want_errors || realigns != want_realigns))
      fail($sformatf("%s: FRAME_ERRORS %0d and REALIGNS %0d, expected %0d and %0d",
                     name, errors, realigns, want_errors, want_realigns));
    $display("%s: %s, frame %0d ended %0d cycles after the request and %0d before reg_ack: %0d error frames, %0d realignments",
             test_name, name, aimed_frame, int'((log_end[aimed_frame - 1] - aimed_request) / clk_period),
             int'((aimed_ack - log_end[aimed_frame - 1]) / clk_period), errors, realigns);

    frame_errors_model = int'(errors);
    realigns_model = int'(realigns);
    frame_error_seen = errors != 0;
    realign_seen = realigns != 0;
    check_counters();
    expect_read(ADDR_STATUS, status_model());
  endtask

  // rst_n in each clk cycle of a LOCK_LIMIT write. A write acknowledged before rst_n is released
  // was cleared by it, and any other is served again after it.
  task automatic sweep_limit_core_reset();
    string when [3] = '{"before rst_n fell", "while rst_n was low", "after rst_n was released"};
    int outcomes [3] = '{0, 0, 0};
    logic [31:0] value;
    logic [31:0] check;
    int word;
    int want;
    bit access_done;
    bit preset;
    longint requested;
    int span;
    int rises;
    realtime rise_time;
    int outcome;

    // time one write without a reset
    access_done = 0;
    fork
      begin
        reg_access(1, ADDR_LOCK_LIMIT, 32'd7, value, 0);
        access_done = 1;
      end
    join_none
    wait (reg_req);
    requested = cycle;
    wait (access_done);
    span = int'(cycle - requested);
    lock_limit_model = 7;

    for (int delay = 0; delay <= span + 2; delay++) begin
      word = 3 + delay % 12;
      ack_rises = 0;
      access_done = 0;
      fork
        begin
          reg_access(1, ADDR_LOCK_LIMIT, 32'hffff_fff0 | word, value, 0);
          rises = ack_rises;
          rise_time = ack_rise_time;
          access_done = 1;
        end
      join_none
      wait (reg_req);
      repeat (delay) @(negedge clk);

      // rst_n for 16 cycles, and a read in the first mclk cycle after it if the port is free
      assert_core_reset();
      repeat (15) @(negedge clk);
      preset = access_done;
      if (preset) begin
        reg_write = 0;
        reg_addr = ADDR_LOCK_LIMIT;
      end
      release_core_reset();
      if (preset) begin
        @(negedge mclk);
        reg_access(0, ADDR_LOCK_LIMIT, 0, check, 0, 1);
      end
      wait (access_done);
      if (!preset)
        reg_access(0, ADDR_LOCK_LIMIT, 0, check, 0);

      if (rise_time < core_reset_fall)
        outcome = 0;
      else if (rise_time < core_reset_rise)
        outcome = 1;
      else
        outcome = 2;
      outcomes[outcome]++;
      want = outcome < 2 ? 2 : word;
      if (rises != 1)
        fail($sformatf("reg_ack rose %0d times for one LOCK_LIMIT write with rst_n in clk cycle %0d", rises, delay));
      if (check !== want)
        fail($sformatf("LOCK_LIMIT reads %08h after a write of %0d acknowledged %s (rst_n in clk cycle %0d of the access), expected %0d",
                       check, word, when[outcome], delay, want));
      lock_limit_model = want;
    end
    $display("%s: rst_n in clk cycles 0 to %0d of a LOCK_LIMIT write (%0d cycles to reg_ack low): %0d acknowledged before rst_n, %0d while it was low, %0d served again after it",
             test_name, span + 2, span, outcomes[0], outcomes[1], outcomes[2]);
    foreach (outcomes[i])
      if (outcomes[i] == 0)
        fail($sformatf("bench timing: no LOCK_LIMIT write was acknowledged %s", when[i]));
  endtask

  // wait for slot 0 of the given frame of the bench framer, at least one cycle ahead
  task automatic wait_framer_frame(int frame);
    longint limit = cycle + 2 * BLOCK_CYCLES;
    do
      @(negedge clk);
    while (!(frame_number == frame && frame_slot == 0) && cycle < limit);
    if (framer != LOCKED || frame_number != frame || frame_slot != 0)
      fail($sformatf("bench framer did not reach frame %0d while locked", frame));
  endtask

  // A slip of whole frames at frame 4 moves cin_sob alone. Every later block then has two error
  // frames with a marker out of place, frame 0 and the frame that now carries cin_sob, which
  // are in a row only for a slip of one frame. The counts are read at frame 8 of each block.
  task automatic frame_slip_keeps_lock(input int frames, input int blocks);
    clear_framer_counters();
    wait_frame(4);
    frame_slip_request = frames;
    wait_framer_frame(8);
    for (int block = 1; block <= blocks; block++) begin
      wait_framer_frame(8);
      if (realigns_model != 0 || frame_errors_model != 2 * block)
        fail($sformatf("bench framer: a slip of %0d frames at LOCK_LIMIT %0d gave %0d error frames and %0d realignments in %0d blocks",
                       frames, lock_limit_model, frame_errors_model, realigns_model, block));
      check_counters();
      expect_read(ADDR_STATUS, status_model());
    end
    $display("%s: LOCK_LIMIT %0d, a slip of %0d frames keeps the lock with 2 error frames in each of %0d blocks",
             test_name, lock_limit_model, frames, blocks);
  endtask

  // Write the limit between the error frames of a slipped stream. The next block drops the lock
  // after the given count, and the framer locks again on the moved cin_sob.
  task automatic slipped_stream_drops_after(input int limit, input int frames);
    wait_framer_frame(8);
    write_limit(limit);
    clear_framer_counters();
    wait_realign(1);
    if (frame_errors_model != frames)
      fail($sformatf("bench framer dropped the slipped stream's lock after %0d error frames at LOCK_LIMIT %0d, expected %0d",
                     frame_errors_model, lock_limit_model, frames));
    wait_lock();
    wait_cycles(64);
    check_counters();
    expect_read(ADDR_STATUS, status_model());
    $display("%s: LOCK_LIMIT %0d written on a slipped stream drops the lock after %0d error frames",
             test_name, lock_limit_model, frames);
  endtask

  // Raise a LOCK_LIMIT write and assert mrst_n delay mclk cycles later for 16 mclk cycles, with
  // rst_n for core_cycles clk cycles if that is nonzero. reg_req stays high through the resets,
  // so it is the access in the first cycle after them, and the write must be served once.
  task automatic limit_write_held(input int value, input int delay, input int core_cycles);
    int rises;
    int waited = 0;

    @(negedge mclk);
    while (reg_ack)
      @(negedge mclk);
    reg_write = 1;
    reg_addr = ADDR_LOCK_LIMIT;
    reg_wdata = value;
    @(negedge mclk);
    reg_req = 1;
    repeat (delay) @(negedge mclk);
    rises = ack_rises;
    fork
      pulse_register_reset(16, 1);
      if (core_cycles > 0)
        pulse_core_reset(core_cycles);
    join
    if (ack_rises != rises)
      fail($sformatf("reg_ack rose for a LOCK_LIMIT write while a reset was low (cycle %0d of the write)", delay));

    // wait for the answer with the request still high
    do begin
      @(negedge mclk);
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack) begin
      fail($sformatf("LOCK_LIMIT write held through the resets from cycle %0d was never answered", delay));
      reg_req = 0;
      return;
    end
    reg_req = 0;
    repeat (2 * CLK_LIMIT) @(negedge mclk);
    if (reg_ack || ack_rises != rises + 1)
      fail($sformatf("reg_ack rose %0d times for a LOCK_LIMIT write held through the resets from cycle %0d, expected once",
                     ack_rises - rises, delay));
    lock_limit_model = value;
  endtask

  // Run from the framing run, with every window off and the framer locked.
  task automatic lock_limit_cases();
    logic [31:0] value;
    logic [31:0] check;
    bit access_done;
    bit cut;
    int cuts;
    int rises;
    int old_limit;
    int new_limit;
    int took_new = 0;
    int leads [2] = '{4, 8};

    phase("LOCK_LIMIT reads 2 after rst_n, and the lock drops after two frames");
    expect_read(ADDR_LOCK_LIMIT, 2);
    strays_keep_lock(1);

    // a frame with its markers in place clears the count, even with cin_valid low in it
    clear_framer_counters();
    invalid_slot = 3;
    wait_frame(1);
    stray_request = 1;
    wait_frame(2);
    invalid_request = 1;
    wait_frame(3);
    stray_request = 1;
    wait_frame(6);
    if (realigns_model != 0 || frame_errors_model != 3)
      fail("bench framer: a stray, an invalid and a stray frame did not give three error frames and no realignment");
    check_counters();
    slip_drops_after(2);

    phase("every value reads back, write bits [31:4] ignored");
    for (int limit = 0; limit < 16; limit++) begin
      write_limit(32'hffff_fff0 | limit);
      expect_read(ADDR_LOCK_LIMIT, limit);
    end
    write_limit(32'h0000_5a31);
    expect_read(ADDR_LOCK_LIMIT, 1);

    phase("limit 1");
    slip_drops_after(1);

    phase("limit 0 acts as 1 and reads 0");
    write_limit(32'h0);
    expect_read(ADDR_LOCK_LIMIT, 0);
    slip_drops_after(1);

    phase("limit 15");
    write_limit(32'd15);
    strays_keep_lock(14);
    slip_drops_after(15);

    phase("limit 3 with window 0 running");
    write_limit(32'd3);
    load_short_set();
    set_start(0, $urandom_range(0, 127));
    set_ctrl(4'h1);
    wait_blocks(0, 1);
    strays_keep_lock(2);
    wait_blocks(0, 2);
    slip_drops_after(3);
    wait_blocks(0, 1);
    set_ctrl(4'h0);
    wait_all_off();

    phase("a write while the framer hunts applies from the next lock");
    write_limit(32'd2);
    clear_framer_counters();
    wait_frame(1);
    slip_request = 3;
    wait_realign(1);
    write_limit(32'd5);
    if (framer != HUNTING)
      fail("bench timing: the LOCK_LIMIT write was not acknowledged while the framer hunted");
    if (frame_errors_model != 2)
      fail($sformatf("bench framer dropped the lock after %0d error frames, expected 2", frame_errors_model));
    wait_lock();
    wait_cycles(64);
    check_counters();
    strays_keep_lock(4);
    slip_drops_after(5);

    phase("a write while the framer checks applies from the next lock");
    clear_framer_counters();
    wait_frame(1);
    slip_request = 3;
    wait_realign(1);
    while (framer != CHECKING)
      @(negedge clk);
    write_limit(32'd4);
    wait_lock();
    wait_cycles(64);
    check_counters();
    strays_keep_lock(3);
    slip_drops_after(4);

    // a request 4 cycles ahead of the frame end lets the old limit judge it, 8 cycles the new one
    foreach (leads[i]) begin
      phase($sformatf("limit raised from 2 to 6 on its way in the frame that reaches 2, request %0d cycles ahead", leads[i]));
      write_limit(32'd2);
      clear_framer_counters();
      wait_frame(1);
      log_request = 1;
      slip_request = 3;
      write_limit_aimed(6, 2, leads[i]);
      judge_limit_write("limit raised from 2 to 6", 2, 6);

      phase($sformatf("limit lowered from 6 to 2 on its way in the frame that reaches 2, request %0d cycles ahead", leads[i]));
      write_limit(32'd6);
      clear_framer_counters();
      wait_frame(1);
      log_request = 1;
      slip_request = 3;
      write_limit_aimed(2, 2, leads[i]);
      judge_limit_write("limit lowered from 6 to 2 in a slip", 6, 2);

      phase($sformatf("limit lowered from 6 to 2 on its way, then a good frame, request %0d cycles ahead", leads[i]));
      write_limit(32'd6);
      clear_framer_counters();
      wait_frame(1);
      log_request = 1;
      stray_request = 2;
      write_limit_aimed(2, 2, leads[i]);
      judge_limit_write("limit lowered from 6 to 2 over two stray frames", 6, 2);

      // REALIGNS must count the drop only if the old limit judged the second frame
      phase($sformatf("limit raised from 2 to 6 on its way over three stray frames, request %0d cycles ahead", leads[i]));
      write_limit(32'd2);
      clear_framer_counters();
      wait_frame(1);
      log_request = 1;
      stray_request = 3;
      write_limit_aimed(6, 2, leads[i]);
      judge_limit_write("limit raised from 2 to 6 over three stray frames", 2, 6);
    end

    // the request rises after the second frame has ended, so either value drops the lock at the third
    phase("limit lowered from 3 to 2 on its way in the frame that reaches 3");
    write_limit(32'd3);
    clear_framer_counters();
    wait_frame(1);
    log_request = 1;
    slip_request = 3;
    write_limit_aimed(2, 3, 4);
    judge_limit_write("limit lowered from 3 to 2 in the frame that reaches 3", 3, 2, 3, 1);

    phase("limit lowered from 15 to 6 at a count of 6");
    write_limit(32'd15);
    clear_framer_counters();
    wait_frame(1);
    log_request = 1;
    slip_request = 3;
    write_limit_aimed(6, 7, 4);
    judge_limit_write("limit lowered from 15 to 6 at a count of 6", 15, 6);

    phase("limit lowered from 15 to 3 below a count of 6");
    write_limit(32'd15);
    clear_framer_counters();
    wait_frame(1);
    log_request = 1;
    slip_request = 3;
    write_limit_aimed(3, 7, 6);
    judge_limit_write("limit lowered from 15 to 3 at a count of 6", 15, 3);

    // only good frames end while the write is on its way, so the count is cleared before any is judged
    phase("limit lowered from 15 to 3 at a count of 4, then good frames");
    write_limit(32'd15);
    clear_framer_counters();
    wait_frame(1);
    log_request = 1;
    stray_request = 4;
    write_limit_aimed(3, 5, 4);
    judge_limit_write("limit lowered from 15 to 3 at a count of 4 before a good frame", 15, 3, 4, 0);
    strays_keep_lock(2);
    slip_drops_after(3);

    phase("a slip of two frames at limit 2 keeps the lock");
    write_limit(32'd2);
    frame_slip_keeps_lock(2, 3);
    slipped_stream_drops_after(1, 1);

    phase("a slip of two frames at limit 1 drops the lock at the first frame with a marker out of place");
    clear_framer_counters();
    wait_frame(4);
    frame_slip_request = 2;
    wait_realign(1);
    if (frame_errors_model != 1 || frame_number != 0)
      fail($sformatf("bench framer dropped the lock at frame %0d after %0d error frames, expected frame 0 after 1",
                     frame_number, frame_errors_model));
    wait_lock();
    wait_cycles(64);
    check_counters();
    expect_read(ADDR_STATUS, status_model());

    phase("a slip of one frame at limit 3 keeps the lock");
    write_limit(32'd3);
    frame_slip_keeps_lock(1, 2);
    slipped_stream_drops_after(2, 2);

    phase("rst_n alone returns the limit to 2, a read in the first mclk cycle after it");
    write_limit(32'd9);
    core_reset_then_read(ADDR_LOCK_LIMIT, value);
    if (value !== 2)
      fail($sformatf("LOCK_LIMIT reads %08h in the first mclk cycle after rst_n, expected 2", value));
    wait_lock();
    slip_drops_after(2);

    phase("rst_n in each clk cycle of a LOCK_LIMIT write");
    sweep_limit_core_reset();
    wait_lock();
    slip_drops_after(limit_acting(lock_limit_model));

    phase("mrst_n alone keeps the limit, a read in the first mclk cycle after it");
    write_limit(32'd9);
    register_reset_then_read(0, ADDR_LOCK_LIMIT, value);
    if (value !== 9)
      fail($sformatf("LOCK_LIMIT reads %08h in the first mclk cycle after mrst_n, expected 9", value));

    phase("mrst_n in each mclk cycle of a LOCK_LIMIT write");
    for (int delay = 0; delay < 15; delay++) begin
      old_limit = lock_limit_model;
      new_limit = (old_limit + 5 + delay) % 16;
      if (new_limit == old_limit)
        new_limit = (new_limit + 1) % 16;
      access_done = 0;
      fork
        begin
          reg_access(1, ADDR_LOCK_LIMIT, new_limit, value, 0);
          access_done = 1;
        end
      join_none
      wait (reg_req);
      repeat (delay) @(negedge mclk);
      rises = ack_rises;
      pulse_register_reset(16, 1);
      wait (access_done);
      cut = reg_aborted;
      repeat (2 * CLK_LIMIT) @(negedge mclk);
      if (cut && ack_rises != rises)
        fail($sformatf("reg_ack rose after mrst_n for a LOCK_LIMIT write whose request fell with it (cycle %0d)", delay));
      reg_read(ADDR_LOCK_LIMIT, value);
      if (value !== old_limit && value !== new_limit)
        fail($sformatf("LOCK_LIMIT reads %08h after mrst_n in cycle %0d of its write, old %0d, new %0d",
                       value, delay, old_limit, new_limit));
      lock_limit_model = int'(value[3:0]);
      took_new += value == new_limit;
    end
    $display("%s: %0d of 15 LOCK_LIMIT writes hit by mrst_n took the new value, the rest kept the old one", test_name, took_new);

    phase("a LOCK_LIMIT write held through mrst_n, in each mclk cycle of the write");
    for (int delay = 0; delay < 15; delay++) begin
      new_limit = 1 + (lock_limit_model + 4 + delay) % 15;
      limit_write_held(new_limit, delay, 0);
      expect_read(ADDR_LOCK_LIMIT, new_limit);
    end
    limit_write_held(6, 2, 0);
    expect_read(ADDR_LOCK_LIMIT, 6);
    slip_drops_after(6);

    // reg_req falls with mrst_n, so no reg_ack may follow and rst_n leaves the limit at 2
    phase("rst_n and mrst_n together over a LOCK_LIMIT write, reg_req lowered, mrst_n released last");
    cuts = 0;
    for (int delay = 0; delay < 4; delay++) begin
      write_limit(32'd9);
      access_done = 0;
      fork
        begin
          reg_access(1, ADDR_LOCK_LIMIT, 32'd11, value, 0);
          cut = reg_aborted;
          access_done = 1;
        end
      join_none
      wait (reg_req);
      repeat (2 * delay) @(negedge mclk);
      rises = ack_rises;
      fork
        pulse_core_reset(16);
        register_reset_then_read(1, ADDR_LOCK_LIMIT, check);
      join
      wait (access_done);
      if (check !== 2)
        fail($sformatf("LOCK_LIMIT reads %08h in the first mclk cycle after rst_n and mrst_n in mclk cycle %0d of its write, expected 2",
                       check, 2 * delay));
      if (cut && ack_rises != rises + 1)
        fail($sformatf("reg_ack rose %0d times over a LOCK_LIMIT write cut by both resets and the read after them, expected once",
                       ack_rises - rises));
      cuts += cut;
      lock_limit_model = 2;
      expect_read(ADDR_LOCK_LIMIT, 2);
    end
    if (cuts == 0)
      fail("bench timing: both resets came after reg_ack in every LOCK_LIMIT write");

    phase("rst_n and mrst_n together over a LOCK_LIMIT write, reg_req lowered, rst_n released last");
    write_limit(32'd9);
    access_done = 0;
    fork
      begin
        reg_access(1, ADDR_LOCK_LIMIT, 32'd11, value, 0);
        cut = reg_aborted;
        access_done = 1;
      end
    join_none
    wait (reg_req);
    repeat (3) @(negedge mclk);
    rises = ack_rises;
    fork
      begin
        assert_core_reset();
        repeat (47) @(negedge clk);
      end
      pulse_register_reset(16, 1);
    join
    wait (access_done);
    if (!cut)
      fail("bench timing: the LOCK_LIMIT write was answered before both resets");
    if (ack_rises != rises)
      fail($sformatf("reg_ack rose %0d times for a LOCK_LIMIT write whose request fell with mrst_n", ack_rises - rises));
    reg_write = 0;
    reg_addr = ADDR_LOCK_LIMIT;
    release_core_reset();
    @(negedge mclk);
    reg_access(0, ADDR_LOCK_LIMIT, 0, check, 0, 1);
    if (check !== 2)
      fail($sformatf("LOCK_LIMIT reads %08h in the first mclk cycle after rst_n released last, expected 2", check));
    lock_limit_model = 2;
    wait_lock();
    slip_drops_after(2);

    // reg_req held through both resets is the access in the first cycle after them
    phase("rst_n and mrst_n together over a LOCK_LIMIT write, reg_req held, mrst_n released last");
    for (int delay = 0; delay < 4; delay++) begin
      write_limit(32'd9);
      limit_write_held(10 + delay, delay, 16);
      expect_read(ADDR_LOCK_LIMIT, 10 + delay);
    end

    phase("rst_n and mrst_n together over a LOCK_LIMIT write, reg_req held, rst_n released last");
    for (int delay = 0; delay < 4; delay++) begin
      write_limit(32'd9);
      limit_write_held(3 + delay, delay, 48);
      expect_read(ADDR_LOCK_LIMIT, 3 + delay);
    end
    wait_lock();
    slip_drops_after(6);
    write_limit(32'd2);

    phase("final state");
    expect_read(ADDR_CTRL, 0);
    expect_read(ADDR_STATUS, 32'h10);
  endtask

  string tests [12] = '{"workload", "one_window", "idle", "starts", "regs", "resets", "modes", "bist",
                        "errors", "framing", "windows", "saturation"};
  bit started = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    read_cases();
    if (!(test_name inside {tests})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // Give each test a process of its own. The simulator inlines every task into the process
  // that calls it, and a single process for all the tests compiles for longer than the build
  // allows.
  task automatic select_test(input string name, output bit selected);
    wait (started);
    selected = test_name == name;
    if (selected)
      void'($urandom(seed));
  endtask

  `define ZFB_TEST(NAME) \
    initial begin \
      bit selected; \
      select_test(`"NAME`", selected); \
      if (selected) begin \
        test_``NAME(); \
        finish_run(); \
      end \
    end

  `ZFB_TEST(workload)
  `ZFB_TEST(one_window)
  `ZFB_TEST(idle)
  `ZFB_TEST(starts)
  `ZFB_TEST(regs)
  `ZFB_TEST(resets)
  `ZFB_TEST(modes)
  `ZFB_TEST(bist)
  `ZFB_TEST(errors)
  `ZFB_TEST(framing)
  `ZFB_TEST(windows)
  `ZFB_TEST(saturation)

  // watchdog
  initial begin
    #4ms;
    fail("watchdog: the run did not finish in 4 ms of simulated time");
    finish_run();
  end

endmodule
