// Memory BIST start, macro ownership and result collection for all 24 macros.
module vagu_mbist_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         trst_sync_n,
    input  wire         start_level,
    input  wire         datapath_idle,
    output reg          bist_request,
    output reg          bist_own,
    output reg          bist_start,
    input  wire [23:0]  lane_done,
    input  wire [23:0]  lane_fail,
    input  wire [167:0] lane_diag,
    input  wire [4:0]   diag_select,
    output reg          done_all,
    output reg  [49:0]  status,
    output reg  [6:0]   diag_addr
);

    // The lanes keep their done bits from the last run until their start arrives. The start passes two
    // top stages and the lane's input register, and done clears one cycle later, four cycles after
    // bist_start. Done is ignored for this many cycles after a start.
    localparam [3:0] DONE_GUARD_CYCLES = 4'd15;

    // The request closes the operation and index ports through their ready registers. An operation
    // taken in the last open cycle clears datapath_idle three cycles later (sequencer count, empty flag,
    // idle register), so the decision after six cycles sees it with two to spare.
    localparam [2:0] DECISION_CYCLES = 3'd6;

    wire rst;

    assign rst = ~rst_n | ~trst_sync_n;

    // START REQUEST
    wire start_level_sync;
    reg  start_level_seen;
    wire start_request;

    vagu_sync2 u_start_sync (
        .clk (clk),
        .d   (start_level),
        .q   (start_level_sync)
    );

    // Only a rising level asks for a run, so trst_n, which can only clear the level, never starts one.
    always @(posedge clk) begin
        start_level_seen <= start_level_sync;
    end

    assign start_request = start_level_sync & ~start_level_seen;

    // DECISION
    reg [2:0] request_count;
    wire      decide;

    assign decide = bist_request & (request_count == 3'd0);

    // A request that arrives while a decision is pending belongs to it.
    always @(posedge clk) begin
        if (rst) begin
            bist_request  <= 1'b0;
            request_count <= 3'd0;
        end else if (start_request & ~bist_own & ~bist_request) begin
            bist_request  <= 1'b1;
            request_count <= DECISION_CYCLES - 3'd1;
        end else if (decide) begin
            bist_request  <= 1'b0;
        end else if (bist_request) begin
            request_count <= request_count - 3'd1;
        end
    end

    // OWNERSHIP
    reg       refused;
    reg [3:0] guard_count;
    wire      start_accept;
    wire      start_refused;
    wire      all_done;

    assign start_accept  = decide & datapath_idle;
    assign start_refused = (decide & ~datapath_idle) | (start_request & bist_own);
    assign all_done      = bist_own & (guard_count == 4'd0) & (&lane_done);

    // A start while a run is active is refused and leaves that run going.
    always @(posedge clk) begin
        if (rst) begin
            bist_own    <= 1'b0;
            bist_start  <= 1'b0;
            refused     <= 1'b0;
            guard_count <= 4'd0;
            done_all    <= 1'b1;
        end else begin
            bist_start <= start_accept;
            if (start_accept) begin
                bist_own    <= 1'b1;
                refused     <= 1'b0;
                guard_count <= DONE_GUARD_CYCLES;
                done_all    <= 1'b0;
            end else begin
                if (start_refused)
                    refused <= 1'b1;
                if (guard_count != 4'd0)
                    guard_count <= guard_count - 4'd1;
                if (all_done) begin
                    bist_own <= 1'b0;
                    done_all <= 1'b1;
                end
            end
        end
    end

    // STATUS
    always @(posedge clk) begin
        if (rst)
            status <= 50'd0;
        else
            status <= {bist_own, refused, lane_fail, lane_done};
    end

    // DIAGNOSTIC ADDRESS
    // The select is static when read. Each bit passes its own synchronizer, and a change settles
    // here within a few cycles, long before the next capture two and a half test clock periods later.
    wire [4:0] diag_select_held;

    genvar select_bit;

    generate
        for (select_bit = 0; select_bit < 5; select_bit = select_bit + 1) begin : g_select_sync
            vagu_sync2 u_select_sync (
                .clk (clk),
                .d   (diag_select[select_bit]),
                .q   (diag_select_held[select_bit])
            );
        end
    endgenerate

    reg [6:0] diag_selected;

    integer macro;

    always @(*) begin
        diag_selected = 7'd0;
        for (macro = 0; macro < 24; macro = macro + 1) begin
            if (diag_select_held == macro[4:0])
                diag_selected = diag_selected | lane_diag[7 * macro +: 7];
        end
    end

    always @(posedge clk) begin
        if (rst)
            diag_addr <= 7'd0;
        else
            diag_addr <= diag_selected;
    end

endmodule
