// Refill arbiter between the lane micro-TLBs and the second-level TLB.
module vagu_tlb_arbiter (
    input  wire          clk,
    input  wire          rst_n,            // rst_n alone, not BIST
    input  wire          rst,
    input  wire          scan_en,
    input  wire          flush,
    input  wire          hold,

    input  wire [7:0]    lane_req_valid,
    input  wire [287:0]  lane_req_vpn,     // lane l: [36l+35:36l]
    output wire [7:0]    lane_rsp_valid,
    output wire [31:0]   lane_rsp_ppn,
    output wire          lane_rsp_fault,
    output wire          lane_rsp_large,
    output wire          lane_flush,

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
    input  wire          tlb_rsp_sync
);

    integer i;

    // LANE REQUESTS
    reg  [7:0]   request_valid;
    reg  [7:0]   request_sent;
    reg  [7:0]   generation;
    wire [35:0]  request_vpn [0:7];

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            reg  [35:0] vpn;
            wire        vpn_clock;

            vagu_clock_gate u_vpn_gate (
                .clk         (clk),
                .enable      (lane_req_valid[l]),
                .test_enable (scan_en),
                .gclk        (vpn_clock)
            );

            always @(posedge vpn_clock) begin
                vpn <= lane_req_vpn[36*l+35:36*l];
            end

            assign request_vpn[l] = vpn;
        end
    endgenerate

    // BARRIER
    // Set at reset release and by every flush, and cleared by the acknowledge of the one sync
    // outstanding, which the second-level TLB returns after every earlier response. That TLB
    // cancels a sync only on rst_n, so the outstanding flag is set by the transfer and survives
    // BIST. A sync still outstanding when BIST ends serves the new barrier, and no second one
    // is sent. An acknowledge with no sync outstanding is dropped.
    reg          barrier;
    reg          sync_sent;
    reg          sync_outstanding;

    // ROUND ROBIN
    // The lanes after the last one served are held as a mask, and the pick is a one-hot: the
    // lowest eligible lane above the last, else the lowest eligible lane.
    reg  [7:1]   priority_mask;
    wire [7:0]   eligible;
    wire [7:0]   eligible_above;
    wire [7:0]   first_above;
    wire [7:0]   first_any;
    wire [7:0]   pick;
    wire         pick_valid;
    wire [2:0]   pick_lane;
    wire         pick_generation;
    reg  [35:0]  pick_vpn;

    // Lowest set bit of a lane vector.
    function [7:0] lowest;
        input [7:0] lanes;
        reg   [7:0] below;
        integer     bit_index;
        begin
            below[0] = 1'b0;
            for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1)
                below[bit_index] = (lanes & ((8'd1 << bit_index) - 8'd1)) != 8'd0;
            lowest = lanes & ~below;
        end
    endfunction

    assign eligible = request_valid & ~request_sent;
    assign eligible_above = eligible & {priority_mask, 1'b0};
    assign first_above = lowest(eligible_above);
    assign first_any = lowest(eligible);
    assign pick = (eligible_above != 8'd0) ? first_above : first_any;
    assign pick_valid = eligible != 8'd0;
    assign pick_lane[0] = pick[1] | pick[3] | pick[5] | pick[7];
    assign pick_lane[1] = pick[2] | pick[3] | pick[6] | pick[7];
    assign pick_lane[2] = pick[4] | pick[5] | pick[6] | pick[7];
    assign pick_generation = (generation & pick) != 8'd0;

    always @* begin
        pick_vpn = 36'd0;
        for (i = 0; i < 8; i = i + 1) begin
            pick_vpn = pick_vpn | (request_vpn[i] & {36{pick[i]}});
        end
    end

    // REQUEST REGISTER
    // What goes out next is settled without tlb_req_ready, which arrives late and only allows the
    // load.
    reg          out_valid;
    reg  [35:0]  out_vpn;
    reg  [3:0]   out_tag;
    reg          out_sync;
    wire         out_free;
    wire         sync_wanted;
    wire         lane_wanted;
    wire         send_sync;
    wire         send_lane;

    assign out_free = !out_valid | tlb_req_ready;
    assign sync_wanted = barrier & !sync_sent;
    assign lane_wanted = !barrier & !flush & pick_valid;
    assign send_sync = out_free & sync_wanted;
    assign send_lane = out_free & lane_wanted;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= sync_wanted | lane_wanted;
        end
    end

    always @(posedge clk) begin
        if (out_free & (sync_wanted | lane_wanted)) begin
            out_vpn <= pick_vpn & {36{!sync_wanted}};
            out_tag <= {pick_generation, pick_lane} & {4{!sync_wanted}};
            out_sync <= sync_wanted;
        end
    end

    // RESPONSE REGISTER
    reg          ready_q;
    reg          response_valid;
    reg  [3:0]   response_tag;
    reg  [31:0]  response_ppn;
    reg          response_fault;
    reg          response_large;
    reg          response_sync;
    wire [2:0]   response_lane;
    wire         response_match;
    wire         sync_ack;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            ready_q <= !hold;
            response_valid <= tlb_rsp_valid & ready_q;
        end
    end

    always @(posedge clk) begin
        if (tlb_rsp_valid & ready_q) begin
            response_tag <= tlb_rsp_tag;
            response_ppn <= tlb_rsp_ppn;
            response_fault <= tlb_rsp_fault;
            response_large <= tlb_rsp_large;
            response_sync <= tlb_rsp_sync;
        end
    end

    // A response taken in the flush cycle is dropped, so that every forwarded response reaches
    // its lane at least one cycle ahead of the lane's own flush.
    assign response_lane = response_tag[2:0];
    assign response_match = response_valid & !response_sync & !barrier & !flush &
                            request_valid[response_lane] & request_sent[response_lane] &
                            (generation[response_lane] == response_tag[3]);
    assign sync_ack = response_valid & response_sync & sync_outstanding;

    // SYNC OUTSTANDING
    always @(posedge clk) begin
        if (!rst_n) begin
            sync_outstanding <= 1'b0;
        end else if (out_valid & out_sync & tlb_req_ready) begin
            sync_outstanding <= 1'b1;
        end else if (sync_ack) begin
            sync_outstanding <= 1'b0;
        end
    end

    // REQUEST STATE
    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 8'd0;
            request_sent <= 8'd0;
            generation <= 8'd0;
            barrier <= 1'b1;
            sync_sent <= sync_outstanding;
            priority_mask <= 7'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (lane_req_valid[i]) begin
                    request_valid[i] <= 1'b1;
                    request_sent[i] <= 1'b0;
                end else if (response_match & (response_lane == i[2:0])) begin
                    request_valid[i] <= 1'b0;
                    request_sent[i] <= 1'b0;
                end else if (flush) begin
                    request_sent[i] <= 1'b0;
                end else if (send_lane & pick[i]) begin
                    request_sent[i] <= 1'b1;
                end
            end
            if (flush) begin
                generation <= ~generation;
            end
            if (send_lane) begin
                for (i = 1; i < 8; i = i + 1) begin
                    priority_mask[i] <= (pick & ((8'd1 << i) - 8'd1)) != 8'd0;
                end
            end
            if (flush & !barrier) begin
                barrier <= 1'b1;
                sync_sent <= 1'b0;
            end else if (sync_ack) begin
                barrier <= 1'b0;
            end else if (send_sync) begin
                sync_sent <= 1'b1;
            end
        end
    end

    // LANE RESPONSE AND FLUSH
    reg  [7:0]   lane_valid_q;
    reg  [31:0]  lane_ppn_q;
    reg          lane_fault_q;
    reg          lane_large_q;
    reg          lane_flush_q;

    always @(posedge clk) begin
        if (rst) begin
            lane_valid_q <= 8'd0;
            lane_flush_q <= 1'b0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                lane_valid_q[i] <= response_match & (response_lane == i[2:0]);
            end
            lane_flush_q <= flush;
        end
    end

    always @(posedge clk) begin
        if (response_match) begin
            lane_ppn_q <= response_ppn;
            lane_fault_q <= response_fault;
            lane_large_q <= response_large;
        end
    end

    assign lane_rsp_valid = lane_valid_q;
    assign lane_rsp_ppn = lane_ppn_q;
    assign lane_rsp_fault = lane_fault_q;
    assign lane_rsp_large = lane_large_q;
    assign lane_flush = lane_flush_q;

    assign tlb_req_valid = out_valid;
    assign tlb_req_vpn = out_vpn;
    assign tlb_req_tag = out_tag;
    assign tlb_req_sync = out_sync;
    assign tlb_rsp_ready = ready_q;

endmodule
