`timescale 1ns/1ps

module vagu_xcheck_tb;

  localparam int CLOCK_PERIOD_PS = 909;
  localparam int TEST_CLOCK_PERIOD_PS = 40000;
  // Every reset is held for four test clock periods and judged in the last one, so each clock domain has
  // taken many edges in reset before the first sample.
  localparam int RESET_TEST_CYCLES = 4;
  localparam int RELEASED_TEST_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  reg          clk = 1'b0;
  reg          aclk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n = 1'b0;
  reg          axi_rst_n = 1'b0;
  reg          trst_n = 1'b0;
  reg          op_valid = 1'b0;
  wire         op_ready;
  reg  [127:0] op_data = '0;
  wire         op_done_valid;
  reg          op_done_ready = 1'b1;
  wire [23:0]  op_done_data;
  reg  [7:0]   vrf_valid = '0;
  wire [7:0]   vrf_ready;
  reg  [511:0] vrf_data = '0;
  wire [7:0]   bank_valid;
  reg  [7:0]   bank_ready = '1;
  wire [895:0] bank_data;
  wire         tlb_req_valid;
  reg          tlb_req_ready = 1'b1;
  wire [35:0]  tlb_req_vpn;
  wire [3:0]   tlb_req_tag;
  wire         tlb_req_sync;
  reg          tlb_rsp_valid = 1'b0;
  wire         tlb_rsp_ready;
  reg  [3:0]   tlb_rsp_tag = '0;
  reg  [31:0]  tlb_rsp_ppn = '0;
  reg          tlb_rsp_fault = 1'b0;
  reg          tlb_rsp_large = 1'b0;
  reg          tlb_rsp_sync = 1'b0;
  reg          s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr = '0;
  reg  [2:0]   s_axi_awprot = '0;
  reg          s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata = '0;
  reg  [3:0]   s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  reg          s_axi_bready = 1'b1;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr = '0;
  reg  [2:0]   s_axi_arprot = '0;
  wire         s_axi_rvalid;
  reg          s_axi_rready = 1'b1;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  wire         tdo;
  reg  [63:0]  scan_in = '0;
  wire [63:0]  scan_out;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;

  vagu dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .op_done_valid  (op_done_valid),
    .op_done_ready  (op_done_ready),
    .op_done_data   (op_done_data),
    .vrf_valid      (vrf_valid),
    .vrf_ready      (vrf_ready),
    .vrf_data       (vrf_data),
    .bank_valid     (bank_valid),
    .bank_ready     (bank_ready),
    .bank_data      (bank_data),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_ready  (tlb_req_ready),
    .tlb_req_vpn    (tlb_req_vpn),
    .tlb_req_tag    (tlb_req_tag),
    .tlb_req_sync   (tlb_req_sync),
    .tlb_rsp_valid  (tlb_rsp_valid),
    .tlb_rsp_ready  (tlb_rsp_ready),
    .tlb_rsp_tag    (tlb_rsp_tag),
    .tlb_rsp_ppn    (tlb_rsp_ppn),
    .tlb_rsp_fault  (tlb_rsp_fault),
    .tlb_rsp_large  (tlb_rsp_large),
    .tlb_rsp_sync   (tlb_rsp_sync),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // CLOCKS
  // The interface clock is the core clock divided by two, its rising edges on every other core clock edge.
  always begin
    #((CLOCK_PERIOD_PS - CLOCK_PERIOD_PS / 2) / 1000.0);
    clk = 1'b1;
    aclk = ~aclk;
    #((CLOCK_PERIOD_PS / 2) / 1000.0);
    clk = 1'b0;
  end

  always #(TEST_CLOCK_PERIOD_PS / 2000.0) tck = ~tck;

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
    check_bits("op_ready", op_ready, 1, phase);
    check_bits("op_done_valid", op_done_valid, 1, phase);
    check_bits("vrf_ready", vrf_ready, 8, phase);
    check_bits("bank_valid", bank_valid, 8, phase);
    check_bits("tlb_req_valid", tlb_req_valid, 1, phase);
    check_bits("tlb_rsp_ready", tlb_rsp_ready, 1, phase);
    check_bits("s_axi_awready", s_axi_awready, 1, phase);
    check_bits("s_axi_wready", s_axi_wready, 1, phase);
    check_bits("s_axi_bvalid", s_axi_bvalid, 1, phase);
    check_bits("s_axi_arready", s_axi_arready, 1, phase);
    check_bits("s_axi_rvalid", s_axi_rvalid, 1, phase);
    check_bits("tdo", tdo, 1, phase);
    checked_samples++;
  endtask

  // SEQUENCE
  initial begin
    #((RESET_TEST_CYCLES - 1) * TEST_CLOCK_PERIOD_PS / 1000.0);
    while ($realtime < RESET_TEST_CYCLES * TEST_CLOCK_PERIOD_PS / 1000.0) begin
      @(negedge clk);
      check_control("in reset");
    end

    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    while ($realtime < (RESET_TEST_CYCLES + RELEASED_TEST_CYCLES) * TEST_CLOCK_PERIOD_PS / 1000.0) begin
      @(negedge clk);
      check_control("after release");
    end

    if (unknown_seen.num() == 0)
      $display("XCHECK PASS vagu unknown %0d of %0d control bits, %0d samples",
               unknown_seen.num(), control_names.size(), checked_samples);
    else begin
      $display("XCHECK FAIL vagu unknown %0d of %0d control bits, %0d samples",
               unknown_seen.num(), control_names.size(), checked_samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_TEST_CYCLES + RELEASED_TEST_CYCLES + 1) * TEST_CLOCK_PERIOD_PS / 1000.0);
    $display("XCHECK FAIL vagu watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
