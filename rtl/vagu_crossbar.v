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
    // The group holds its pending slots and each slot's bank as a one-hot, so the bank flags are
    // formed from registers in the cycle that uses them and the coalescer's compare ends at the
    // pending bits alone.
    reg          group_valid;
    reg  [7:0]   pending;
    reg  [7:0]   marker_armed;             // last group, bank not yet shown to carry a request
    reg  [5:0]   group_tag;
    reg          group_store;
    reg  [1:0]   group_size;
    reg  [8:0]   group_number;
    reg          group_last;
    wire [37:0]  slot_line [0:7];
    wire [7:0]   slot_bank [0:7];
    wire [7:0]   slot_map [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            reg  [53:0] slot;
            wire [7:0]  bank_decoded;
            wire        slot_clock;

            vagu_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (merge_valid),
                .test_enable (scan_en),
                .gclk        (slot_clock)
            );

            assign bank_decoded = 8'd1 << merge_bank[3*s+2:3*s];

            always @(posedge slot_clock) begin
                slot <= {merge_map[8*s+7:8*s], bank_decoded, merge_line[38*s+37:38*s]};
            end

            assign slot_line[s] = slot[37:0];
            assign slot_bank[s] = slot[45:38];
            assign slot_map[s] = slot[53:46];
        end
    endgenerate

    // Pairs of slots in one bank, slot k below slot j at bit j*(j-1)/2+k.
    reg  [27:0]  bank_pair;
    wire [27:0]  bank_pair_next;
    wire         pair_clock;

    generate
        for (s = 1; s < 8; s = s + 1) begin : g_pair
            genvar lower;
            for (lower = 0; lower < s; lower = lower + 1) begin : g_lower
                assign bank_pair_next[s*(s-1)/2+lower] = merge_bank[3*s+2:3*s] == merge_bank[3*lower+2:3*lower];
            end
        end
    endgenerate

    vagu_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (merge_valid),
        .test_enable (scan_en),
        .gclk        (pair_clock)
    );

    always @(posedge pair_clock) begin
        bank_pair <= bank_pair_next;
    end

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
    reg  [7:0]   bank_present;
    reg  [7:0]   bank_multiple;
    reg  [7:0]   marker;

    // A slot leads its bank when no lower pending slot shares the bank, which the slot pairs tell
    // without a priority chain per bank.
    reg  [7:0]   slot_leads;

    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            slot_leads[k] = pending[k];
            for (m = 0; m < k; m = m + 1) begin
                if (pending[m] & bank_pair[k*(k-1)/2+m]) begin
                    slot_leads[k] = 1'b0;
                end
            end
        end
        for (b = 0; b < 8; b = b + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                candidate[b][k] = pending[k] & slot_bank[k][b];
                select[b][k] = slot_leads[k] & slot_bank[k][b];
            end
            bank_present[b] = candidate[b] != 8'd0;
            bank_multiple[b] = at_least_two(candidate[b]);
            marker[b] = marker_armed[b] & !bank_present[b];
            send[b] = group_valid & credit_ok[b] & (bank_present[b] | marker[b]);
        end
        for (k = 0; k < 8; k = k + 1) begin
            sent_slot[k] = 1'b0;
            for (b = 0; b < 8; b = b + 1) begin
                sent_slot[k] = sent_slot[k] | (select[b][k] & credit_ok[b]);
            end
        end
        pending_next = pending & ~sent_slot;
    end

    // GROUP DONE
    // Every bank in use sends its last slot or marker this cycle. Written from the slot pairs and
    // each slot's credit so that merge_ready, which ends the coalescer's cycle, stays shallow.
    reg  [7:0]   slot_blocked;
    reg          bank_conflict;
    reg          group_done;

    always @* begin
        bank_conflict = 1'b0;
        for (k = 1; k < 8; k = k + 1) begin
            for (m = 0; m < k; m = m + 1) begin
                bank_conflict = bank_conflict | (pending[k] & pending[m] & bank_pair[k*(k-1)/2+m]);
            end
        end
        for (k = 0; k < 8; k = k + 1) begin
            slot_blocked[k] = (slot_bank[k] & ~credit_ok) != 8'd0;
        end
        group_done = !bank_conflict & ((pending & slot_blocked) == 8'd0) & ((marker_armed & ~credit_ok) == 8'd0);
    end

    assign merge_ready = !group_valid | group_done;

    // A new group is taken only when the previous one is done or none is held, and then the
    // pending slots and armed markers of the old one are all zero. The load is therefore an OR
    // into the next state, and the late merge_valid gates the new bits alone.
    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
            pending <= 8'd0;
            marker_armed <= 8'd0;
        end else begin
            group_valid <= merge_valid | (group_valid & !group_done);
            pending <= pending_next | (merge_request & {8{merge_valid}});
            marker_armed <= (marker & ~credit_ok) | {8{merge_valid & merge_last}};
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
