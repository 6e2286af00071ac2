`timescale 1ns/1ps

module vagu_lane_xcheck_tb;

  localparam int CLOCK_PERIOD_PS = 909;
  localparam int RESET_CYCLES = 12;
  // The lane registers rst_n before its logic sees it, so the first cycles of reset are not judged.
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int RELEASED_CYCLES = 16;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          bist_own = 1'b0;
  reg          bist_start = 1'b0;
  wire [2:0]   bist_done;
  wire [2:0]   bist_fail;
  wire [20:0]  bist_diag;
  reg          seq_valid = 1'b0;
  reg  [120:0] seq_data = '0;
  wire         seq_credit;
  wire         req_valid;
  wire [42:0]  req_data;
  reg          req_credit = 1'b0;
  reg          xbar_valid = 1'b0;
  reg  [86:0]  xbar_data = '0;
  wire         xbar_credit;
  wire         bank_valid;
  wire [86:0]  bank_data;
  reg          bank_credit = 1'b0;
  reg          vrf_valid = 1'b0;
  reg  [63:0]  vrf_data = '0;
  wire         vrf_credit;
  wire         tlb_req_valid;
  wire [35:0]  tlb_req_vpn;
  reg          tlb_rsp_valid = 1'b0;
  reg  [31:0]  tlb_rsp_ppn = '0;
  reg          tlb_rsp_fault = 1'b0;
  reg          tlb_rsp_large = 1'b0;
  reg          cfg_flush = 1'b0;
  reg          cfg_hash_mode = 1'b0;
  reg          cfg_merge_enable = 1'b1;
  wire         stat_tlb_miss;
  wire         stat_merge;
  reg  [7:0]   scan_in = '0;
  wire [7:0]   scan_out;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [2:0]   lane_id = 3'd5;

  vagu_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_own         (bist_own),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_diag        (bist_diag),
    .seq_valid        (seq_valid),
    .seq_data         (seq_data),
    .seq_credit       (seq_credit),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .xbar_valid       (xbar_valid),
    .xbar_data        (xbar_data),
    .xbar_credit      (xbar_credit),
    .bank_valid       (bank_valid),
    .bank_data        (bank_data),
    .bank_credit      (bank_credit),
    .vrf_valid        (vrf_valid),
    .vrf_data         (vrf_data),
    .vrf_credit       (vrf_credit),
    .tlb_req_valid    (tlb_req_valid),
    .tlb_req_vpn      (tlb_req_vpn),
    .tlb_rsp_valid    (tlb_rsp_valid),
    .tlb_rsp_ppn      (tlb_rsp_ppn),
    .tlb_rsp_fault    (tlb_rsp_fault),
    .tlb_rsp_large    (tlb_rsp_large),
    .cfg_flush        (cfg_flush),
    .cfg_hash_mode    (cfg_hash_mode),
    .cfg_merge_enable (cfg_merge_enable),
    .stat_tlb_miss    (stat_tlb_miss),
    .stat_merge       (stat_merge),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lane_id          (lane_id)
  );

  // CLOCK
  always begin
    #((CLOCK_PERIOD_PS - CLOCK_PERIOD_PS / 2) / 1000.0);
    clk = 1'b1;
    #((CLOCK_PERIOD_PS / 2) / 1000.0);
    clk = 1'b0;
  end

  // UNKNOWN CONTROL BITS
  int checked_samples;
  bit unknown_seen[string];
  string control_names[$];

  task automatic check_bits(string name, logic [31:0] value, int width, string phase);
    for (int index = 0; index < width; index++) begin
      string bit_name;
      bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, index);
      if (checked_samples == 0)
        control_names.push_back(bit_name);
      if ($isunknown(value[index])) begin
        if (!unknown_seen.exists(bit_name) && unknown_seen.num() < REPORT_LIMIT)
          $display("UNKNOWN %s = %b %s", bit_name, value[index], phase);
        unknown_seen[bit_name] = 1'b1;
      end
    end
  endtask

  task automatic check_control(string phase);
    check_bits("seq_credit", seq_credit, 1, phase);
    check_bits("req_valid", req_valid, 1, phase);
    check_bits("xbar_credit", xbar_credit, 1, phase);
    check_bits("bank_valid", bank_valid, 1, phase);
    check_bits("vrf_credit", vrf_credit, 1, phase);
    check_bits("tlb_req_valid", tlb_req_valid, 1, phase);
    check_bits("stat_tlb_miss", stat_tlb_miss, 1, phase);
    check_bits("stat_merge", stat_merge, 1, phase);
    check_bits("bist_done", bist_done, 3, phase);
    check_bits("bist_fail", bist_fail, 3, phase);
    checked_samples++;
  endtask

  // SEQUENCE
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_SETTLE_CYCLES)
        check_control($sformatf("in reset cycle %0d", cycle));
    end

    rst_n = 1'b1;
    for (int cycle = 0; cycle < RELEASED_CYCLES; cycle++) begin
      @(negedge clk);
      check_control($sformatf("cycle %0d after release", cycle));
    end

    if (unknown_seen.num() == 0)
      $display("XCHECK PASS vagu_lane unknown %0d of %0d control bits, %0d samples",
               unknown_seen.num(), control_names.size(), checked_samples);
    else begin
      $display("XCHECK FAIL vagu_lane unknown %0d of %0d control bits, %0d samples",
               unknown_seen.num(), control_names.size(), checked_samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_CYCLES + RELEASED_CYCLES + 10) * CLOCK_PERIOD_PS / 1000.0);
    $display("XCHECK FAIL vagu_lane watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
