`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int CLOCK_PERIOD_PS = 10000;
  localparam int PATTERN_CYCLES = 64;
  localparam int SHIFT_CYCLES = MAX_LENGTH + PATTERN_CYCLES;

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

  always #(CLOCK_PERIOD_PS / 2000.0) clk = ~clk;

  scan_flops flops ();

  // PATTERN STATE
  bit [15:0]       pattern [CHAINS];
  bit [CHAINS-1:0] applied [SHIFT_CYCLES + 1];
  int              first_known [CHAINS];
  int              early [CHAINS];
  int              lost [CHAINS];
  int              same [CHAINS];
  int              opposite [CHAINS];
  int              snapshots [CHAINS];
  int              wrong [CHAINS];
  logic [MAX_LENGTH-1:0] reported [CHAINS];

  function automatic bit [15:0] advance(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // FLOP STATE
  // Once a chain is full, the flop at position p holds the bit applied p - 1 edges earlier, flipped where
  // the description says. Each flop is read at its output pin through the hierarchy, after every edge.
  task automatic check_flops(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [MAX_LENGTH-1:0] state;
      if (edge_count < LENGTH[chain])
        continue;
      state = flops.sample(chain);
      snapshots[chain]++;
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        logic expected;
        expected = applied[edge_count - position + 1][chain] ^ PIN_FLIP[chain][position - 1];
        if (state[position - 1] !== expected && !reported[chain][position - 1]) begin
          reported[chain][position - 1] = 1'b1;
          wrong[chain]++;
          if (wrong[chain] <= 16)
            $display("FLOP WRONG chain %0d position %0d edge %0d pin %b expected %b",
                     chain, position, edge_count, state[position - 1], expected);
        end
      end
    end
  endtask

  // SHIFT
  // Every flop starts unknown, so a chain's output stays unknown until the first bit has passed all of its
  // flops. The edge that first gives a known output is the measured length.
  initial begin
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hACE1 ^ (16'(chain) * 16'h0F3B);
      if (pattern[chain] == 16'h0000)
        pattern[chain] = 16'h0001;
      first_known[chain] = -1;
      reported[chain] = '0;
    end

    for (int edge_count = 1; edge_count <= SHIFT_CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[edge_count][chain] = pattern[chain][15];
        pattern[chain] = advance(pattern[chain]);
      end
      scan_in = applied[edge_count];
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_count - LENGTH[chain] + 1;
        if ($isunknown(scan_out[chain])) begin
          if (first_known[chain] >= 0)
            lost[chain]++;
        end
        else begin
          if (first_known[chain] < 0)
            first_known[chain] = edge_count;
          if (source < 1)
            early[chain]++;
          else if (scan_out[chain] == applied[source][chain])
            same[chain]++;
          else
            opposite[chain]++;
        end
      end
      if (DESCRIBED)
        check_flops(edge_count);
    end

    // VERDICT PER CHAIN
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit measured_inverted;
      bit chain_ok;
      measured_inverted = opposite[chain] > 0 && same[chain] == 0;
      chain_ok = first_known[chain] == LENGTH[chain] && early[chain] == 0 && lost[chain] == 0
                 && same[chain] + opposite[chain] >= PATTERN_CYCLES
                 && (same[chain] == 0 || opposite[chain] == 0)
                 && measured_inverted == INVERTED[chain];
      if (!chain_ok)
        failures++;
      $display("CHAIN %0d length %0d first_out %0d compared %0d same %0d opposite %0d early %0d lost %0d inverted %0d expected_inverted %0d %s",
               chain, LENGTH[chain], first_known[chain], same[chain] + opposite[chain], same[chain], opposite[chain],
               early[chain], lost[chain], measured_inverted, INVERTED[chain], chain_ok ? "PASS" : "FAIL");
    end

    // VERDICT PER CHAIN ON FLOP STATE
    if (DESCRIBED) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit flops_ok;
        flops_ok = wrong[chain] == 0 && snapshots[chain] >= PATTERN_CYCLES;
        if (!flops_ok)
          failures++;
        $display("FLOPS %0d length %0d snapshots %0d wrong %0d %s",
                 chain, LENGTH[chain], snapshots[chain], wrong[chain], flops_ok ? "PASS" : "FAIL");
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS chains %0d", CHAINS);
    else begin
      $display("SCAN SHIFT FAIL chains %0d failing %0d", CHAINS, failures);
      $error("scan chains do not shift");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((SHIFT_CYCLES + 10) * CLOCK_PERIOD_PS / 1000.0);
    $display("SCAN SHIFT FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
