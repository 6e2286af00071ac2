// Operation sequencer with lane broadcast, group issue and completion.
module vagu_sequencer (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          hold,

    input  wire          op_valid,
    output wire          op_ready,
    input  wire [120:0]  op_data,

    output wire          op_done_valid,
    input  wire          op_done_ready,
    output wire [23:0]   op_done_data,

    output wire [7:0]    lane_seq_valid,
    output wire [967:0]  lane_seq_data,    // lane l: [121l+120:121l]
    input  wire [7:0]    lane_seq_credit,

    output wire          group_valid,
    output wire [27:0]   group_data,       // mask, group, tag, store, size, last, first
    input  wire          group_credit,

    input  wire          record_valid,
    input  wire [14:0]   record_data,      // fault, cause, first faulting element
    input  wire          fault_seen,
    output wire          stop_clear,

    input  wire [7:0]    bank_end,

    output wire          idle,
    output wire          empty,
    output wire          fault_stop,
    output wire          stat_op_done,
    output wire          stat_fault
);

    localparam OP_CREDITS    = 4'd8;
    localparam GROUP_CREDITS = 5'd16;
    localparam DONE_DEPTH    = 32;
    localparam DONE_BITS     = 5;

    integer i;

    reg          op_ready_q;
    wire         accept;

    assign accept = op_valid & op_ready_q;

    // BROADCAST REGISTER
    reg          broadcast_valid;
    reg  [120:0] broadcast_data;
    wire         broadcast_clock;

    vagu_clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (broadcast_clock)
    );

    always @(posedge broadcast_clock) begin
        broadcast_data <= op_data[120:0];
    end

    always @(posedge clk) begin
        broadcast_valid <= !rst & accept;
    end

    // SPINE REPEATERS
    // One repeater per lane column feeds the facing pair (lanes c and c+4), so every lane sees
    // the operation after the same two top registers.
    reg  [3:0]   spine_valid;
    wire [483:0] spine_data;

    always @(posedge clk) begin
        spine_valid <= {4{!rst & broadcast_valid}};
    end

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_spine
            reg  [120:0] repeater_data;
            wire         repeater_clock;

            vagu_clock_gate u_repeater_gate (
                .clk         (clk),
                .enable      (broadcast_valid),
                .test_enable (scan_en),
                .gclk        (repeater_clock)
            );

            always @(posedge repeater_clock) begin
                repeater_data <= broadcast_data;
            end

            assign spine_data[121*c+120:121*c] = repeater_data;
        end
    endgenerate

    assign lane_seq_valid = {spine_valid, spine_valid};
    assign lane_seq_data  = {spine_data, spine_data};

    // OPERATION CREDITS
    reg  [7:0]   seq_credit_q;
    reg  [3:0]   op_credit [0:7];
    reg          op_credit_one;
    reg          op_credit_two;
    reg          op_credit_full;

    always @* begin
        op_credit_one = 1'b1;
        op_credit_two = 1'b1;
        op_credit_full = 1'b1;
        for (i = 0; i < 8; i = i + 1) begin
            op_credit_one = op_credit_one & ((op_credit[i] != 4'd0) | seq_credit_q[i]);
            op_credit_two = op_credit_two & ((op_credit[i] > 4'd1) | ((op_credit[i] == 4'd1) & seq_credit_q[i]));
            op_credit_full = op_credit_full & (op_credit[i] == OP_CREDITS);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            seq_credit_q <= 8'd0;
        end else begin
            seq_credit_q <= lane_seq_credit;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (rst) begin
                op_credit[i] <= OP_CREDITS;
            end else if (accept) begin
                op_credit[i] <= op_credit[i] + {3'd0, seq_credit_q[i]} - 4'd1;
            end else begin
                op_credit[i] <= op_credit[i] + {3'd0, seq_credit_q[i]};
            end
        end
    end

    // GROUP GENERATOR
    reg          generate_valid;
    reg  [12:0]  generate_remaining;
    reg  [8:0]   generate_group;
    reg  [5:0]   generate_tag;
    reg          generate_store;
    reg  [1:0]   generate_size;
    reg          generate_first;

    reg          pending_valid;
    reg  [12:0]  pending_length;
    reg  [5:0]   pending_tag;
    reg          pending_store;
    reg  [1:0]   pending_size;

    reg  [4:0]   group_credit_count;
    reg          group_credit_ok;
    reg          group_credit_full;

    wire         issue;
    wire         generate_last;
    wire         generate_free;
    wire         pending_valid_next;
    wire [7:0]   generate_mask;
    wire [4:0]   group_credit_next;

    assign issue = generate_valid & group_credit_ok;
    assign generate_last = generate_remaining <= 13'd8;
    assign generate_free = !generate_valid | (issue & generate_last);
    assign pending_valid_next = (accept | pending_valid) & !generate_free;

    // Lane l of the group is active while more than l elements remain.
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_mask
            assign generate_mask[l] = (generate_remaining[12:3] != 10'd0) | (generate_remaining[2:0] > l);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            generate_valid <= 1'b0;
            pending_valid <= 1'b0;
        end else begin
            generate_valid <= !generate_free | pending_valid | accept;
            pending_valid <= pending_valid_next;
        end
    end

    always @(posedge clk) begin
        if (generate_free & pending_valid) begin
            generate_remaining <= pending_length;
            generate_group <= 9'd0;
            generate_tag <= pending_tag;
            generate_store <= pending_store;
            generate_size <= pending_size;
            generate_first <= 1'b1;
        end else if (generate_free) begin
            generate_remaining <= op_data[108:96];
            generate_group <= 9'd0;
            generate_tag <= op_data[120:115];
            generate_store <= op_data[112];
            generate_size <= op_data[110:109];
            generate_first <= 1'b1;
        end else if (issue) begin
            generate_remaining <= generate_remaining - 13'd8;
            generate_group <= generate_group + 9'd1;
            generate_first <= 1'b0;
        end
    end

    // The pending operation is free whenever op_ready is high, so it is written in every such
    // cycle and op_valid never reaches these enables.
    always @(posedge clk) begin
        if (op_ready_q) begin
            pending_length <= op_data[108:96];
            pending_tag <= op_data[120:115];
            pending_store <= op_data[112];
            pending_size <= op_data[110:109];
        end
    end

    // GROUP DESCRIPTOR CREDITS
    assign group_credit_next = group_credit_count - {4'd0, issue} + {4'd0, group_credit};

    always @(posedge clk) begin
        if (rst) begin
            group_credit_count <= GROUP_CREDITS;
            group_credit_ok <= 1'b1;
            group_credit_full <= 1'b1;
        end else begin
            group_credit_count <= group_credit_next;
            group_credit_ok <= group_credit_next != 5'd0;
            group_credit_full <= group_credit_next == GROUP_CREDITS;
        end
    end

    // DESCRIPTOR REGISTER
    reg          group_valid_q;
    reg  [27:0]  group_data_q;

    always @(posedge clk) begin
        group_valid_q <= !rst & issue;
        group_data_q <= {generate_first, generate_last, generate_size, generate_store, generate_tag, generate_group, generate_mask};
    end

    assign group_valid = group_valid_q;
    assign group_data = group_data_q;

    // COMPLETION FIFO
    // The tail entry is free whenever op_ready is high, so its tag is written and its record flag
    // cleared in every such cycle, and op_valid never reaches these enables.
    reg  [5:0]   done_tag [0:DONE_DEPTH-1];
    reg  [14:0]  done_record [0:DONE_DEPTH-1];
    reg  [DONE_DEPTH-1:0] done_recorded;
    reg  [DONE_BITS-1:0] done_tail;
    reg  [DONE_BITS-1:0] done_head;
    reg  [DONE_BITS-1:0] record_pointer;
    reg  [DONE_BITS:0]   done_count;

    reg  [7:0]   bank_end_q;
    reg  [DONE_BITS:0]   end_count [0:7];
    reg          ends_complete;

    reg          done_valid_q;
    reg  [23:0]  done_data_q;

    wire         complete_ready;
    wire         complete;
    wire [DONE_BITS:0]   done_count_up;
    wire [DONE_BITS:0]   done_count_down;
    wire         room_complete;
    wire         room_accept;
    wire         room_idle;

    always @* begin
        ends_complete = 1'b1;
        for (i = 0; i < 8; i = i + 1) begin
            ends_complete = ends_complete & (end_count[i] != 0);
        end
    end

    // op_done_ready arrives late in the cycle. Everything that depends on a completion is
    // finished for both cases from registers, and the port only selects at the end.
    assign complete_ready = (done_count != 0) & done_recorded[done_head] & ends_complete;
    assign complete = complete_ready & (!done_valid_q | op_done_ready);

    assign done_count_up = done_count + 1'b1;
    assign done_count_down = done_count - 1'b1;
    assign room_complete = done_count <= DONE_DEPTH;
    assign room_accept = done_count < DONE_DEPTH - 1;
    assign room_idle = done_count < DONE_DEPTH;

    always @(posedge clk) begin
        if (op_ready_q) begin
            done_tag[done_tail] <= op_data[120:115];
        end
        if (record_valid) begin
            done_record[record_pointer] <= record_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done_recorded <= {DONE_DEPTH{1'b0}};
            done_tail <= {DONE_BITS{1'b0}};
            done_head <= {DONE_BITS{1'b0}};
            record_pointer <= {DONE_BITS{1'b0}};
            done_count <= {(DONE_BITS+1){1'b0}};
        end else begin
            if (op_ready_q) begin
                done_recorded[done_tail] <= 1'b0;
            end
            if (accept) begin
                done_tail <= done_tail + 1'b1;
            end
            if (record_valid) begin
                done_recorded[record_pointer] <= 1'b1;
                record_pointer <= record_pointer + 1'b1;
            end
            if (complete) begin
                done_head <= done_head + 1'b1;
            end
            if (accept) begin
                done_count <= complete ? done_count : done_count_up;
            end else begin
                done_count <= complete ? done_count_down : done_count;
            end
        end
    end

    // BANK END COUNTERS
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (rst) begin
                end_count[i] <= {(DONE_BITS+1){1'b0}};
            end else if (complete) begin
                end_count[i] <= end_count[i] + {{DONE_BITS{1'b0}}, bank_end_q[i]} - 1'b1;
            end else begin
                end_count[i] <= end_count[i] + {{DONE_BITS{1'b0}}, bank_end_q[i]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_end_q <= 8'd0;
        end else begin
            bank_end_q <= bank_end;
        end
    end

    // COMPLETION OUTPUT
    wire         done_clock;

    always @(posedge clk) begin
        if (rst) begin
            done_valid_q <= 1'b0;
        end else if (op_done_ready) begin
            done_valid_q <= complete_ready;
        end else begin
            done_valid_q <= done_valid_q | complete_ready;
        end
    end

    vagu_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gclk        (done_clock)
    );

    always @(posedge done_clock) begin
        done_data_q <= {3'd0, done_record[done_head][14:3], done_record[done_head][2:1], done_record[done_head][0], done_tag[done_head]};
    end

    assign op_done_valid = done_valid_q;
    assign op_done_data = done_data_q;

    // FAULT STOP
    reg          fault_stop_q;
    reg          stop_clear_q;
    wire         stop_release;
    wire         fault_stop_next;

    assign stop_release = fault_stop_q & (done_count == 0) & !done_valid_q;
    assign fault_stop_next = fault_seen | (fault_stop_q & !stop_release);

    always @(posedge clk) begin
        if (rst) begin
            fault_stop_q <= 1'b0;
            stop_clear_q <= 1'b0;
        end else begin
            fault_stop_q <= fault_stop_next;
            stop_clear_q <= stop_release & !fault_seen;
        end
    end

    assign fault_stop = fault_stop_q;
    assign stop_clear = stop_clear_q;

    // OPERATION READY
    // Hold closes the port one cycle ahead of a reset or a memory BIST decision, so that nothing is
    // taken in the cycle the reset arrives. The four cases of acceptance and completion are
    // finished apart, so that op_valid and op_done_ready only select.
    wire         ready_common;
    wire         ready_accept;
    wire         ready_idle;

    assign ready_common = !fault_stop_next & !hold;
    assign ready_accept = ready_common & op_credit_two & generate_free;
    assign ready_idle = ready_common & op_credit_one & !(pending_valid & !generate_free);

    always @(posedge clk) begin
        if (rst) begin
            op_ready_q <= 1'b0;
        end else if (accept) begin
            op_ready_q <= ready_accept & (complete ? room_complete : room_accept);
        end else begin
            op_ready_q <= ready_idle & (complete ? room_complete : room_idle);
        end
    end

    assign op_ready = op_ready_q;

    // STATUS
    reg          stat_op_done_q;
    reg          stat_fault_q;
    reg          idle_q;
    reg          empty_q;

    always @(posedge clk) begin
        if (rst) begin
            stat_op_done_q <= 1'b0;
            stat_fault_q <= 1'b0;
            idle_q <= 1'b1;
            empty_q <= 1'b1;
        end else begin
            stat_op_done_q <= done_valid_q & op_done_ready;
            stat_fault_q <= done_valid_q & op_done_ready & done_data_q[6];
            idle_q <= (done_count == 0) & !accept & (!done_valid_q | op_done_ready);
            empty_q <= (done_count == 0) & !done_valid_q & op_credit_full & group_credit_full & !broadcast_valid & (spine_valid == 4'd0);
        end
    end

    assign idle = idle_q;
    assign empty = empty_q;
    assign stat_op_done = stat_op_done_q;
    assign stat_fault = stat_fault_q;

endmodule
