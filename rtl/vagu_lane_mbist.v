// March C- engine for the index buffer and both queue halves of one lane.
module vagu_lane_mbist (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    output reg         bist_sel,
    output wire        ib_ren,
    output wire        ib_wen,
    output wire [5:0]  ib_raddr,
    output wire [5:0]  ib_waddr,
    output wire [63:0] ib_wdata,
    input  wire [63:0] ib_rdata,
    output reg         q_ren,
    output reg         q_wen,
    output reg  [6:0]  q_raddr,
    output wire [6:0]  q_waddr,
    output reg  [63:0] q_wdata,
    input  wire [63:0] q_rdata_low,
    input  wire [63:0] q_rdata_high,
    output reg  [2:0]  done,
    output reg  [2:0]  fail,
    output wire [20:0] diag
);

    localparam [6:0] LAST_ADDRESS = 7'd127;
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // SEQUENCER STATE
    reg       running;
    reg       background;
    reg [2:0] element;
    reg [6:0] position;
    reg       write_step;

    wire element_up;
    wire element_reads;
    wire element_writes;
    wire element_read_value;
    wire element_write_value;
    wire position_at_end;
    wire final_step;

    // ELEMENT DECODE
    // Elements 0 to 5 are up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0).
    assign element_up          = (element <= 3'd2);
    assign element_reads       = (element != 3'd0);
    assign element_writes      = (element != LAST_ELEMENT);
    assign element_read_value  = (element == 3'd2) | (element == 3'd4);
    assign element_write_value = (element == 3'd1) | (element == 3'd3);
    assign position_at_end     = element_up ? (position == LAST_ADDRESS) : (position == 7'd0);
    assign final_step          = running & write_step & background & position_at_end & (element == LAST_ELEMENT);

    // ADDRESS SEQUENCE
    // Each address takes a read step and then a write step, so its operations come before the next
    // address's read, as March C- orders them. Reading the next address in the write step would sample
    // it before the write acts and hide a coupling fault from the written word.
    always @(posedge clk) begin
        if (rst) begin
            running    <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            position   <= 7'd0;
            write_step <= 1'b0;
        end else if (start) begin
            running    <= 1'b1;
            background <= 1'b0;
            element    <= 3'd0;
            position   <= 7'd0;
            write_step <= 1'b0;
        end else if (running) begin
            write_step <= ~write_step;
            if (write_step) begin
                if (position_at_end) begin
                    if (element == LAST_ELEMENT) begin
                        element  <= 3'd0;
                        position <= 7'd0;
                        if (background)
                            running <= 1'b0;
                        else
                            background <= 1'b1;
                    end else begin
                        element <= element + 3'd1;
                        if (element < 3'd2)
                            position <= 7'd0;
                        else
                            position <= LAST_ADDRESS;
                    end
                end else if (element_up) begin
                    position <= position + 7'd1;
                end else begin
                    position <= position - 7'd1;
                end
            end
        end
    end

    // MACRO ACCESS REGISTERS
    // The data word repeats the pair {value, value ^ background}, which gives all zeros and all
    // ones on the first background and 0x5555 and 0xAAAA patterns on the second.
    always @(posedge clk) begin
        if (rst | start) begin
            q_ren <= 1'b0;
            q_wen <= 1'b0;
        end else begin
            q_ren <= running & ~write_step & element_reads;
            q_wen <= running & write_step & element_writes;
        end
    end

    always @(posedge clk) begin
        q_raddr <= position;
        q_wdata <= {32{element_write_value, element_write_value ^ background}};
    end

    // one address for both ports
    assign q_waddr = q_raddr;

    // INDEX BUFFER ACCESS
    // The index buffer follows the queue's address sequence and sits out the upper 64 addresses.
    assign ib_ren   = q_ren & ~q_raddr[6];
    assign ib_wen   = q_wen & ~q_waddr[6];
    assign ib_raddr = q_raddr[5:0];
    assign ib_waddr = q_waddr[5:0];
    assign ib_wdata = q_wdata;

    // READ PIPELINE
    // Read data arrives in the cycle after the read, is registered, and is compared a cycle later.
    reg        expect_odd_issue;
    reg        expect_even_issue;
    reg        last_issue;
    reg        check_wait;
    reg        expect_odd_wait;
    reg        expect_even_wait;
    reg        last_wait;
    reg [6:0]  address_wait;
    reg        check_compare;
    reg        expect_odd_compare;
    reg        expect_even_compare;
    reg        last_compare;
    reg [6:0]  address_compare;
    reg [63:0] data_ib;
    reg [63:0] data_low;
    reg [63:0] data_high;
    reg [2:0]  mismatch;
    reg        last_record;
    reg [6:0]  address_record;

    wire [63:0] expected_word;

    assign expected_word = {32{expect_odd_compare, expect_even_compare}};

    always @(posedge clk) begin
        if (rst | start) begin
            last_issue    <= 1'b0;
            check_wait    <= 1'b0;
            last_wait     <= 1'b0;
            check_compare <= 1'b0;
            last_compare  <= 1'b0;
            mismatch      <= 3'b000;
            last_record   <= 1'b0;
        end else begin
            last_issue    <= final_step;
            check_wait    <= q_ren;
            last_wait     <= last_issue;
            check_compare <= check_wait;
            last_compare  <= last_wait;
            mismatch[0]   <= check_compare & ~address_compare[6] & (|(data_ib ^ expected_word));
            mismatch[1]   <= check_compare & (|(data_low ^ expected_word));
            mismatch[2]   <= check_compare & (|(data_high ^ expected_word));
            last_record   <= last_compare;
        end
    end

    always @(posedge clk) begin
        expect_odd_issue    <= element_read_value;
        expect_even_issue   <= element_read_value ^ background;
        expect_odd_wait     <= expect_odd_issue;
        expect_even_wait    <= expect_even_issue;
        address_wait        <= q_raddr;
        expect_odd_compare  <= expect_odd_wait;
        expect_even_compare <= expect_even_wait;
        address_compare     <= address_wait;
        data_ib             <= ib_rdata;
        data_low            <= q_rdata_low;
        data_high           <= q_rdata_high;
        address_record      <= address_compare;
    end

    // RESULTS
    reg [6:0] first_fail_ib;
    reg [6:0] first_fail_low;
    reg [6:0] first_fail_high;

    always @(posedge clk) begin
        if (rst | start) begin
            done            <= 3'b000;
            fail            <= 3'b000;
            first_fail_ib   <= 7'd0;
            first_fail_low  <= 7'd0;
            first_fail_high <= 7'd0;
        end else begin
            if (last_record)
                done <= 3'b111;
            if (mismatch[0] & ~fail[0]) begin
                fail[0]       <= 1'b1;
                first_fail_ib <= {1'b0, address_record[5:0]};
            end
            if (mismatch[1] & ~fail[1]) begin
                fail[1]        <= 1'b1;
                first_fail_low <= address_record;
            end
            if (mismatch[2] & ~fail[2]) begin
                fail[2]         <= 1'b1;
                first_fail_high <= address_record;
            end
        end
    end

    assign diag = {first_fail_high, first_fail_low, first_fail_ib};

    // MACRO OWNERSHIP
    always @(posedge clk) begin
        if (rst)
            bist_sel <= 1'b0;
        else if (start)
            bist_sel <= 1'b1;
        else if (last_record)
            bist_sel <= 1'b0;
    end

endmodule
