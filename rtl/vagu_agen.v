// Element address generation for one lane, strided and indexed.
module vagu_agen (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [2:0]  lane_id,
    input  wire        advance,
    input  wire        head_valid,
    input  wire [47:0] head_base,
    input  wire [47:0] head_stride,
    input  wire [8:0]  head_last_index,
    input  wire        head_single,
    input  wire [1:0]  head_size,
    input  wire        head_indexed,
    input  wire [1:0]  head_scale,
    output wire        pop,
    input  wire        index_available,
    output wire        index_read,
    input  wire [47:0] index_data,
    output reg         address_valid,
    output reg  [47:6] address,
    output reg         address_misaligned
);

    function [95:0] carry_save;
        input [47:0] first;
        input [47:0] second;
        input [47:0] third;
        reg   [46:0] majority;
        begin
            majority   = (first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]);
            carry_save = {majority, 1'b0, first ^ second ^ third};
        end
    endfunction

    // ELEMENT ISSUE
    // The lane's k-th own element of an operation is element 8k + lane_id. Whether the next element
    // is the last is settled a cycle ahead, to keep the compare off the issue path.
    reg  [8:0]  element_index;
    reg         element_first;
    reg         element_last;
    wire [8:0]  element_next;
    wire        issue;
    wire        issue_last;
    wire [11:0] element;

    assign issue        = advance & head_valid & (~head_indexed | index_available);
    assign issue_last   = element_first ? head_single : element_last;
    assign pop          = issue & issue_last;
    assign index_read   = issue & head_indexed;
    assign element      = {element_index, lane_id};
    assign element_next = element_index + 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            element_index <= 9'd0;
            element_first <= 1'b1;
        end else if (pop) begin
            element_index <= 9'd0;
            element_first <= 1'b1;
        end else if (issue) begin
            element_index <= element_next;
            element_first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue)
            element_last <= (element_next == head_last_index);
    end

    // PARTIAL PRODUCTS
    // An indexed element multiplies by zero, so the tree passes the base alone.
    wire [11:0] multiplier;
    wire [47:0] row [0:11];

    assign multiplier = head_indexed ? 12'd0 : element;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : partial
            assign row[bit_index] = multiplier[bit_index] ? (head_stride << bit_index) : 48'd0;
        end
    endgenerate

    // CARRY SAVE TREE WITH BASE
    wire [47:0] sum1a, carry1a, sum1b, carry1b, sum1c, carry1c, sum1d, carry1d;
    wire [47:0] sum2a, carry2a, sum2b, carry2b, sum2c, carry2c;
    wire [47:0] sum3a, carry3a, sum3b, carry3b;

    assign {carry1a, sum1a} = carry_save(row[0], row[1], row[2]);
    assign {carry1b, sum1b} = carry_save(row[3], row[4], row[5]);
    assign {carry1c, sum1c} = carry_save(row[6], row[7], row[8]);
    assign {carry1d, sum1d} = carry_save(row[9], row[10], row[11]);

    assign {carry2a, sum2a} = carry_save(sum1a, carry1a, sum1b);
    assign {carry2b, sum2b} = carry_save(carry1b, sum1c, carry1c);
    assign {carry2c, sum2c} = carry_save(sum1d, carry1d, head_base);

    assign {carry3a, sum3a} = carry_save(sum2a, carry2a, sum2b);
    assign {carry3b, sum3b} = carry_save(carry2b, sum2c, carry2c);

    // MULTIPLY REGISTER
    wire        multiply_clock;
    reg         multiply_valid;
    reg  [47:0] multiply_row0;
    reg  [47:0] multiply_row1;
    reg  [47:0] multiply_row2;
    reg  [47:0] multiply_row3;
    reg  [1:0]  multiply_size;
    reg         multiply_indexed;
    reg  [1:0]  multiply_scale;

    vagu_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (multiply_clock)
    );

    always @(posedge multiply_clock) begin
        multiply_row0    <= sum3a;
        multiply_row1    <= carry3a;
        multiply_row2    <= sum3b;
        multiply_row3    <= carry3b;
        multiply_size    <= head_size;
        multiply_indexed <= head_indexed;
        multiply_scale   <= head_scale;
    end

    always @(posedge clk) begin
        if (rst)
            multiply_valid <= 1'b0;
        else if (advance)
            multiply_valid <= issue;
    end

    // SCALED INDEX AND REDUCTION
    // For an indexed element the first row is zero and takes the scaled index. The index macro
    // holds its read data while the pipeline is frozen, because no read is issued until it advances.
    wire [47:0] scaled_index;
    wire [47:0] first_row;
    wire [47:0] sum4, carry4, sum5, carry5;
    wire        partial_load;

    assign scaled_index = index_data << multiply_scale;
    assign first_row    = multiply_indexed ? scaled_index : multiply_row0;
    assign partial_load = advance & multiply_valid;

    assign {carry4, sum4} = carry_save(first_row, multiply_row1, multiply_row2);
    assign {carry5, sum5} = carry_save(sum4, carry4, multiply_row3);

    // PARTIAL SUM REGISTER
    wire        partial_clock;
    reg         partial_valid;
    reg  [47:0] partial_sum;
    reg  [47:0] partial_carry;
    reg  [1:0]  partial_size;

    vagu_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_load),
        .test_enable (scan_en),
        .gclk        (partial_clock)
    );

    always @(posedge partial_clock) begin
        partial_sum   <= sum5;
        partial_carry <= carry5;
        partial_size  <= multiply_size;
    end

    always @(posedge clk) begin
        if (rst)
            partial_valid <= 1'b0;
        else if (advance)
            partial_valid <= multiply_valid;
    end

    // ADD BASE
    // The base entered the carry save tree, so one carry propagate add completes the address.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] virtual_address;         // bits 5 to 3 are the offset in the line, which is not kept
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  alignment_mask;
    wire        address_load;

    assign virtual_address = partial_sum + partial_carry;
    assign alignment_mask  = {partial_size == 2'd3, partial_size[1], partial_size != 2'd0};
    assign address_load    = advance & partial_valid;

    // ADDRESS REGISTER
    wire address_clock;

    vagu_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gclk        (address_clock)
    );

    always @(posedge address_clock) begin
        address            <= virtual_address[47:6];
        address_misaligned <= |(virtual_address[2:0] & alignment_mask);
    end

    always @(posedge clk) begin
        if (rst)
            address_valid <= 1'b0;
        else if (advance)
            address_valid <= partial_valid;
    end

endmodule
