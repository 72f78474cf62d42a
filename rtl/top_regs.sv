// Register port

module top_regs (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  enable,
  output logic [27:0] start,
  input  logic [3:0]  core_running,
  input  logic        core_locked,
  input  logic        core_busy,
  output logic        request,
  output logic        held_write,
  output logic [8:0]  held_addr,
  output logic [15:0] held_wdata,
  input  logic        answer,
  input  logic [15:0] answer_data
);

  localparam logic [31:0] IDENTITY = 32'h5A46_0106;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    ACKED
  } state_t;

  state_t      state;
  logic        port_ready;
  logic        answer_sync;
  logic [3:0]  running;
  logic        locked;
  logic        busy;
  logic        refused;
  logic        core_register;
  logic        start_register;
  logic [1:0]  window;
  logic [31:0] local_data;
  logic        unused_wdata;

  // Bring the core status into mclk
  for (genvar i = 0; i < 4; i++) begin : g_running
    zfb_sync u_sync (
      .clk  (mclk),
      .rst_n(mrst_n),
      .d    (core_running[i]),
      .q    (running[i])
    );
  end

  zfb_sync u_locked_sync (
    .clk  (mclk),
    .rst_n(mrst_n),
    .d    (core_locked),
    .q    (locked)
  );

  zfb_sync u_busy_sync (
    .clk  (mclk),
    .rst_n(mrst_n),
    .d    (core_busy),
    .q    (busy)
  );

  zfb_sync u_answer_sync (
    .clk  (mclk),
    .rst_n(mrst_n),
    .d    (answer),
    .q    (answer_sync)
  );

  assign unused_wdata = ^reg_wdata[31:16];

  // Decode the address
  assign core_register = reg_addr[11:9] == 3'd0
                         && (reg_addr[8:2] == 7'h04
                         || reg_addr[8:7] == 2'b10
                         || (reg_addr[8:7] == 2'b11 && reg_addr[6:0] < 7'd24));
  assign start_register = reg_addr[11:2] == 10'h001;
  assign window = reg_addr[1:0];

  always_comb begin
    case (reg_addr)
      12'h000: local_data = IDENTITY;
      12'h001: local_data = {28'd0, enable};
      12'h002: local_data = {23'd0, refused, 2'd0, busy, locked, running};
      12'h004, 12'h005, 12'h006, 12'h007: local_data = {25'd0, start[7*window+:7]};
      default: local_data = '0;
    endcase
  end

  always_ff @(posedge mclk or negedge mrst_n) begin
    if (!mrst_n) begin
      state <= IDLE;
      port_ready <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      request <= 1'b0;
      enable <= '0;
      start <= '0;
      refused <= 1'b0;
    end else begin
      port_ready <= 1'b1;

      case (state)
        IDLE: begin
          if (port_ready && reg_req) begin
            if (core_register) begin
              // Start a core access once the last one has fully closed
              if (!answer_sync) begin
                request <= 1'b1;
                state <= WAIT_CORE;
              end
            end else if (reg_write && start_register && enable[window]) begin
              refused <= 1'b1;
              reg_ack <= 1'b1;
              state <= ACKED;
            end else if (!(reg_write && start_register && running[window])) begin
              // Write the local register, or return its value
              if (reg_write) begin
                if (reg_addr == 12'h001) begin
                  enable <= reg_wdata[3:0];
                end
                if (reg_addr == 12'h002 && reg_wdata[8]) begin
                  refused <= 1'b0;
                end
                // Write each start through a constant slice, because a variable slice under the reset lost its writes in synthesis
                for (int index = 0; index < 4; index++) begin
                  if (start_register && window == 2'(index)) begin
                    start[7*index+:7] <= reg_wdata[6:0];
                  end
                end
              end else begin
                reg_rdata <= local_data;
              end
              reg_ack <= 1'b1;
              state <= ACKED;
            end
          end
        end

        WAIT_CORE: begin
          if (answer_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            if (!held_write) begin
              reg_rdata <= {16'd0, answer_data};
            end
            state <= ACKED;
          end
        end

        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The held request is never reset, so that a write cut by mrst_n lands
  // complete or not at all. It follows the port only while no core access
  // is open and the port is out of reset.
  always_ff @(posedge mclk) begin
    if (port_ready && state == IDLE) begin
      held_write <= reg_write;
      held_addr <= reg_addr[8:0];
      held_wdata <= reg_wdata[15:0];
    end
  end

endmodule
