`timescale 1ns/1ps

module measure_shift_power_tb;

  import scan_chains_pkg::*;
  import measure_shift_pkg::*;

  localparam real HALF_PERIOD_NS = 5.0;

  // PORTS
  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg               test_mode = 1'b1;
  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // SHIFT
  // The chains are first filled with random bits, so that no flop is unknown while activity is recorded.
  // New bits are applied on the falling edge, half a period clear of the shifting edge.
  initial begin
    int seed;
    int unknown;

    seed = SEED;
    void'($urandom(seed));
    for (int cycle = 0; cycle < MAX_LENGTH + FILL_MARGIN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom % 2;
    end

    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(scan_out[chain]))
        unknown++;
    if (unknown != 0) begin
      $display("SHIFT POWER FAIL %0d scan outputs unknown after filling the chains", unknown);
      $error("chains not filled");
      $finish;
    end

    $dumpfile(DUMP_FILE);
    $dumpvars(0, dut.dut);
    for (int cycle = 0; cycle < RECORDED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom % 2;
    end
    @(negedge clk);
    $dumpflush;
    $display("SHIFT POWER RECORDED cycles %0d period_ns %0.1f start_ns %0.1f end_ns %0.1f", RECORDED_CYCLES + 1,
             2 * HALF_PERIOD_NS, (MAX_LENGTH + FILL_MARGIN) * 2 * HALF_PERIOD_NS + HALF_PERIOD_NS, $realtime);
    $finish;
  end

endmodule
