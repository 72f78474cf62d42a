// Window selector

module top_selector #(
  parameter bit EAST = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] lanes,
  input  logic [2:0]   lane_slot,
  input  logic         present_load,
  input  logic         error_frame,
  input  logic [6:0]   start,
  input  logic [2:0]   slot_next,
  input  logic [4:0]   branch_next,
  input  logic         block_start_next,
  input  logic         valid_next,
  output logic [127:0] win_data,
  output logic [2:0]   win_slot,
  output logic [4:0]   win_branch,
  output logic         win_block_start,
  output logic         win_valid
);

  logic [511:0] doubled;
  logic [127:0] rotated;
  logic [127:0] capture;
  logic [127:0] capture_next;
  logic [127:0] frame;

  // Rotate the lanes so that window channel c lands in word c
  assign doubled = {lanes, lanes};
  assign rotated = doubled[{1'b0, start[3:0], 4'b0000}+:128];

  // Take each channel in the slot that carries it
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic       next_slot;
    logic [2:0] arrival_slot;

    // A start above 120 wraps to channel 0 in slot 0 of the same frame
    assign next_slot = {1'b0, start[3:0]} + 5'(c) > 5'd15;
    assign arrival_slot = start[6:4] + {2'b00, next_slot};
    assign capture_next[16*c+:16] = lane_slot == arrival_slot ? rotated[16*c+:16] : capture[16*c+:16];
  end

  // The east lanes arrive one cycle later, so their last slot goes straight
  // into the present register and both sides present in the same cycle.
  assign frame = EAST ? capture_next : capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      win_data <= '0;
      win_slot <= '0;
      win_branch <= '0;
      win_block_start <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      capture <= capture_next;

      // Present the whole frame for the next eight cycles
      if (present_load) begin
        win_data <= error_frame ? '0 : frame;
      end

      win_slot <= slot_next;
      win_branch <= branch_next;
      win_block_start <= block_start_next;
      win_valid <= valid_next;
    end
  end

endmodule
