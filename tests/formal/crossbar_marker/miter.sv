// Miter of the crossbar against its copy with the marker line changed.
module crossbar_marker_miter (
    input  wire          rst,
    input  wire          merge_valid,
    input  wire [7:0]    merge_request,
    input  wire [303:0]  merge_line,
    input  wire [23:0]   merge_bank,
    input  wire [63:0]   merge_map,
    input  wire [5:0]    merge_tag,
    input  wire          merge_store,
    input  wire [1:0]    merge_size,
    input  wire [8:0]    merge_group,
    input  wire          merge_last,
    input  wire [7:0]    xbar_credit
);

    // CLOCK AND START
    // The solver takes two steps per clock cycle, so the clock gates' latches are modelled as they are.
    // Inputs change only in the step after a rising edge, like the outputs of the registers that drive them.
    wire [428:0] stimulus = {rst, merge_valid, merge_request, merge_line, merge_bank, merge_map, merge_tag,
                             merge_store, merge_size, merge_group, merge_last, xbar_credit};
    wire [428:0] stimulus_past;
    wire         clk;
    wire         first;
    wire         reset_seen;

    crossbar_marker_steps steps (
        .rst           (rst),
        .stimulus      (stimulus),
        .clk           (clk),
        .first         (first),
        .reset_seen    (reset_seen),
        .stimulus_past (stimulus_past)
    );

    // BOTH COPIES
    // Functional mode only, so scan_en is held low.
    wire          original_ready;
    wire [7:0]    original_valid;
    wire [695:0]  original_data;
    wire          original_empty;
    wire          mutant_ready;
    wire [7:0]    mutant_valid;
    wire [695:0]  mutant_data;
    wire          mutant_empty;

    vagu_crossbar original (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .merge_valid   (merge_valid),
        .merge_ready   (original_ready),
        .merge_request (merge_request),
        .merge_line    (merge_line),
        .merge_bank    (merge_bank),
        .merge_map     (merge_map),
        .merge_tag     (merge_tag),
        .merge_store   (merge_store),
        .merge_size    (merge_size),
        .merge_group   (merge_group),
        .merge_last    (merge_last),
        .xbar_valid    (original_valid),
        .xbar_data     (original_data),
        .xbar_credit   (xbar_credit),
        .empty         (original_empty)
    );

    vagu_crossbar_mutant mutant (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .merge_valid   (merge_valid),
        .merge_ready   (mutant_ready),
        .merge_request (merge_request),
        .merge_line    (merge_line),
        .merge_bank    (merge_bank),
        .merge_map     (merge_map),
        .merge_tag     (merge_tag),
        .merge_store   (merge_store),
        .merge_size    (merge_size),
        .merge_group   (merge_group),
        .merge_last    (merge_last),
        .xbar_valid    (mutant_valid),
        .xbar_data     (mutant_data),
        .xbar_credit   (xbar_credit),
        .empty         (mutant_empty)
    );

    // REGISTER STATE
    // Every register but marker_armed, with the clock gates' latches. The slot banks and the bank flags
    // are read from the original, which holds the same values.
    wire [7:0]   slot_equal;
    wire [7:0]   credit_equal;
    wire [7:0]   data_equal;
    wire [7:0]   slot_bank [0:7];
    wire [7:0]   bank_present;
    wire [7:0]   slot_onehot;

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign slot_equal[s] = (original.g_slot[s].slot == mutant.g_slot[s].slot)
                                 & (original.g_slot[s].u_slot_gate.u_icg.enable_latch
                                    == mutant.g_slot[s].u_slot_gate.u_icg.enable_latch);
            assign credit_equal[s] = original.credit_count[s] == mutant.credit_count[s];
            assign data_equal[s] = original.out_data[s] == mutant.out_data[s];
            assign slot_bank[s] = original.g_slot[s].slot[45:38];
            assign slot_onehot[s] = (slot_bank[s] != 8'd0) & ((slot_bank[s] & (slot_bank[s] - 8'd1)) == 8'd0);
        end
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [7:0] in_bank;
            for (s = 0; s < 8; s = s + 1) begin : g_member
                assign in_bank[s] = slot_bank[s][b];
            end
            assign bank_present[b] = (original.pending & in_bank) != 8'd0;
        end
    endgenerate

    wire registers_equal = (slot_equal == 8'hff)
                         & (credit_equal == 8'hff)
                         & (data_equal == 8'hff)
                         & (original.u_pair_gate.u_icg.enable_latch == mutant.u_pair_gate.u_icg.enable_latch)
                         & (original.bank_pair == mutant.bank_pair)
                         & (original.group_valid == mutant.group_valid)
                         & (original.pending == mutant.pending)
                         & (original.group_tag == mutant.group_tag)
                         & (original.group_store == mutant.group_store)
                         & (original.group_size == mutant.group_size)
                         & (original.group_number == mutant.group_number)
                         & (original.group_last == mutant.group_last)
                         & (original.credit_q == mutant.credit_q)
                         & (original.credit_ok == mutant.credit_ok)
                         & (original.credit_full == mutant.credit_full)
                         & (original.out_valid == mutant.out_valid);

    // ENVIRONMENT
    // Both copies start from one power-up state, since the reset leaves the slots, the group fields and
    // the output data as they were. The coalescer raises merge_valid only together with merge_ready (its
    // fire term), and the crossbar relies on that, since it loads a group on merge_valid alone.
    always @* begin
        if (first) begin
            assume (rst);
            assume (registers_equal);
            assume (original.marker_armed == mutant.marker_armed);
        end else if (!clk) begin
            assume (stimulus == stimulus_past);
        end
        assume (!merge_valid | original_ready);
    end

    // OUTPUTS
    always @* begin
        output_ready : assert (original_ready == mutant_ready);
        output_valid : assert (original_valid == mutant_valid);
        output_data : assert (original_data == mutant_data);
        output_empty : assert (original_empty == mutant_empty);
    end

    // START
    // Only the first step may come before the first reset, and it is a low clock phase.
    always @* begin
        start_reset : assert (first | reset_seen);
        start_phase : assert (!first | !clk);
    end

`ifdef STATE_INVARIANT
    always @* begin
        state_registers : assert (registers_equal);
    end
`endif

`ifdef MARKER_INVARIANT
    // MARKER INVARIANT
    // The mutant may keep marker_armed[b] set where the original has cleared it, but only while bank b
    // still holds a pending slot. Such a slot waits for credit, so it blocks group_done and keeps send[b]
    // equal. A pending slot has exactly one bank, and an idle crossbar has no pending slot.
    always @* begin
        marker_subset : assert ((original.marker_armed & ~mutant.marker_armed) == 8'd0);
        marker_pending : assert ((mutant.marker_armed & ~original.marker_armed & ~bank_present) == 8'd0);
        if (reset_seen) begin
            pending_onehot : assert ((original.pending & ~slot_onehot) == 8'd0);
            idle_empty : assert (original.group_valid | (original.pending == 8'd0));
        end
    end
`endif

    // REACHABILITY
    // The assumptions still let a group in and a request and an end marker out.
    always @* begin
        if (reset_seen) begin
            request_sent : cover (original_valid[0] & (original_data[85:54] != 32'd0));
            marker_sent : cover (original.group_valid & ((original.marker & original.credit_ok) != 8'd0));
        end
    end

endmodule
