`timescale 1ns/1ps

module vagu_svf_player_tb;

  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT_CYCLES = 200;

  // PORTS
  reg          clk;
  reg          aclk;
  reg          rst_n;
  reg          axi_rst_n;
  reg          op_valid;
  wire         op_ready;
  reg  [127:0] op_data;
  wire         op_done_valid;
  reg          op_done_ready;
  wire [23:0]  op_done_data;
  reg  [7:0]   vrf_valid;
  wire [7:0]   vrf_ready;
  reg  [511:0] vrf_data;
  wire [7:0]   bank_valid;
  reg  [7:0]   bank_ready;
  wire [895:0] bank_data;
  wire         tlb_req_valid;
  reg          tlb_req_ready;
  wire [35:0]  tlb_req_vpn;
  wire [3:0]   tlb_req_tag;
  wire         tlb_req_sync;
  reg          tlb_rsp_valid;
  wire         tlb_rsp_ready;
  reg  [3:0]   tlb_rsp_tag;
  reg  [31:0]  tlb_rsp_ppn;
  reg          tlb_rsp_fault;
  reg          tlb_rsp_large;
  reg          tlb_rsp_sync;
  reg          s_axi_awvalid;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr;
  reg  [2:0]   s_axi_awprot;
  reg          s_axi_wvalid;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  wire         s_axi_bvalid;
  reg          s_axi_bready;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr;
  reg  [2:0]   s_axi_arprot;
  wire         s_axi_rvalid;
  reg          s_axi_rready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  reg          tck;
  reg          tms;
  reg          tdi;
  reg          trst_n;
  wire         tdo;
  reg  [63:0]  scan_in;
  wire [63:0]  scan_out;
  reg          scan_en;
  reg          test_mode;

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
  real period_ns;
  int  period_ps;
  int  cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      aclk = ~aclk;
      cycle++;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // TLB RESPONDER
  // The unit sends a sync after reset and after BIST. Requests are answered in order from the next cycle on,
  // each with its tag and sync flag.
  bit [4:0] tlb_pending [$];
  bit [4:0] tlb_head;

  always @(posedge clk) begin
    if (tlb_rsp_valid && tlb_rsp_ready)
      tlb_rsp_valid <= 1'b0;
    if (tlb_req_valid && tlb_req_ready)
      tlb_pending.push_back({tlb_req_sync, tlb_req_tag});
    if ((!tlb_rsp_valid || tlb_rsp_ready) && tlb_pending.size() > 0) begin
      tlb_head = tlb_pending.pop_front();
      tlb_rsp_valid <= 1'b1;
      tlb_rsp_tag <= tlb_head[3:0];
      tlb_rsp_sync <= tlb_head[4];
    end
  end

  // READY MONITOR
  // op_ready is low while BIST owns the macros, which times each run at the ports from the falling TCK edge
  // in Update-DR of the scan before its RUNTEST, where the start level is written.
  bit  last_op_ready;
  int  ready_fall_cycle;
  int  run_start_cycle;

  always @(posedge clk) begin
    if (rst_n && last_op_ready && !op_ready)
      ready_fall_cycle = cycle;
    if (rst_n && !last_op_ready && op_ready && run_start_cycle >= 0) begin
      $display("FIGURE bist_cycles %0d", cycle - run_start_cycle);
      if (ready_fall_cycle > run_start_cycle) begin
        $display("FIGURE ready_fall_cycles %0d", ready_fall_cycle - run_start_cycle);
        $display("FIGURE ready_low_cycles %0d", cycle - ready_fall_cycle);
      end
    end
    last_op_ready = op_ready;
  end

  // TAP DRIVER
  int half_ps;
  int tck_fall_cycle;
  int tck_fall_before_cycle;
  int steps;
  int scans;
  int mismatches;

  task automatic tck_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_ps / 1000.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(half_ps / 1000.0);
    tck_fall_before_cycle = tck_fall_cycle;
    tck = 1'b0;
    tck_fall_cycle = cycle;
  endtask

  // VECTOR PLAYER
  initial begin
    string path;
    string line;
    string kind;
    string captured;
    int    file;
    int    count;
    int    values [4];
    int    scan_index;
    int    scan_line;
    int    scan_length;
    int    position;
    bit    value;
    bit    unused;
    bit    finished;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    op_done_ready = 1'b1;
    vrf_valid = 8'd0;
    vrf_data = '0;
    bank_ready = 8'hFF;
    tlb_req_ready = 1'b1;
    tlb_rsp_valid = 1'b0;
    tlb_rsp_tag = 4'd0;
    tlb_rsp_ppn = 32'd0;
    tlb_rsp_fault = 1'b0;
    tlb_rsp_large = 1'b0;
    tlb_rsp_sync = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_awprot = 3'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    half_ps = 20000;
    tck_fall_cycle = 0;
    tck_fall_before_cycle = 0;
    steps = 0;
    scans = 0;
    mismatches = 0;
    ready_fall_cycle = -1;
    run_start_cycle = -1;
    finished = 1'b0;

    // power-up with trst_n low
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "PLAYER ERROR no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "PLAYER ERROR cannot open %s", path);
    repeat (RESET_CYCLES) @(posedge clk);
    axi_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    count = 0;
    while (!op_ready) begin
      @(posedge clk);
      count++;
      if (count > READY_LIMIT_CYCLES)
        $fatal(1, "PLAYER ERROR op_ready still low %0d cycles after rst_n", READY_LIMIT_CYCLES);
    end
    $display("unit out of reset at cycle %0d", cycle);

    // replay
    while (!finished && $fgets(line, file) > 0) begin
      kind = line.substr(0, 0);
      values = '{0, 0, 0, 0};
      if (line.len() > 2)
        void'($sscanf(line.substr(2, line.len() - 1), "%d %d %d %d", values[0], values[1], values[2], values[3]));
      case (kind)
        "P": half_ps = values[0] / 2;
        "T": begin
          trst_n = values[0][0];
          #(4 * half_ps / 1000.0);
        end
        "W": for (int i = 0; i < values[0]; i++)
          tck_cycle(1'b1, 1'b0, unused);
        "S": begin
          tck_cycle(values[0][0], values[1][0], unused);
          steps++;
        end
        "R": begin
          // the last fall but one is in Update-DR
          run_start_cycle = tck_fall_before_cycle;
          $display("RUN line %0d %0d TCK from the falling TCK edge at cycle %0d", values[2], values[0],
                   run_start_cycle);
          for (int i = 0; i < values[0]; i++)
            tck_cycle(values[1][0], 1'b0, unused);
          steps += values[0];
        end
        "B": begin
          scan_index = values[0];
          scan_line = values[1];
          scan_length = values[2];
          position = 0;
          captured = "";
        end
        "D": begin
          tck_cycle(values[0][0], values[1][0], value);
          steps++;
          captured = {value ? "1" : "0", captured};
          if (values[3] != 0 && value != values[2][0]) begin
            mismatches++;
            $display("MISMATCH scan %0d line %0d bit %0d expected %0d read %0d", scan_index, scan_line, position,
                     values[2], value);
          end
          position++;
        end
        "E": begin
          if (position != scan_length)
            $fatal(1, "PLAYER ERROR scan %0d shifted %0d bits of %0d", scan_index, position, scan_length);
          $display("SCAN %0d line %0d length %0d tdo %s", scan_index, scan_line, scan_length, captured);
          scans++;
        end
        "F": begin
          $display("PLAYER DONE scans %0d steps %0d mismatches %0d", scans, steps, mismatches);
          finished = 1'b1;
        end
        default: $fatal(1, "PLAYER ERROR unread vector line %s", line);
      endcase
    end
    $fclose(file);
    if (!finished)
      $fatal(1, "PLAYER ERROR vectors end without F");
    $finish;
  end

endmodule
