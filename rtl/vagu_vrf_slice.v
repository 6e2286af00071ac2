// Register-file index port slice with a skid buffer and index buffer credits.
module vagu_vrf_slice (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          hold,

    input  wire          vrf_valid,
    output wire          vrf_ready,
    input  wire [63:0]   vrf_data,

    output wire          lane_valid,
    output wire [63:0]   lane_data,
    input  wire          lane_credit,

    output wire          empty
);

    localparam INDEX_CREDITS = 7'd64;

    // SKID BUFFER
    reg          ready_q;
    reg          write_pointer;
    reg          read_pointer;
    reg  [1:0]   count;
    reg  [63:0]  entry0;
    reg  [63:0]  entry1;
    wire         entry0_clock;
    wire         entry1_clock;
    wire         push;
    wire         forward;
    wire [1:0]   count_next;

    assign push = vrf_valid & ready_q;

    vagu_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push & !write_pointer),
        .test_enable (scan_en),
        .gclk        (entry0_clock)
    );

    vagu_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gclk        (entry1_clock)
    );

    always @(posedge entry0_clock) begin
        entry0 <= vrf_data;
    end

    always @(posedge entry1_clock) begin
        entry1 <= vrf_data;
    end

    // INDEX BUFFER CREDITS
    reg  [6:0]   credit_count;
    reg          credit_ok;
    reg          credit_q;
    wire [6:0]   credit_hold;
    wire [6:0]   credit_spent;

    assign forward = (count != 2'd0) & credit_ok;
    assign count_next = count + {1'b0, push} - {1'b0, forward};

    // Both outcomes of a forward are counted ahead, and forward only selects.
    assign credit_hold = credit_count + {6'd0, credit_q};
    assign credit_spent = credit_hold - 7'd1;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            credit_count <= INDEX_CREDITS;
            credit_ok <= 1'b1;
            credit_q <= 1'b0;
        end else begin
            ready_q <= (count_next != 2'd2) & !hold;
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (forward) begin
                read_pointer <= !read_pointer;
            end
            count <= count_next;
            if (forward) begin
                credit_count <= credit_spent;
                credit_ok <= credit_spent != 7'd0;
            end else begin
                credit_count <= credit_hold;
                credit_ok <= credit_hold != 7'd0;
            end
            credit_q <= lane_credit;
        end
    end

    // LANE REGISTER
    reg          out_valid;
    reg  [63:0]  out_data;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= forward;
        end
    end

    always @(posedge clk) begin
        if (forward) begin
            out_data <= read_pointer ? entry1 : entry0;
        end
    end

    assign vrf_ready = ready_q;
    assign lane_valid = out_valid;
    assign lane_data = out_data;
    assign empty = (count == 2'd0) & !out_valid & (credit_count == INDEX_CREDITS) & !credit_q;

endmodule
