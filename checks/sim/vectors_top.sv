// Activity window around the bench

`timescale 1ns/1ps

module vectors_top;

  zfb_tb bench ();

  string file;
  real from_ns;
  int cycles;
  logic [3:0] lanes;
  int lane_bins[4];
  longint valid_cycles;
  bit window = 1'b0;

  // Count the bins that leave in the window, as a check on its traffic
  always @(negedge bench.clk)
    if (window) begin
      for (int lane = 0; lane < 4; lane++)
        lane_bins[lane] += int'(bench.out_valid[lane]);
      valid_cycles += longint'(bench.out_valid != 0);
    end

  // Watch for bench errors before the window closes
  always @(negedge bench.clk)
    if (bench.errors != 0) begin
      $display("vectors: the bench reports %0d errors at %0t", bench.errors, $realtime);
      $fatal(1, "vectors: bench errors");
    end

  initial begin
    if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("from_ns=%f", from_ns)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("lanes=%b", lanes)) begin
      $display("vectors: +vcd, +from_ns, +cycles and +lanes are all needed");
      $fatal(1, "vectors: missing plusargs");
    end

    // Open the dump on the first rising clk edge after from_ns
    #(from_ns);
    @(posedge bench.clk);
    $display("vectors: %s from %0.3f ns, %0d clk cycles, scope vectors_top.bench.dut", file, $realtime, cycles);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    window = 1'b1;
    repeat (cycles) @(posedge bench.clk);
    window = 1'b0;
    $dumpflush;

    // The dump cannot be paused, so the run ends with its window
    $display("vectors: window ends at %0.3f ns", $realtime);
    $display("vectors: bins in the window by lane %0d %0d %0d %0d, %0.3f a cycle, a lane valid in %0d cycles",
             lane_bins[0], lane_bins[1], lane_bins[2], lane_bins[3], real'(lane_bins.sum()) / real'(cycles), valid_cycles);

    // Check that the window holds the run's traffic on the lanes that it uses
    for (int lane = 0; lane < 4; lane++)
      if ((lane_bins[lane] != 0) != lanes[lane]) begin
        $display("vectors: lane %0d sent %0d bins in the window, expected %0s", lane, lane_bins[lane],
                 lanes[lane] ? "some" : "none");
        $fatal(1, "vectors: the window misses the run's traffic");
      end
    $display("VECTORS DONE");
    $finish;
  end

endmodule
