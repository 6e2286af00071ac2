// Bank port buffer between one lane queue and its data-cache bank.
module vagu_bank_slice (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          lane_valid,
    input  wire [86:0]   lane_data,
    output wire          lane_credit,

    output wire          bank_valid,
    input  wire          bank_ready,
    output wire [111:0]  bank_data,

    output wire          bank_end,
    output wire          empty
);

    // BUFFER
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   count;
    wire [86:0]  entry_data [0:7];
    wire [86:0]  head;
    wire         head_marker;
    wire         head_present;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            reg  [86:0] entry;
            wire        entry_clock;

            vagu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (lane_valid & (write_pointer == e)),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= lane_data;
            end

            assign entry_data[e] = entry;
        end
    endgenerate

    assign head = entry_data[read_pointer];
    assign head_present = count != 4'd0;
    assign head_marker = head[86] & (head[85:54] == 32'd0);

    // OUTPUT REGISTER
    // An end marker never reaches the port. It leaves the buffer only when every older entry
    // has been accepted, and not in a cycle that accepts a last entry, so one end pulse is
    // made at a time.
    reg          out_valid;
    reg  [85:0]  out_data;
    reg          out_last;
    reg          end_q;
    reg          credit_q;
    wire         accepted;
    wire         out_free;
    wire         take_request;
    wire         take_marker;
    wire         pop;

    assign accepted = out_valid & bank_ready;
    assign out_free = !out_valid | bank_ready;
    assign take_request = head_present & !head_marker & out_free;
    assign take_marker = head_present & head_marker & (!out_valid | (bank_ready & !out_last));
    assign pop = take_request | take_marker;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            out_valid <= 1'b0;
            end_q <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            if (lane_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, lane_valid} - {3'd0, pop};
            if (out_free) begin
                out_valid <= take_request;
            end
            end_q <= (accepted & out_last) | take_marker;
            credit_q <= pop;
        end
    end

    always @(posedge clk) begin
        if (take_request) begin
            out_data <= head[85:0];
            out_last <= head[86];
        end
    end

    assign bank_valid = out_valid;
    assign bank_data = {26'd0, out_data};
    assign lane_credit = credit_q;
    assign bank_end = end_q;
    assign empty = !head_present & !out_valid;

endmodule
