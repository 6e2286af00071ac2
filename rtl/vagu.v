// Vector address generation unit top with eight lane partitions.
module vagu (
    input  wire          clk,
    input  wire          aclk,
    input  wire          rst_n,
    input  wire          axi_rst_n,

    input  wire          op_valid,
    output wire          op_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]  op_data,          // bits 127 to 121 are reserved
    /* verilator lint_on UNUSEDSIGNAL */
    output wire          op_done_valid,
    input  wire          op_done_ready,
    output wire [23:0]   op_done_data,

    input  wire [7:0]    vrf_valid,
    output wire [7:0]    vrf_ready,
    input  wire [511:0]  vrf_data,

    output wire [7:0]    bank_valid,
    input  wire [7:0]    bank_ready,
    output wire [895:0]  bank_data,

    output wire          tlb_req_valid,
    input  wire          tlb_req_ready,
    output wire [35:0]   tlb_req_vpn,
    output wire [3:0]    tlb_req_tag,
    output wire          tlb_req_sync,
    input  wire          tlb_rsp_valid,
    output wire          tlb_rsp_ready,
    input  wire [3:0]    tlb_rsp_tag,
    input  wire [31:0]   tlb_rsp_ppn,
    input  wire          tlb_rsp_fault,
    input  wire          tlb_rsp_large,
    input  wire          tlb_rsp_sync,

    input  wire          s_axi_awvalid,
    output wire          s_axi_awready,
    input  wire [11:0]   s_axi_awaddr,
    input  wire [2:0]    s_axi_awprot,
    input  wire          s_axi_wvalid,
    output wire          s_axi_wready,
    input  wire [31:0]   s_axi_wdata,
    input  wire [3:0]    s_axi_wstrb,
    output wire          s_axi_bvalid,
    input  wire          s_axi_bready,
    output wire [1:0]    s_axi_bresp,
    input  wire          s_axi_arvalid,
    output wire          s_axi_arready,
    input  wire [11:0]   s_axi_araddr,
    input  wire [2:0]    s_axi_arprot,
    output wire          s_axi_rvalid,
    input  wire          s_axi_rready,
    output wire [31:0]   s_axi_rdata,
    output wire [1:0]    s_axi_rresp,

    input  wire          tck,
    input  wire          tms,
    input  wire          tdi,
    input  wire          trst_n,
    output wire          tdo,

    input  wire [63:0]   scan_in,
    output wire [63:0]   scan_out,
    input  wire          scan_en,
    input  wire          test_mode
);

    // RESET SYNCHRONIZERS
    wire         core_rst_n;
    wire         axi_rst_sync_n;
    wire         trst_sync_n;

    vagu_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    vagu_reset_sync u_axi_reset_sync (
        .clk       (aclk),
        .rst_n_in  (axi_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axi_rst_sync_n)
    );

    vagu_reset_sync u_trst_sync (
        .clk       (clk),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (trst_sync_n)
    );

    // DATAPATH RESET
    // The top datapath leaves reset three cycles after the lanes, so that the first operation
    // and the first credits never meet a lane that is still in reset. Memory BIST ownership
    // holds it in reset as well.
    wire         bist_own;
    reg          lane_rst_n;
    reg  [2:0]   datapath_hold;
    reg          datapath_rst;

    always @(posedge clk) begin
        lane_rst_n <= core_rst_n;
        datapath_hold <= {datapath_hold[1:0], !core_rst_n | bist_own};
        datapath_rst <= !core_rst_n | bist_own | (datapath_hold != 3'd0);
    end

    // LANE BUSES
    wire [7:0]   lane_seq_valid;
    wire [967:0] lane_seq_data;
    wire [7:0]   lane_seq_credit;
    wire [7:0]   lane_req_valid;
    wire [343:0] lane_req_data;
    wire [7:0]   lane_req_credit;
    wire [7:0]   lane_xbar_valid;
    wire [695:0] lane_xbar_data;
    wire [7:0]   lane_xbar_credit;
    wire [7:0]   lane_bank_valid;
    wire [695:0] lane_bank_data;
    wire [7:0]   lane_bank_credit;
    wire [7:0]   lane_vrf_valid;
    wire [511:0] lane_vrf_data;
    wire [7:0]   lane_vrf_credit;
    wire [7:0]   lane_tlb_req_valid;
    wire [287:0] lane_tlb_req_vpn;
    wire [7:0]   lane_tlb_rsp_valid;
    wire [31:0]  lane_tlb_rsp_ppn;
    wire         lane_tlb_rsp_fault;
    wire         lane_tlb_rsp_large;
    wire         lane_cfg_flush;
    wire [7:0]   lane_stat_tlb_miss;
    wire [7:0]   lane_stat_merge;
    wire [23:0]  lane_bist_done;
    wire [23:0]  lane_bist_fail;
    wire [167:0] lane_bist_diag;
    wire         bist_request;
    wire         bist_start;

    // PORT HOLD
    // The operation, index and refill-response ports close one cycle ahead of the datapath reset, and
    // while a memory BIST start waits for its decision.
    wire         port_hold;

    assign port_hold = !core_rst_n | bist_own | bist_request;

    // CONFIGURATION TO LANES
    // The datapath takes CTRL while rst_n is asserted and at each write of CTRL, never from the
    // AXI reset, so that axi_rst_n alone cannot move the bank of a line under traffic.
    wire         cfg_merge_enable;
    wire         cfg_hash_mode;
    wire         cfg_write;
    wire         cfg_flush;
    reg          lane_cfg_merge_enable;
    reg          lane_cfg_hash_mode;

    always @(posedge clk) begin
        if (!core_rst_n | cfg_write) begin
            lane_cfg_merge_enable <= cfg_merge_enable;
            lane_cfg_hash_mode <= cfg_hash_mode;
        end
    end

    // LANE STATISTICS
    reg  [7:0]   stat_tlb_miss_q;
    reg  [7:0]   stat_merge_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            stat_tlb_miss_q <= 8'd0;
            stat_merge_q <= 8'd0;
        end else begin
            stat_tlb_miss_q <= lane_stat_tlb_miss;
            stat_merge_q <= lane_stat_merge;
        end
    end

    // SEQUENCER
    wire         group_valid;
    wire [27:0]  group_data;
    wire         group_credit;
    wire         record_valid;
    wire [14:0]  record_data;
    wire         fault_seen;
    wire         stop_clear;
    wire [7:0]   bank_end;
    wire         sequencer_idle;
    wire         sequencer_empty;
    wire         fault_stop;
    wire         stat_op_done;
    wire         stat_fault;

    vagu_sequencer u_sequencer (
        .clk             (clk),
        .rst             (datapath_rst),
        .scan_en         (scan_en),
        .hold            (port_hold),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_data         (op_data[120:0]),
        .op_done_valid   (op_done_valid),
        .op_done_ready   (op_done_ready),
        .op_done_data    (op_done_data),
        .lane_seq_valid  (lane_seq_valid),
        .lane_seq_data   (lane_seq_data),
        .lane_seq_credit (lane_seq_credit),
        .group_valid     (group_valid),
        .group_data      (group_data),
        .group_credit    (group_credit),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .fault_seen      (fault_seen),
        .stop_clear      (stop_clear),
        .bank_end        (bank_end),
        .idle            (sequencer_idle),
        .empty           (sequencer_empty),
        .fault_stop      (fault_stop),
        .stat_op_done    (stat_op_done),
        .stat_fault      (stat_fault)
    );

    // COALESCER
    wire         merge_valid;
    wire         merge_ready;
    wire [7:0]   merge_request;
    wire [303:0] merge_line;
    wire [23:0]  merge_bank;
    wire [63:0]  merge_map;
    wire [5:0]   merge_tag;
    wire         merge_store;
    wire [1:0]   merge_size;
    wire [8:0]   merge_group;
    wire         merge_last;
    wire         coalescer_empty;

    vagu_coalescer u_coalescer (
        .clk             (clk),
        .rst             (datapath_rst),
        .scan_en         (scan_en),
        .lane_req_valid  (lane_req_valid),
        .lane_req_data   (lane_req_data),
        .lane_req_credit (lane_req_credit),
        .group_valid     (group_valid),
        .group_data      (group_data),
        .group_credit    (group_credit),
        .stop_clear      (stop_clear),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .fault_seen      (fault_seen),
        .merge_valid     (merge_valid),
        .merge_ready     (merge_ready),
        .merge_request   (merge_request),
        .merge_line      (merge_line),
        .merge_bank      (merge_bank),
        .merge_map       (merge_map),
        .merge_tag       (merge_tag),
        .merge_store     (merge_store),
        .merge_size      (merge_size),
        .merge_group     (merge_group),
        .merge_last      (merge_last),
        .empty           (coalescer_empty)
    );

    // CROSSBAR
    wire         crossbar_empty;

    vagu_crossbar u_crossbar (
        .clk           (clk),
        .rst           (datapath_rst),
        .scan_en       (scan_en),
        .merge_valid   (merge_valid),
        .merge_ready   (merge_ready),
        .merge_request (merge_request),
        .merge_line    (merge_line),
        .merge_bank    (merge_bank),
        .merge_map     (merge_map),
        .merge_tag     (merge_tag),
        .merge_store   (merge_store),
        .merge_size    (merge_size),
        .merge_group   (merge_group),
        .merge_last    (merge_last),
        .xbar_valid    (lane_xbar_valid),
        .xbar_data     (lane_xbar_data),
        .xbar_credit   (lane_xbar_credit),
        .empty         (crossbar_empty)
    );

    // BANK AND REGISTER-FILE SLICES
    wire [7:0]   bank_slice_empty;
    wire [7:0]   vrf_slice_empty;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_slice
            vagu_bank_slice u_bank_slice (
                .clk         (clk),
                .rst         (datapath_rst),
                .scan_en     (scan_en),
                .lane_valid  (lane_bank_valid[b]),
                .lane_data   (lane_bank_data[87*b+86:87*b]),
                .lane_credit (lane_bank_credit[b]),
                .bank_valid  (bank_valid[b]),
                .bank_ready  (bank_ready[b]),
                .bank_data   (bank_data[112*b+111:112*b]),
                .bank_end    (bank_end[b]),
                .empty       (bank_slice_empty[b])
            );

            vagu_vrf_slice u_vrf_slice (
                .clk         (clk),
                .rst         (datapath_rst),
                .scan_en     (scan_en),
                .hold        (port_hold),
                .vrf_valid   (vrf_valid[b]),
                .vrf_ready   (vrf_ready[b]),
                .vrf_data    (vrf_data[64*b+63:64*b]),
                .lane_valid  (lane_vrf_valid[b]),
                .lane_data   (lane_vrf_data[64*b+63:64*b]),
                .lane_credit (lane_vrf_credit[b]),
                .empty       (vrf_slice_empty[b])
            );
        end
    endgenerate

    // TLB REFILL ARBITER
    vagu_tlb_arbiter u_tlb_arbiter (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .rst            (datapath_rst),
        .scan_en        (scan_en),
        .flush          (cfg_flush),
        .hold           (port_hold),
        .lane_req_valid (lane_tlb_req_valid),
        .lane_req_vpn   (lane_tlb_req_vpn),
        .lane_rsp_valid (lane_tlb_rsp_valid),
        .lane_rsp_ppn   (lane_tlb_rsp_ppn),
        .lane_rsp_fault (lane_tlb_rsp_fault),
        .lane_rsp_large (lane_tlb_rsp_large),
        .lane_flush     (lane_cfg_flush),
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
        .tlb_rsp_sync   (tlb_rsp_sync)
    );

    // DATAPATH IDLE
    reg          datapath_idle;

    always @(posedge clk) begin
        datapath_idle <= !datapath_rst & sequencer_empty & coalescer_empty & crossbar_empty &
                         (bank_slice_empty == 8'hff) & (vrf_slice_empty == 8'hff);
    end

    // AXI REGISTERS
    vagu_axi_regs u_axi_regs (
        .aclk             (aclk),
        .axi_rst_n        (axi_rst_sync_n),
        .clk              (clk),
        .rst_n            (core_rst_n),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awprot     (s_axi_awprot),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arprot     (s_axi_arprot),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .cfg_merge_enable (cfg_merge_enable),
        .cfg_hash_mode    (cfg_hash_mode),
        .cfg_write        (cfg_write),
        .cfg_flush        (cfg_flush),
        .stat_idle        (sequencer_idle),
        .stat_bist_own    (bist_own),
        .stat_fault_stop  (fault_stop),
        .stat_op_done     (stat_op_done),
        .stat_fault       (stat_fault),
        .stat_tlb_miss    (stat_tlb_miss_q),
        .stat_merge       (stat_merge_q)
    );

    // TAP AND MEMORY BIST
    wire         mbist_start_level;
    wire         mbist_done_all;
    wire [49:0]  mbist_status;
    wire [4:0]   mbist_diag_select;
    wire [6:0]   mbist_diag_addr;

    vagu_tap u_tap (
        .tck                (tck),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .clk                (clk),
        .mbist_start_level (mbist_start_level),
        .mbist_done_all     (mbist_done_all),
        .mbist_status       (mbist_status),
        .mbist_diag_select  (mbist_diag_select),
        .mbist_diag_addr    (mbist_diag_addr)
    );

    vagu_mbist_ctrl u_mbist_ctrl (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .trst_sync_n    (trst_sync_n),
        .start_level    (mbist_start_level),
        .datapath_idle  (datapath_idle),
        .bist_request   (bist_request),
        .bist_own       (bist_own),
        .bist_start     (bist_start),
        .lane_done      (lane_bist_done),
        .lane_fail      (lane_bist_fail),
        .lane_diag      (lane_bist_diag),
        .diag_select    (mbist_diag_select),
        .done_all       (mbist_done_all),
        .status         (mbist_status),
        .diag_addr      (mbist_diag_addr)
    );

    // BIST START PIPELINE
    // Start and ownership pass the same two top registers to every lane, so that all 24 macros start
    // in the same cycle. The second stage has one copy per lane column, at the spine.
    reg          bist_own_stage;
    reg          bist_start_stage;
    reg  [3:0]   bist_own_column;
    reg  [3:0]   bist_start_column;
    wire [7:0]   lane_bist_own;
    wire [7:0]   lane_bist_start;

    always @(posedge clk) begin
        bist_own_stage <= bist_own;
        bist_start_stage <= bist_start;
        bist_own_column <= {4{bist_own_stage}};
        bist_start_column <= {4{bist_start_stage}};
    end

    assign lane_bist_own = {bist_own_column, bist_own_column};
    assign lane_bist_start = {bist_start_column, bist_start_column};

    // LANES
    vagu_lane u_lane0 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[0]),
        .bist_start       (lane_bist_start[0]),
        .bist_done        (lane_bist_done[2:0]),
        .bist_fail        (lane_bist_fail[2:0]),
        .bist_diag        (lane_bist_diag[20:0]),
        .seq_valid        (lane_seq_valid[0]),
        .seq_data         (lane_seq_data[120:0]),
        .seq_credit       (lane_seq_credit[0]),
        .req_valid        (lane_req_valid[0]),
        .req_data         (lane_req_data[42:0]),
        .req_credit       (lane_req_credit[0]),
        .xbar_valid       (lane_xbar_valid[0]),
        .xbar_data        (lane_xbar_data[86:0]),
        .xbar_credit      (lane_xbar_credit[0]),
        .bank_valid       (lane_bank_valid[0]),
        .bank_data        (lane_bank_data[86:0]),
        .bank_credit      (lane_bank_credit[0]),
        .vrf_valid        (lane_vrf_valid[0]),
        .vrf_data         (lane_vrf_data[63:0]),
        .vrf_credit       (lane_vrf_credit[0]),
        .tlb_req_valid    (lane_tlb_req_valid[0]),
        .tlb_req_vpn      (lane_tlb_req_vpn[35:0]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[0]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[0]),
        .stat_merge       (lane_stat_merge[0]),
        .scan_in          (scan_in[7:0]),
        .scan_out         (scan_out[7:0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd0)
    );

    vagu_lane u_lane1 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[1]),
        .bist_start       (lane_bist_start[1]),
        .bist_done        (lane_bist_done[5:3]),
        .bist_fail        (lane_bist_fail[5:3]),
        .bist_diag        (lane_bist_diag[41:21]),
        .seq_valid        (lane_seq_valid[1]),
        .seq_data         (lane_seq_data[241:121]),
        .seq_credit       (lane_seq_credit[1]),
        .req_valid        (lane_req_valid[1]),
        .req_data         (lane_req_data[85:43]),
        .req_credit       (lane_req_credit[1]),
        .xbar_valid       (lane_xbar_valid[1]),
        .xbar_data        (lane_xbar_data[173:87]),
        .xbar_credit      (lane_xbar_credit[1]),
        .bank_valid       (lane_bank_valid[1]),
        .bank_data        (lane_bank_data[173:87]),
        .bank_credit      (lane_bank_credit[1]),
        .vrf_valid        (lane_vrf_valid[1]),
        .vrf_data         (lane_vrf_data[127:64]),
        .vrf_credit       (lane_vrf_credit[1]),
        .tlb_req_valid    (lane_tlb_req_valid[1]),
        .tlb_req_vpn      (lane_tlb_req_vpn[71:36]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[1]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[1]),
        .stat_merge       (lane_stat_merge[1]),
        .scan_in          (scan_in[15:8]),
        .scan_out         (scan_out[15:8]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd1)
    );

    vagu_lane u_lane2 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[2]),
        .bist_start       (lane_bist_start[2]),
        .bist_done        (lane_bist_done[8:6]),
        .bist_fail        (lane_bist_fail[8:6]),
        .bist_diag        (lane_bist_diag[62:42]),
        .seq_valid        (lane_seq_valid[2]),
        .seq_data         (lane_seq_data[362:242]),
        .seq_credit       (lane_seq_credit[2]),
        .req_valid        (lane_req_valid[2]),
        .req_data         (lane_req_data[128:86]),
        .req_credit       (lane_req_credit[2]),
        .xbar_valid       (lane_xbar_valid[2]),
        .xbar_data        (lane_xbar_data[260:174]),
        .xbar_credit      (lane_xbar_credit[2]),
        .bank_valid       (lane_bank_valid[2]),
        .bank_data        (lane_bank_data[260:174]),
        .bank_credit      (lane_bank_credit[2]),
        .vrf_valid        (lane_vrf_valid[2]),
        .vrf_data         (lane_vrf_data[191:128]),
        .vrf_credit       (lane_vrf_credit[2]),
        .tlb_req_valid    (lane_tlb_req_valid[2]),
        .tlb_req_vpn      (lane_tlb_req_vpn[107:72]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[2]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[2]),
        .stat_merge       (lane_stat_merge[2]),
        .scan_in          (scan_in[23:16]),
        .scan_out         (scan_out[23:16]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd2)
    );

    vagu_lane u_lane3 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[3]),
        .bist_start       (lane_bist_start[3]),
        .bist_done        (lane_bist_done[11:9]),
        .bist_fail        (lane_bist_fail[11:9]),
        .bist_diag        (lane_bist_diag[83:63]),
        .seq_valid        (lane_seq_valid[3]),
        .seq_data         (lane_seq_data[483:363]),
        .seq_credit       (lane_seq_credit[3]),
        .req_valid        (lane_req_valid[3]),
        .req_data         (lane_req_data[171:129]),
        .req_credit       (lane_req_credit[3]),
        .xbar_valid       (lane_xbar_valid[3]),
        .xbar_data        (lane_xbar_data[347:261]),
        .xbar_credit      (lane_xbar_credit[3]),
        .bank_valid       (lane_bank_valid[3]),
        .bank_data        (lane_bank_data[347:261]),
        .bank_credit      (lane_bank_credit[3]),
        .vrf_valid        (lane_vrf_valid[3]),
        .vrf_data         (lane_vrf_data[255:192]),
        .vrf_credit       (lane_vrf_credit[3]),
        .tlb_req_valid    (lane_tlb_req_valid[3]),
        .tlb_req_vpn      (lane_tlb_req_vpn[143:108]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[3]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[3]),
        .stat_merge       (lane_stat_merge[3]),
        .scan_in          (scan_in[31:24]),
        .scan_out         (scan_out[31:24]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd3)
    );

    vagu_lane u_lane4 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[4]),
        .bist_start       (lane_bist_start[4]),
        .bist_done        (lane_bist_done[14:12]),
        .bist_fail        (lane_bist_fail[14:12]),
        .bist_diag        (lane_bist_diag[104:84]),
        .seq_valid        (lane_seq_valid[4]),
        .seq_data         (lane_seq_data[604:484]),
        .seq_credit       (lane_seq_credit[4]),
        .req_valid        (lane_req_valid[4]),
        .req_data         (lane_req_data[214:172]),
        .req_credit       (lane_req_credit[4]),
        .xbar_valid       (lane_xbar_valid[4]),
        .xbar_data        (lane_xbar_data[434:348]),
        .xbar_credit      (lane_xbar_credit[4]),
        .bank_valid       (lane_bank_valid[4]),
        .bank_data        (lane_bank_data[434:348]),
        .bank_credit      (lane_bank_credit[4]),
        .vrf_valid        (lane_vrf_valid[4]),
        .vrf_data         (lane_vrf_data[319:256]),
        .vrf_credit       (lane_vrf_credit[4]),
        .tlb_req_valid    (lane_tlb_req_valid[4]),
        .tlb_req_vpn      (lane_tlb_req_vpn[179:144]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[4]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[4]),
        .stat_merge       (lane_stat_merge[4]),
        .scan_in          (scan_in[39:32]),
        .scan_out         (scan_out[39:32]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd4)
    );

    vagu_lane u_lane5 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[5]),
        .bist_start       (lane_bist_start[5]),
        .bist_done        (lane_bist_done[17:15]),
        .bist_fail        (lane_bist_fail[17:15]),
        .bist_diag        (lane_bist_diag[125:105]),
        .seq_valid        (lane_seq_valid[5]),
        .seq_data         (lane_seq_data[725:605]),
        .seq_credit       (lane_seq_credit[5]),
        .req_valid        (lane_req_valid[5]),
        .req_data         (lane_req_data[257:215]),
        .req_credit       (lane_req_credit[5]),
        .xbar_valid       (lane_xbar_valid[5]),
        .xbar_data        (lane_xbar_data[521:435]),
        .xbar_credit      (lane_xbar_credit[5]),
        .bank_valid       (lane_bank_valid[5]),
        .bank_data        (lane_bank_data[521:435]),
        .bank_credit      (lane_bank_credit[5]),
        .vrf_valid        (lane_vrf_valid[5]),
        .vrf_data         (lane_vrf_data[383:320]),
        .vrf_credit       (lane_vrf_credit[5]),
        .tlb_req_valid    (lane_tlb_req_valid[5]),
        .tlb_req_vpn      (lane_tlb_req_vpn[215:180]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[5]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[5]),
        .stat_merge       (lane_stat_merge[5]),
        .scan_in          (scan_in[47:40]),
        .scan_out         (scan_out[47:40]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd5)
    );

    vagu_lane u_lane6 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[6]),
        .bist_start       (lane_bist_start[6]),
        .bist_done        (lane_bist_done[20:18]),
        .bist_fail        (lane_bist_fail[20:18]),
        .bist_diag        (lane_bist_diag[146:126]),
        .seq_valid        (lane_seq_valid[6]),
        .seq_data         (lane_seq_data[846:726]),
        .seq_credit       (lane_seq_credit[6]),
        .req_valid        (lane_req_valid[6]),
        .req_data         (lane_req_data[300:258]),
        .req_credit       (lane_req_credit[6]),
        .xbar_valid       (lane_xbar_valid[6]),
        .xbar_data        (lane_xbar_data[608:522]),
        .xbar_credit      (lane_xbar_credit[6]),
        .bank_valid       (lane_bank_valid[6]),
        .bank_data        (lane_bank_data[608:522]),
        .bank_credit      (lane_bank_credit[6]),
        .vrf_valid        (lane_vrf_valid[6]),
        .vrf_data         (lane_vrf_data[447:384]),
        .vrf_credit       (lane_vrf_credit[6]),
        .tlb_req_valid    (lane_tlb_req_valid[6]),
        .tlb_req_vpn      (lane_tlb_req_vpn[251:216]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[6]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[6]),
        .stat_merge       (lane_stat_merge[6]),
        .scan_in          (scan_in[55:48]),
        .scan_out         (scan_out[55:48]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd6)
    );

    vagu_lane u_lane7 (
        .clk              (clk),
        .rst_n            (lane_rst_n),
        .bist_own         (lane_bist_own[7]),
        .bist_start       (lane_bist_start[7]),
        .bist_done        (lane_bist_done[23:21]),
        .bist_fail        (lane_bist_fail[23:21]),
        .bist_diag        (lane_bist_diag[167:147]),
        .seq_valid        (lane_seq_valid[7]),
        .seq_data         (lane_seq_data[967:847]),
        .seq_credit       (lane_seq_credit[7]),
        .req_valid        (lane_req_valid[7]),
        .req_data         (lane_req_data[343:301]),
        .req_credit       (lane_req_credit[7]),
        .xbar_valid       (lane_xbar_valid[7]),
        .xbar_data        (lane_xbar_data[695:609]),
        .xbar_credit      (lane_xbar_credit[7]),
        .bank_valid       (lane_bank_valid[7]),
        .bank_data        (lane_bank_data[695:609]),
        .bank_credit      (lane_bank_credit[7]),
        .vrf_valid        (lane_vrf_valid[7]),
        .vrf_data         (lane_vrf_data[511:448]),
        .vrf_credit       (lane_vrf_credit[7]),
        .tlb_req_valid    (lane_tlb_req_valid[7]),
        .tlb_req_vpn      (lane_tlb_req_vpn[287:252]),
        .tlb_rsp_valid    (lane_tlb_rsp_valid[7]),
        .tlb_rsp_ppn      (lane_tlb_rsp_ppn),
        .tlb_rsp_fault    (lane_tlb_rsp_fault),
        .tlb_rsp_large    (lane_tlb_rsp_large),
        .cfg_flush        (lane_cfg_flush),
        .cfg_hash_mode    (lane_cfg_hash_mode),
        .cfg_merge_enable (lane_cfg_merge_enable),
        .stat_tlb_miss    (lane_stat_tlb_miss[7]),
        .stat_merge       (lane_stat_merge[7]),
        .scan_in          (scan_in[63:56]),
        .scan_out         (scan_out[63:56]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_id          (3'd7)
    );

endmodule
