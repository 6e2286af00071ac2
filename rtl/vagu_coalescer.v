// Cross-lane coalescer that merges one group of eight element lines a cycle.
module vagu_coalescer (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire [7:0]    lane_req_valid,
    input  wire [343:0]  lane_req_data,    // lane l: [43l+42:43l]
    output wire [7:0]    lane_req_credit,

    input  wire          group_valid,
    input  wire [27:0]   group_data,
    output wire          group_credit,

    input  wire          stop_clear,
    output wire          record_valid,
    output wire [14:0]   record_data,
    output wire          fault_seen,

    output wire          merge_valid,
    input  wire          merge_ready,
    output wire [7:0]    merge_request,
    output wire [303:0]  merge_line,       // slot k: [38k+37:38k]
    output wire [23:0]   merge_bank,
    output wire [63:0]   merge_map,        // slot k: [8k+7:8k], bit l for lane l
    output wire [5:0]    merge_tag,
    output wire          merge_store,
    output wire [1:0]    merge_size,
    output wire [8:0]    merge_group,
    output wire          merge_last,

    output wire          empty
);

    localparam GROUP_DEPTH = 16;

    integer i;
    integer j;

    wire         fire;

    // GROUP DESCRIPTOR FIFO
    reg  [3:0]   group_write;
    reg  [GROUP_DEPTH-1:0] group_read;      // one-hot head entry
    reg  [4:0]   group_count;
    wire [27:0]  group_entry [0:GROUP_DEPTH-1];
    reg  [27:0]  group_head;
    wire         group_present;
    wire [4:0]   group_count_hold;

    genvar e;
    generate
        for (e = 0; e < GROUP_DEPTH; e = e + 1) begin : g_group_entry
            reg  [27:0] entry;
            wire        entry_clock;

            vagu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (group_valid & (group_write == e)),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= group_data;
            end

            assign group_entry[e] = entry;
        end
    endgenerate

    always @* begin
        group_head = 28'd0;
        for (i = 0; i < GROUP_DEPTH; i = i + 1) begin
            group_head = group_head | (group_entry[i] & {28{group_read[i]}});
        end
    end

    assign group_present = group_count != 5'd0;
    assign group_count_hold = group_count + {4'd0, group_valid};

    always @(posedge clk) begin
        if (rst) begin
            group_write <= 4'd0;
            group_read <= {{(GROUP_DEPTH-1){1'b0}}, 1'b1};
            group_count <= 5'd0;
        end else begin
            if (group_valid) begin
                group_write <= group_write + 4'd1;
            end
            if (fire) begin
                group_read <= {group_read[GROUP_DEPTH-2:0], group_read[GROUP_DEPTH-1]};
            end
            group_count <= fire ? group_count_hold - 5'd1 : group_count_hold;
        end
    end

    wire [7:0]   head_mask;
    wire [8:0]   head_group;
    wire [5:0]   head_tag;
    wire         head_store;
    wire [1:0]   head_size;
    wire         head_last;
    wire         head_first;

    assign head_mask  = group_head[7:0];
    assign head_group = group_head[16:8];
    assign head_tag   = group_head[22:17];
    assign head_store = group_head[23];
    assign head_size  = group_head[25:24];
    assign head_last  = group_head[26];
    assign head_first = group_head[27];

    // LANE FIFOS
    // The entry written from the lane port is the coalescer input register. The compare reads
    // the head entry through the read mux in the next cycle.
    wire [7:0]   lane_present;
    wire [37:0]  lane_line [0:7];
    wire [2:0]   lane_bank [0:7];
    wire [7:0]   lane_fault;
    wire [7:0]   lane_cause;
    wire [7:0]   lane_pop;
    wire [7:0]   lane_empty;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            reg  [2:0]  write_pointer;
            reg  [7:0]  read_select;    // one-hot head entry
            reg  [3:0]  count;
            reg         credit_q;
            wire [42:0] entry_data [0:7];
            wire [42:0] head;
            wire [3:0]  count_hold;

            for (e = 0; e < 8; e = e + 1) begin : g_entry
                reg  [42:0] entry;
                wire        entry_clock;

                vagu_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (lane_req_valid[l] & (write_pointer == e)),
                    .test_enable (scan_en),
                    .gclk        (entry_clock)
                );

                always @(posedge entry_clock) begin
                    entry <= lane_req_data[43*l+42:43*l];
                end

                assign entry_data[e] = entry;
            end

            assign head = ({43{read_select[0]}} & entry_data[0]) |
                          ({43{read_select[1]}} & entry_data[1]) |
                          ({43{read_select[2]}} & entry_data[2]) |
                          ({43{read_select[3]}} & entry_data[3]) |
                          ({43{read_select[4]}} & entry_data[4]) |
                          ({43{read_select[5]}} & entry_data[5]) |
                          ({43{read_select[6]}} & entry_data[6]) |
                          ({43{read_select[7]}} & entry_data[7]);
            assign count_hold = count + {3'd0, lane_req_valid[l]};

            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= 3'd0;
                    read_select <= 8'd1;
                    count <= 4'd0;
                    credit_q <= 1'b0;
                end else begin
                    if (lane_req_valid[l]) begin
                        write_pointer <= write_pointer + 3'd1;
                    end
                    if (lane_pop[l]) begin
                        read_select <= {read_select[6:0], read_select[7]};
                    end
                    count <= lane_pop[l] ? count_hold - 4'd1 : count_hold;
                    credit_q <= lane_pop[l];
                end
            end

            assign lane_present[l] = count != 4'd0;
            assign lane_empty[l] = count == 4'd0;
            assign lane_line[l] = head[37:0];
            assign lane_bank[l] = head[40:38];
            assign lane_fault[l] = head[41];
            assign lane_cause[l] = head[42];
            assign lane_pop[l] = fire & head_mask[l];
            assign lane_req_credit[l] = credit_q;
        end
    endgenerate

    // GROUP READY
    assign fire = group_present & ((lane_present | ~head_mask) == 8'hff) & merge_ready;

    // FAULT ORDER
    reg          stop_q;
    reg          dropping_q;
    reg          cancelled_q;
    reg          fault_q;
    reg          fault_cause_q;
    reg  [11:0]  fault_element_q;

    wire         operation_cancelled;
    wire         operation_dropped;
    wire [7:0]   faulted;
    wire [7:0]   fault_at_or_below;
    wire [7:0]   first_fault;
    wire         new_fault;
    wire [2:0]   first_fault_lane;
    wire         first_fault_cause;
    wire [7:0]   element_valid;

    assign operation_cancelled = head_first ? stop_q : cancelled_q;
    assign operation_dropped = head_first ? stop_q : dropping_q;
    assign faulted = head_mask & lane_fault & {8{!operation_dropped}};
    assign new_fault = faulted != 8'd0;

    generate
        for (l = 0; l < 8; l = l + 1) begin : g_fault_prefix
            assign fault_at_or_below[l] = faulted[l:0] != 0;
        end
    endgenerate

    // First fault as a one-hot, so that its lane number and cause need no priority mux.
    assign first_fault = faulted & ~{fault_at_or_below[6:0], 1'b0};
    assign first_fault_lane[0] = first_fault[1] | first_fault[3] | first_fault[5] | first_fault[7];
    assign first_fault_lane[1] = first_fault[2] | first_fault[3] | first_fault[6] | first_fault[7];
    assign first_fault_lane[2] = first_fault[4] | first_fault[5] | first_fault[6] | first_fault[7];
    assign first_fault_cause = (first_fault & lane_cause) != 8'd0;

    // Every element above the first faulting one in element order is dropped.
    assign element_valid = head_mask & ~fault_at_or_below & {8{!operation_dropped}};

    always @(posedge clk) begin
        if (rst) begin
            stop_q <= 1'b0;
            dropping_q <= 1'b0;
            cancelled_q <= 1'b0;
        end else begin
            if (fire & new_fault) begin
                stop_q <= 1'b1;
            end else if (stop_clear) begin
                stop_q <= 1'b0;
            end
            if (fire) begin
                dropping_q <= operation_dropped | new_fault;
                cancelled_q <= operation_cancelled;
            end
        end
    end

    always @(posedge clk) begin
        if (fire & new_fault) begin
            fault_q <= 1'b1;
            fault_cause_q <= first_fault_cause;
            fault_element_q <= {head_group, first_fault_lane};
        end else if (fire & head_first) begin
            fault_q <= 1'b0;
        end
    end

    // COMPLETION RECORD
    reg          record_valid_q;
    reg  [14:0]  record_data_q;
    reg          fault_seen_q;
    reg          group_credit_q;
    wire         record_fault;
    wire [1:0]   record_cause;
    wire [11:0]  record_element;

    assign record_fault = operation_cancelled | new_fault | (!head_first & fault_q);
    assign record_cause = operation_cancelled ? 2'd3 :
                          new_fault ? {first_fault_cause, !first_fault_cause} :
                          (!head_first & fault_q) ? {fault_cause_q, !fault_cause_q} :
                          2'd0;
    assign record_element = operation_cancelled ? 12'd0 :
                            new_fault ? {head_group, first_fault_lane} :
                            (!head_first & fault_q) ? fault_element_q :
                            12'd0;

    always @(posedge clk) begin
        if (rst) begin
            record_valid_q <= 1'b0;
            fault_seen_q <= 1'b0;
            group_credit_q <= 1'b0;
        end else begin
            record_valid_q <= fire & head_last;
            fault_seen_q <= fire & new_fault;
            group_credit_q <= fire;
        end
    end

    // The record is read only with record_valid, so it is loaded in every cycle and the group
    // handshake stays off its path.
    always @(posedge clk) begin
        record_data_q <= {record_element, record_cause, record_fault};
    end

    assign record_valid = record_valid_q;
    assign record_data = record_data_q;
    assign fault_seen = fault_seen_q;
    assign group_credit = group_credit_q;

    // LINE COMPARE AND MERGE
    // Each valid element goes to the lowest valid lane of the group with the same line, and
    // only such leading lanes carry a request.
    reg  [7:0]   same_line [0:7];
    reg  [7:0]   leader;
    reg  [7:0]   slot_map [0:7];

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                same_line[i][j] = lane_line[i] == lane_line[j];
            end
        end
        for (j = 0; j < 8; j = j + 1) begin
            leader[j] = element_valid[j];
            for (i = 0; i < j; i = i + 1) begin
                if (element_valid[i] & same_line[i][j]) begin
                    leader[j] = 1'b0;
                end
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                if (j < i) begin
                    slot_map[i][j] = 1'b0;
                end else if (j == i) begin
                    slot_map[i][j] = leader[i];
                end else begin
                    slot_map[i][j] = leader[i] & element_valid[j] & same_line[i][j];
                end
            end
        end
    end

    // OUTPUT TO CROSSBAR
    assign merge_valid = fire;
    assign merge_request = leader;
    assign merge_tag = head_tag;
    assign merge_store = head_store;
    assign merge_size = head_size;
    assign merge_group = head_group;
    assign merge_last = head_last;

    generate
        for (l = 0; l < 8; l = l + 1) begin : g_slot
            assign merge_line[38*l+37:38*l] = lane_line[l];
            assign merge_bank[3*l+2:3*l] = lane_bank[l];
            assign merge_map[8*l+7:8*l] = slot_map[l];
        end
    endgenerate

    assign empty = !group_present & (lane_empty == 8'hff);

endmodule
