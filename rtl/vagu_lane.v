// Lane partition: operation FIFO, address generation, micro-TLB, index buffer and bank queue.
module vagu_lane #(
    parameter TLB_ENTRIES = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_own,
    input  wire         bist_start,
    output wire [2:0]   bist_done,
    output wire [2:0]   bist_fail,
    output wire [20:0]  bist_diag,
    input  wire         seq_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [120:0] seq_data,        // store bit and tag are not used in the lane
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         seq_credit,
    output reg          req_valid,
    output reg  [42:0]  req_data,
    input  wire         req_credit,
    input  wire         xbar_valid,
    input  wire [86:0]  xbar_data,
    output wire         xbar_credit,
    output wire         bank_valid,
    output wire [86:0]  bank_data,
    input  wire         bank_credit,
    input  wire         vrf_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  vrf_data,        // index bits 63 to 48 never reach an address
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         vrf_credit,
    output wire         tlb_req_valid,
    output wire [35:0]  tlb_req_vpn,
    input  wire         tlb_rsp_valid,
    input  wire [31:0]  tlb_rsp_ppn,
    input  wire         tlb_rsp_fault,
    input  wire         tlb_rsp_large,
    input  wire         cfg_flush,
    input  wire         cfg_hash_mode,
    input  wire         cfg_merge_enable,
    output wire         stat_tlb_miss,
    output wire         stat_merge,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,         // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   lane_id
);

    localparam [3:0] REQ_CREDITS = 4'd8;

    // RESETS
    // BIST ownership holds the datapath in reset but leaves the BIST engine running.
    reg  rst_n_registered;
    reg  bist_own_registered;
    wire bist_abort;
    wire bist_reset;
    wire lane_reset;
    wire datapath_reset;

    always @(posedge clk) begin
        rst_n_registered    <= rst_n;
        bist_own_registered <= bist_own;
    end

    assign lane_reset     = ~rst_n_registered;
    assign datapath_reset = lane_reset | bist_own_registered;

    // STATIC INPUTS
    reg [2:0] lane_number;
    reg       hash_mode;
    reg       merge_enable;
    reg       bist_start_registered;

    always @(posedge clk) begin
        lane_number           <= lane_id;
        hash_mode             <= cfg_hash_mode;
        merge_enable          <= cfg_merge_enable;
        bist_start_registered <= bist_start;
    end

    // OPERATION FIFO
    wire        head_valid;
    wire [47:0] head_base;
    wire [47:0] head_stride;
    wire [8:0]  head_last_index;
    wire        head_single;
    wire [1:0]  head_size;
    wire        head_indexed;
    wire [1:0]  head_scale;
    wire        pop;

    vagu_op_fifo u_op_fifo (
        .clk             (clk),
        .rst             (datapath_reset),
        .scan_en         (scan_en),
        .lane_id         (lane_number),
        .seq_valid       (seq_valid),
        .seq_base        (seq_data[47:0]),
        .seq_stride      (seq_data[95:48]),
        .seq_length      (seq_data[108:96]),
        .seq_size        (seq_data[110:109]),
        .seq_indexed     (seq_data[111]),
        .seq_scale       (seq_data[114:113]),
        .seq_credit      (seq_credit),
        .head_valid      (head_valid),
        .head_base       (head_base),
        .head_stride     (head_stride),
        .head_last_index (head_last_index),
        .head_single     (head_single),
        .head_size       (head_size),
        .head_indexed    (head_indexed),
        .head_scale      (head_scale),
        .pop             (pop)
    );

    // INDEX BUFFER
    wire        index_available;
    wire        index_read;
    wire [47:0] index_data;
    wire        bist_sel;
    wire        ib_ren;
    wire        ib_wen;
    wire [5:0]  ib_raddr;
    wire [5:0]  ib_waddr;
    wire [63:0] ib_wdata;
    wire [63:0] ib_rdata;

    vagu_index_buffer u_index_buffer (
        .clk        (clk),
        .rst        (datapath_reset),
        .vrf_valid  (vrf_valid),
        .vrf_data   (vrf_data[47:0]),
        .vrf_credit (vrf_credit),
        .available  (index_available),
        .read       (index_read),
        .read_data  (index_data),
        .bist_sel   (bist_sel),
        .bist_ren   (ib_ren),
        .bist_raddr (ib_raddr),
        .bist_wen   (ib_wen),
        .bist_waddr (ib_waddr),
        .bist_wdata (ib_wdata),
        .bist_rdata (ib_rdata)
    );

    // ADDRESS GENERATION
    // Every stage from the multiply register to the match register moves only on advance, which
    // stops for a TLB miss or when the coalescer has no room.
    wire        advance;
    wire        address_valid;
    wire [47:6] address;
    wire        address_misaligned;

    vagu_agen u_agen (
        .clk                (clk),
        .rst                (datapath_reset),
        .scan_en            (scan_en),
        .lane_id            (lane_number),
        .advance            (advance),
        .head_valid         (head_valid),
        .head_base          (head_base),
        .head_stride        (head_stride),
        .head_last_index    (head_last_index),
        .head_single        (head_single),
        .head_size          (head_size),
        .head_indexed       (head_indexed),
        .head_scale         (head_scale),
        .pop                (pop),
        .index_available    (index_available),
        .index_read         (index_read),
        .index_data         (index_data),
        .address_valid      (address_valid),
        .address            (address),
        .address_misaligned (address_misaligned)
    );

    // MICRO-TLB
    wire        match_valid;
    wire        miss;
    wire [37:0] line;
    wire        match_misaligned;
    wire        match_fault;

    vagu_utlb #(
        .TLB_ENTRIES (TLB_ENTRIES)
    ) u_utlb (
        .clk                (clk),
        .rst                (datapath_reset),
        .scan_en            (scan_en),
        .advance            (advance),
        .address_valid      (address_valid),
        .address            (address),
        .address_misaligned (address_misaligned),
        .match_valid        (match_valid),
        .miss               (miss),
        .line               (line),
        .match_misaligned   (match_misaligned),
        .match_fault        (match_fault),
        .flush              (cfg_flush),
        .tlb_req_valid      (tlb_req_valid),
        .tlb_req_vpn        (tlb_req_vpn),
        .tlb_rsp_valid      (tlb_rsp_valid),
        .tlb_rsp_ppn        (tlb_rsp_ppn),
        .tlb_rsp_fault      (tlb_rsp_fault),
        .tlb_rsp_large      (tlb_rsp_large),
        .stat_tlb_miss      (stat_tlb_miss)
    );

    // BANK HASH
    wire [2:0] bank;

    vagu_bank_hash u_bank_hash (
        .line      (line),
        .hash_mode (hash_mode),
        .bank      (bank)
    );

    // COALESCER CREDITS
    reg        req_credit_registered;
    reg  [3:0] req_credits;
    reg        credit_available;
    reg  [3:0] req_credits_next;
    wire       send;

    assign advance = ~(match_valid & (miss | ~credit_available));
    assign send    = advance & match_valid;

    always @(*) begin
        req_credits_next = req_credits;
        if (send & ~req_credit_registered)
            req_credits_next = req_credits - 4'd1;
        else if (~send & req_credit_registered)
            req_credits_next = req_credits + 4'd1;
    end

    always @(posedge clk) begin
        if (datapath_reset) begin
            req_credit_registered <= 1'b0;
            req_credits           <= REQ_CREDITS;
            credit_available      <= 1'b1;
        end else begin
            req_credit_registered <= req_credit;
            req_credits           <= req_credits_next;
            credit_available      <= (req_credits_next != 4'd0);
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (datapath_reset)
            req_valid <= 1'b0;
        else
            req_valid <= send;
    end

    always @(posedge clk) begin
        if (send)
            req_data <= {match_fault, match_misaligned | match_fault, bank, line};
    end

    // BANK QUEUE
    wire        q_ren;
    wire        q_wen;
    wire [6:0]  q_raddr;
    wire [6:0]  q_waddr;
    wire [63:0] q_wdata;
    wire [63:0] q_rdata_low;
    wire [63:0] q_rdata_high;

    vagu_queue u_queue (
        .clk              (clk),
        .rst              (datapath_reset),
        .scan_en          (scan_en),
        .cfg_merge_enable (merge_enable),
        .in_valid         (xbar_valid),
        .in_data          (xbar_data),
        .in_credit        (xbar_credit),
        .out_valid        (bank_valid),
        .out_data         (bank_data),
        .out_credit       (bank_credit),
        .stat_merge       (stat_merge),
        .bist_sel         (bist_sel),
        .bist_ren         (q_ren),
        .bist_raddr       (q_raddr),
        .bist_wen         (q_wen),
        .bist_waddr       (q_waddr),
        .bist_wdata       (q_wdata),
        .bist_rdata_low   (q_rdata_low),
        .bist_rdata_high  (q_rdata_high)
    );

    // MEMORY BIST
    // Ownership taken away while the March runs (trst_n abort) stops the engine, so that no March
    // access reaches the macros once the datapath runs again.
    assign bist_abort = bist_sel & ~bist_own_registered;
    assign bist_reset = lane_reset | bist_abort;

    vagu_lane_mbist u_mbist (
        .clk          (clk),
        .rst          (bist_reset),
        .start        (bist_start_registered),
        .bist_sel     (bist_sel),
        .ib_ren       (ib_ren),
        .ib_wen       (ib_wen),
        .ib_raddr     (ib_raddr),
        .ib_waddr     (ib_waddr),
        .ib_wdata     (ib_wdata),
        .ib_rdata     (ib_rdata),
        .q_ren        (q_ren),
        .q_wen        (q_wen),
        .q_raddr      (q_raddr),
        .q_waddr      (q_waddr),
        .q_wdata      (q_wdata),
        .q_rdata_low  (q_rdata_low),
        .q_rdata_high (q_rdata_high),
        .done         (bist_done),
        .fail         (bist_fail),
        .diag         (bist_diag)
    );

    // SCAN
    assign scan_out = 8'd0;

endmodule
