// Block validity and corner turn

module part_turn #(
  parameter int TAPS = zfb_pkg::TAPS,
  parameter int FIR_LATENCY = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // schedule of the sample in the input register
  input  logic [7:0]   index,
  input  logic         valid,
  input  logic         block_start,

  // filter output, FIR_LATENCY cycles behind the input register
  input  logic [31:0]  filtered,

  output logic [31:0]  turn_data,
  output logic [7:0]   read_count,
  output logic         read_active,

  input  logic         bist_en,
  input  logic         bist_a_men,
  input  logic         bist_b_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  output logic [31:0]  bist_a_dout
);

  // Channel 0 is read in bit-reversed branch order, so read j asks for the word
  // of sample 8*rev5(j), which is written FIR_LATENCY + 2 cycles after that
  // sample leaves the input register. The largest 8*rev5(j) - j is 225 (j = 15),
  // and reads start the cycle after the trigger, so this is the earliest start
  // at which every read finds its word written at least one cycle before.
  localparam int READ_TRIGGER = 225 + FIR_LATENCY;

  // count consecutive blocks taken
  logic [2:0] fresh;
  logic       block_ok;
  logic       block_ok_next;
  logic       write_half;
  logic       write_half_next;
  logic       block_ready;

  assign block_ready = fresh == 3'(TAPS - 1);

  always_comb begin
    block_ok_next = block_ok & valid;
    write_half_next = write_half;
    if (block_start) begin
      block_ok_next = valid & block_ready;
      write_half_next = write_half ^ block_ok_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      block_ok <= 1'b0;
      write_half <= 1'b0;
    end else begin
      block_ok <= block_ok_next;
      write_half <= write_half_next;
      if (!valid) begin
        fresh <= '0;
      end else if (block_start && !block_ready) begin
        fresh <= fresh + 3'd1;
      end
    end
  end

  // carry the write address alongside the filter pipeline
  logic [FIR_LATENCY-1:0] write_en_pipe;
  logic [8:0]             write_addr_pipe [FIR_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_pipe <= '0;
    end else begin
      write_en_pipe <= {write_en_pipe[FIR_LATENCY-2:0], block_ok_next};
    end
  end

  always_ff @(posedge clk) begin
    write_addr_pipe[0] <= {write_half_next, index};
    for (int stage = 1; stage < FIR_LATENCY; stage++) begin
      write_addr_pipe[stage] <= write_addr_pipe[stage-1];
    end
  end

  // sequence the reads of a block, channel by channel
  logic       read_half;
  logic       trigger;
  logic [4:0] branch_reversed;

  assign trigger = index == 8'(READ_TRIGGER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_active <= 1'b0;
      read_half <= 1'b0;
    end else begin
      read_count <= read_count + 8'd1;
      if (trigger) begin
        read_count <= '0;
        read_active <= block_ok_next;
        read_half <= write_half_next;
      end else if (read_count == 8'd255) begin
        read_active <= 1'b0;
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_reverse
    assign branch_reversed[bit_index] = read_count[4-bit_index];
  end

  // corner-turn memory, halves alternate by block
  logic [31:0] read_data;

  zfb_sram_turn u_sram (
    .clk         (clk),
    .test_mode   (test_mode),
    .write_en    (write_en_pipe[FIR_LATENCY-1]),
    .write_addr  (write_addr_pipe[FIR_LATENCY-1]),
    .write_data  (filtered),
    .read_en     (read_active),
    .read_addr   ({read_half, branch_reversed, read_count[7:5]}),
    .read_data   (read_data),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_b_men  (bist_b_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   ({32{bist_data}}),
    .bist_a_dout (bist_a_dout)
  );

  always_ff @(posedge clk) begin
    turn_data <= read_data;
  end

endmodule
