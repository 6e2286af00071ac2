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

    integer e;

    // BUFFER
    reg  [2:0]   write_pointer;
    reg  [7:0]   read_select;      // one-hot head entry
    reg  [7:0]   data_select;      // copy of read_select for the wide data mux
    reg  [3:0]   count;
    wire [86:0]  entry_data [0:7];
    wire [7:0]   entry_marker;
    reg  [86:0]  head;
    wire         head_marker;
    wire         head_present;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entry
            reg  [86:0] entry;
            reg         marker;
            wire        entry_clock;

            vagu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (lane_valid & (write_pointer == g)),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= lane_data;
                marker <= lane_data[86] & (lane_data[85:54] == 32'd0);
            end

            assign entry_data[g] = entry;
            assign entry_marker[g] = marker;
        end
    endgenerate

    // HEAD ENTRY
    // Each entry keeps its end marker test from the write, so that the control path through the
    // head is one select deep. The wide data mux has its own copy of the select.
    always @* begin
        head = 87'd0;
        for (e = 0; e < 8; e = e + 1) begin
            head = head | (entry_data[e] & {87{data_select[e]}});
        end
    end

    assign head_present = count != 4'd0;
    assign head_marker = (entry_marker & read_select) != 8'd0;

    // NEXT STATE PER BANK READY
    // bank_ready arrives late in the cycle, so every next state is finished for both of its values
    // from registers and bank_ready only selects at the end.
    // An end marker never reaches the port. It leaves the buffer only when every older entry
    // has been accepted, also in the cycle that accepts a last entry. bank_end carries one end
    // a cycle, so the second end of such a cycle is owed and sent in the next. Both leave the
    // output register empty, so an owed end never meets two new ones.
    reg          out_valid;
    reg  [85:0]  out_data;
    reg          out_last;
    reg          end_q;
    reg          end_owed;
    reg          credit_q;
    wire         head_request;
    wire         head_end_marker;
    wire         idle_pop;
    wire         ready_pop;
    wire         idle_take;
    wire [3:0]   count_hold;
    wire [3:0]   count_pop;
    wire [3:0]   idle_count;
    wire [3:0]   ready_count;
    wire [7:0]   read_next;
    wire [7:0]   idle_select;
    wire [7:0]   ready_select;
    wire         idle_valid;
    wire         idle_end;
    wire         ready_end;
    wire         ready_double;
    wire         take_request;
    wire         out_clock;

    assign head_request = head_present & !head_marker;
    assign head_end_marker = head_present & head_marker;

    assign idle_pop = head_present & !out_valid;
    assign ready_pop = head_present;
    assign idle_take = head_request & !out_valid;

    assign count_hold = count + {3'd0, lane_valid};
    assign count_pop = count_hold - 4'd1;
    assign idle_count = idle_pop ? count_pop : count_hold;
    assign ready_count = ready_pop ? count_pop : count_hold;

    assign read_next = {read_select[6:0], read_select[7]};
    assign idle_select = idle_pop ? read_next : read_select;
    assign ready_select = ready_pop ? read_next : read_select;

    assign idle_valid = out_valid | head_request;
    assign idle_end = head_end_marker & !out_valid;
    assign ready_end = (out_valid & out_last) | head_end_marker;
    assign ready_double = out_valid & out_last & head_end_marker;

    assign take_request = bank_ready ? head_request : idle_take;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_select <= 8'd1;
            data_select <= 8'd1;
            count <= 4'd0;
            out_valid <= 1'b0;
            end_q <= 1'b0;
            end_owed <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            if (lane_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            read_select <= bank_ready ? ready_select : idle_select;
            data_select <= bank_ready ? ready_select : idle_select;
            count <= bank_ready ? ready_count : idle_count;
            out_valid <= bank_ready ? head_request : idle_valid;
            end_q <= end_owed | (bank_ready ? ready_end : idle_end);
            end_owed <= bank_ready ? (ready_double | (end_owed & ready_end)) : (end_owed & idle_end);
            credit_q <= bank_ready ? ready_pop : idle_pop;
        end
    end

    // OUTPUT REGISTER
    // Gated as one bank, so that bank_ready drives a single enable rather than every bit.
    vagu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (take_request),
        .test_enable (scan_en),
        .gclk        (out_clock)
    );

    always @(posedge out_clock) begin
        out_data <= head[85:0];
        out_last <= head[86];
    end

    assign bank_valid = out_valid;
    assign bank_data = {26'd0, out_data};
    assign lane_credit = credit_q;
    assign bank_end = end_q;
    assign empty = !head_present & !out_valid;

endmodule
