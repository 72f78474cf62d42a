// Stream framer

module top_framer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cin_valid,
  input  logic       cin_sof,
  input  logic       cin_sob,
  input  logic [7:0] position,
  input  logic [3:0] lock_limit,
  output logic       load,
  output logic       locked,
  output logic       error_frame,
  output logic       frame_error,
  output logic       realign
);

  typedef enum logic [1:0] {
    HUNTING,
    CHECKING,
    LOCKED
  } state_t;

  state_t     state;
  logic       valid_q;
  logic       sof_q;
  logic       sob_q;
  logic       marker_bad;
  logic       invalid;
  logic       frame_marker_bad;
  logic       frame_invalid;
  logic [3:0] bad_frames;
  logic [3:0] bad_frames_next;
  logic       lock_lost;
  logic       checked;
  logic       frame_end;
  logic       misplaced;

  // Capture the markers in ungated flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      sob_q <= 1'b0;
    end else begin
      valid_q <= cin_valid;
      sof_q <= cin_sof;
      sob_q <= cin_sob;
    end
  end

  // Judge the markers of the current cycle
  assign misplaced = (sof_q != (position[2:0] == 3'd0)) || (sob_q != (position == 8'd0));
  assign frame_end = position[2:0] == 3'd7;
  assign frame_marker_bad = marker_bad || misplaced;
  assign frame_invalid = invalid || !valid_q;
  assign load = state == HUNTING && sof_q && sob_q;

  // Judge the run of bad frames against the limit
  assign bad_frames_next = bad_frames + 4'd1;
  assign lock_lost = frame_marker_bad && bad_frames_next >= lock_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNTING;
      locked <= 1'b0;
      marker_bad <= 1'b0;
      invalid <= 1'b0;
      bad_frames <= '0;
      checked <= 1'b0;
      error_frame <= 1'b0;
      frame_error <= 1'b0;
      realign <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      realign <= 1'b0;

      // Collect the errors of one frame
      if (load || frame_end) begin
        marker_bad <= 1'b0;
        invalid <= load && !valid_q;
      end else begin
        marker_bad <= frame_marker_bad;
        invalid <= frame_invalid;
      end

      case (state)
        HUNTING: begin
          error_frame <= 1'b0;
          if (load) begin
            state <= CHECKING;
            checked <= 1'b0;
          end
        end

        CHECKING: begin
          if (frame_end) begin
            if (frame_marker_bad) begin
              state <= HUNTING;
            end else if (checked) begin
              state <= LOCKED;
              locked <= 1'b1;
              bad_frames <= '0;
            end else begin
              checked <= 1'b1;
            end
          end
        end

        default: begin
          if (frame_end) begin
            error_frame <= frame_marker_bad || frame_invalid;
            frame_error <= frame_marker_bad || frame_invalid;
            if (frame_marker_bad) begin
              bad_frames <= bad_frames_next;
            end else begin
              bad_frames <= '0;
            end
            if (lock_lost) begin
              state <= HUNTING;
              locked <= 1'b0;
              realign <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
