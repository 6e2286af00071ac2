// Crossbar that steers coalesced requests to the bank queues of their owning lanes.
module vagu_crossbar (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          merge_valid,
    output wire          merge_ready,
    input  wire [7:0]    merge_request,
    input  wire [303:0]  merge_line,
    input  wire [23:0]   merge_bank,
    input  wire [63:0]   merge_map,
    input  wire [5:0]    merge_tag,
    input  wire          merge_store,
    input  wire [1:0]    merge_size,
    input  wire [8:0]    merge_group,
    input  wire          merge_last,

    output wire [7:0]    xbar_valid,
    output wire [695:0]  xbar_data,        // bank b: [87b+86:87b]
    input  wire [7:0]    xbar_credit,

    output wire          empty
);

    localparam QUEUE_CREDITS = 8'd128;

    integer b;
    integer k;
    integer m;

    // GROUP REGISTER
    reg          group_valid;
    reg  [7:0]   pending;
    reg  [7:0]   marker;
    reg  [7:0]   bank_present;
    reg  [7:0]   bank_multiple;
    reg  [5:0]   group_tag;
    reg          group_store;
    reg  [1:0]   group_size;
    reg  [8:0]   group_number;
    reg          group_last;
    wire [37:0]  slot_line [0:7];
    wire [2:0]   slot_bank [0:7];
    wire [7:0]   slot_map [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            reg  [48:0] slot;
            wire        slot_clock;

            vagu_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (merge_valid),
                .test_enable (scan_en),
                .gclk        (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot <= {merge_map[8*s+7:8*s], merge_bank[3*s+2:3*s], merge_line[38*s+37:38*s]};
            end

            assign slot_line[s] = slot[37:0];
            assign slot_bank[s] = slot[40:38];
            assign slot_map[s] = slot[48:41];
        end
    endgenerate

    always @(posedge clk) begin
        if (merge_valid) begin
            group_tag <= merge_tag;
            group_store <= merge_store;
            group_size <= merge_size;
            group_number <= merge_group;
            group_last <= merge_last;
        end
    end

    // BANK CREDITS
    reg  [7:0]   credit_q;
    reg  [7:0]   credit_count [0:7];
    reg  [7:0]   credit_ok;
    reg  [7:0]   credit_full;

    // Two or more of eight, as a tree of halves.
    function at_least_two;
        input [7:0] hit;
        reg         low_two;
        reg         high_two;
        begin
            low_two = (hit[0] & hit[1]) | (hit[2] & hit[3]) | ((hit[0] | hit[1]) & (hit[2] | hit[3]));
            high_two = (hit[4] & hit[5]) | (hit[6] & hit[7]) | ((hit[4] | hit[5]) & (hit[6] | hit[7]));
            at_least_two = low_two | high_two | ((hit[3:0] != 4'd0) & (hit[7:4] != 4'd0));
        end
    endfunction

    // PER-BANK SELECT
    // The lowest waiting slot of each bank goes this cycle. A bank with two or more waiting
    // slots holds the group for another cycle.
    reg  [7:0]   candidate [0:7];
    reg  [7:0]   select [0:7];
    reg  [7:0]   send;
    reg  [7:0]   sent_slot;
    reg  [7:0]   pending_next;
    reg  [7:0]   present_next;
    reg  [7:0]   multiple_next;
    reg  [7:0]   load_present;
    reg  [7:0]   load_multiple;
    reg  [7:0]   load_hit [0:7];
    reg  [7:0]   next_hit [0:7];
    reg  [7:0]   seen;
    reg          group_done;

    always @* begin
        for (b = 0; b < 8; b = b + 1) begin
            seen[b] = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                candidate[b][k] = pending[k] & (slot_bank[k] == b[2:0]);
                select[b][k] = candidate[b][k] & !seen[b];
                seen[b] = seen[b] | candidate[b][k];
            end
            send[b] = group_valid & credit_ok[b] & (bank_present[b] | marker[b]);
        end
        for (k = 0; k < 8; k = k + 1) begin
            sent_slot[k] = 1'b0;
            for (b = 0; b < 8; b = b + 1) begin
                sent_slot[k] = sent_slot[k] | (select[b][k] & credit_ok[b]);
            end
        end
        pending_next = pending & ~sent_slot;

        // Bank present and bank multiple are formed as flat sums of pairs rather than a chain
        // over the slots, because the load terms end the coalescer's compare cycle.
        for (b = 0; b < 8; b = b + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                next_hit[b][k] = pending_next[k] & (slot_bank[k] == b[2:0]);
                load_hit[b][k] = merge_request[k] & (merge_bank[3*k+:3] == b[2:0]);
            end
            present_next[b] = next_hit[b] != 8'd0;
            load_present[b] = load_hit[b] != 8'd0;
            multiple_next[b] = at_least_two(next_hit[b]);
            load_multiple[b] = at_least_two(load_hit[b]);
        end
        group_done = 1'b1;
        for (b = 0; b < 8; b = b + 1) begin
            if ((bank_present[b] | marker[b]) & !(credit_ok[b] & !bank_multiple[b])) begin
                group_done = 1'b0;
            end
        end
    end

    assign merge_ready = !group_valid | group_done;

    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
            pending <= 8'd0;
            marker <= 8'd0;
            bank_present <= 8'd0;
            bank_multiple <= 8'd0;
        end else if (merge_valid) begin
            group_valid <= 1'b1;
            pending <= merge_request;
            marker <= merge_last ? ~load_present : 8'd0;
            bank_present <= load_present;
            bank_multiple <= load_multiple;
        end else if (group_valid) begin
            group_valid <= !group_done;
            pending <= pending_next;
            marker <= marker & ~credit_ok;
            bank_present <= present_next;
            bank_multiple <= multiple_next;
        end
    end

    // OUTPUT REGISTERS
    reg  [7:0]   out_valid;
    reg  [86:0]  out_data [0:7];
    reg  [37:0]  select_line [0:7];
    reg  [7:0]   select_map [0:7];
    reg  [31:0]  placed_map [0:7];

    always @* begin
        for (b = 0; b < 8; b = b + 1) begin
            select_line[b] = 38'd0;
            select_map[b] = 8'd0;
            for (k = 0; k < 8; k = k + 1) begin
                if (select[b][k]) begin
                    select_line[b] = select_line[b] | slot_line[k];
                    select_map[b] = select_map[b] | slot_map[k];
                end
            end
            placed_map[b] = 32'd0;
            for (m = 0; m < 4; m = m + 1) begin
                if (group_number[1:0] == m[1:0]) begin
                    placed_map[b][8*m+:8] = select_map[b];
                end
            end
        end
    end

    // A request carries last when it is the final one of the operation's last group for its
    // bank. A bank with no request there gets an end marker (empty map) instead.
    always @(posedge clk) begin
        for (b = 0; b < 8; b = b + 1) begin
            if (rst) begin
                out_valid[b] <= 1'b0;
            end else begin
                out_valid[b] <= send[b];
            end
            out_data[b] <= {group_last & !bank_multiple[b], placed_map[b], group_number[8:2], group_size, group_store, group_tag, select_line[b]};
        end
    end

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_out
            assign xbar_data[87*s+86:87*s] = out_data[s];
        end
    endgenerate

    assign xbar_valid = out_valid;

    // CREDIT COUNT
    // Both outcomes of a send are counted ahead, and send only selects.
    reg  [7:0]   credit_hold [0:7];
    reg  [7:0]   credit_spent [0:7];

    always @* begin
        for (b = 0; b < 8; b = b + 1) begin
            credit_hold[b] = credit_count[b] + {7'd0, credit_q[b]};
            credit_spent[b] = credit_hold[b] - 8'd1;
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 8; b = b + 1) begin
            if (rst) begin
                credit_q[b] <= 1'b0;
                credit_count[b] <= QUEUE_CREDITS;
                credit_ok[b] <= 1'b1;
                credit_full[b] <= 1'b1;
            end else if (send[b]) begin
                credit_q[b] <= xbar_credit[b];
                credit_count[b] <= credit_spent[b];
                credit_ok[b] <= credit_spent[b] != 8'd0;
                credit_full[b] <= credit_spent[b] == QUEUE_CREDITS;
            end else begin
                credit_q[b] <= xbar_credit[b];
                credit_count[b] <= credit_hold[b];
                credit_ok[b] <= credit_hold[b] != 8'd0;
                credit_full[b] <= credit_hold[b] == QUEUE_CREDITS;
            end
        end
    end

    assign empty = !group_valid & (out_valid == 8'd0) & (credit_full == 8'hff) & (credit_q == 8'd0);

endmodule
