// Bank queue of one lane: merges requests into its newest open entries and issues entries in order.
module vagu_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cfg_merge_enable,
    input  wire        in_valid,
    input  wire [86:0] in_data,
    output reg         in_credit,
    output reg         out_valid,
    output reg  [86:0] out_data,
    input  wire        out_credit,
    output reg         stat_merge,
    input  wire        bist_sel,
    input  wire        bist_ren,
    input  wire [6:0]  bist_raddr,
    input  wire        bist_wen,
    input  wire [6:0]  bist_waddr,
    input  wire [63:0] bist_wdata,
    output wire [63:0] bist_rdata_low,
    output wire [63:0] bist_rdata_high
);

    localparam BANK_CREDITS = 4'd8;

    // INPUT REGISTER

    reg        input_valid;
    reg [86:0] input_data;

    always @(posedge clk) begin
        if (rst)
            input_valid <= 1'b0;
        else
            input_valid <= in_valid;
    end

    always @(posedge clk) begin
        input_data <= in_data;
    end

    // DECLARATIONS

    reg        write_valid;
    reg [86:0] write_data;
    reg        write_marker;
    reg        write_merge;
    reg        write_bypass;       // target is the entry written in the previous cycle
    reg [6:0]  write_target;
    reg [6:0]  last_write_address;

    reg [6:0]  head;
    reg [6:0]  tail;
    reg [6:0]  newest_address;     // tail minus one
    reg [7:0]  pending;            // written and not chosen for issue
    reg        pending_nonzero;

    reg        read_valid;
    reg [6:0]  read_address;
    reg        rdata_valid;
    wire [63:0] rdata_low;
    wire [63:0] rdata_high;

    reg [3:0]  bank_credits;
    reg        bank_credits_nonzero;
    reg        bank_credit_in;
    reg [7:0]  owed;               // crossbar credits not yet returned
    reg        owed_nonzero;

    reg  [3:0]   shadow_open;
    wire [19:0]  shadow_high;      // address [6:2] of each slot; [1:0] is the slot number
    wire [203:0] shadow_key;
    wire [127:0] shadow_map;
    wire [3:0]   shadow_last;
    wire [3:0]   slot_is_head;
    wire [3:0]   slot_written;

    wire        choose;
    wire        merge;
    wire        allocate;
    wire [6:0]  write_address;
    wire [86:0] write_entry;

    // ISSUE CHOICE

    assign choose = (pending_nonzero | (write_valid & ~write_merge)) & (bank_credits_nonzero | bank_credit_in);

    // OPEN-ENTRY COMPARE

    wire [50:0] input_key;
    wire        input_marker;
    wire        input_mergeable;
    wire [3:0]  slot_hit;
    reg  [2:0]  hit_by_age;
    reg  [1:0]  found_age;
    wire [1:0]  newest_slot;
    wire [1:0]  found_slot;
    wire        found;
    wire        bypass_hit;

    assign input_key = {input_data[53:47], input_data[43:38], input_data[37:0]};
    assign input_marker = ~|input_data[85:54];
    assign input_mergeable = input_valid & cfg_merge_enable & ~input_marker;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : compare
            assign slot_is_head[slot] = (head[6:2] == shadow_high[slot*5 +: 5]) & (head[1:0] == slot);
            assign slot_hit[slot] = input_mergeable
                                  & shadow_open[slot]
                                  & ~(choose & slot_is_head[slot])
                                  & (shadow_key[slot*51 +: 51] == input_key);
        end
    endgenerate

    // newest slot first, the oldest taken when no newer one hits
    assign newest_slot = newest_address[1:0];

    always @(*) begin
        case (newest_slot)
            2'd0: hit_by_age = {slot_hit[2], slot_hit[3], slot_hit[0]};
            2'd1: hit_by_age = {slot_hit[3], slot_hit[0], slot_hit[1]};
            2'd2: hit_by_age = {slot_hit[0], slot_hit[1], slot_hit[2]};
            default: hit_by_age = {slot_hit[1], slot_hit[2], slot_hit[3]};
        endcase
    end

    always @(*) begin
        if (hit_by_age[0])
            found_age = 2'd0;
        else if (hit_by_age[1])
            found_age = 2'd1;
        else if (hit_by_age[2])
            found_age = 2'd2;
        else
            found_age = 2'd3;
    end

    assign found_slot = newest_slot - found_age;
    assign found = |slot_hit;

    // The entry being written in this cycle is not in the shadow table yet, so a request with the same key
    // takes its address from the write stage; without this a third request could merge behind a second.
    assign bypass_hit = input_mergeable & write_valid & ~write_marker & ({write_data[53:47], write_data[43:38], write_data[37:0]} == input_key);

    // WRITE STAGE REGISTER

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= input_valid;
    end

    always @(posedge clk) begin
        write_data <= input_data;
        write_marker <= input_marker;
        write_merge <= bypass_hit | found;
        write_bypass <= bypass_hit;
        write_target <= {shadow_high[found_slot*5 +: 5], found_slot};
        last_write_address <= write_address;
    end

    // WRITE WITH RE-CHECK

    wire [6:0]  target;
    wire [1:0]  target_slot;
    wire        target_open;
    wire        target_newest;
    wire [31:0] target_map;
    wire        target_last;

    assign target = write_bypass ? last_write_address : write_target;
    assign target_slot = target[1:0];
    assign target_open = shadow_open[target_slot]
                       & (shadow_high[target_slot*5 +: 5] == target[6:2])
                       & ~(choose & (head == target));

    // A last request merges only into the newest entry, so that its entry leaves after every other
    // entry of its operation.
    assign target_newest = ~write_data[86] | (target == newest_address);

    assign merge = write_valid & write_merge & target_open & target_newest;
    assign allocate = write_valid & ~merge;
    assign write_address = merge ? target : tail;

    assign target_map = shadow_map[target_slot*32 +: 32];
    assign target_last = shadow_last[target_slot];

    assign write_entry[53:0] = write_data[53:0];
    assign write_entry[85:54] = write_data[85:54] | (target_map & {32{merge}});
    assign write_entry[86] = write_data[86] | (target_last & merge);

    // SHADOW TABLE

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : shadow
            wire        slot_clock;
            reg  [4:0]  address_high;
            reg  [50:0] key;
            reg  [31:0] map;
            reg         last;

            assign slot_written[slot] = write_valid & (write_address[1:0] == slot);

            vagu_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_written[slot]),
                .test_enable (scan_en),
                .gclk        (slot_clock)
            );

            always @(posedge slot_clock) begin
                address_high <= write_address[6:2];
                key <= {write_data[53:47], write_data[43:38], write_data[37:0]};
                map <= write_entry[85:54];
                last <= write_entry[86];
            end

            // An entry chosen in the cycle it is allocated is closed at once.
            always @(posedge clk) begin
                if (rst)
                    shadow_open[slot] <= 1'b0;
                else if (slot_written[slot])
                    shadow_open[slot] <= ~write_marker & ~(choose & ~pending_nonzero);
                else if (choose & slot_is_head[slot])
                    shadow_open[slot] <= 1'b0;
            end

            assign shadow_high[slot*5 +: 5] = address_high;
            assign shadow_key[slot*51 +: 51] = key;
            assign shadow_map[slot*32 +: 32] = map;
            assign shadow_last[slot] = last;
        end
    endgenerate

    // POINTERS

    always @(posedge clk) begin
        if (rst) begin
            tail <= 7'd0;
            newest_address <= 7'd127;
        end else if (allocate) begin
            tail <= tail + 7'd1;
            newest_address <= tail;
        end
    end

    always @(posedge clk) begin
        if (rst)
            head <= 7'd0;
        else if (choose)
            head <= head + 7'd1;
    end

    wire [7:0] pending_next;

    assign pending_next = pending + {7'd0, allocate} - {7'd0, choose};

    always @(posedge clk) begin
        if (rst) begin
            pending <= 8'd0;
            pending_nonzero <= 1'b0;
        end else begin
            pending <= pending_next;
            pending_nonzero <= |pending_next;
        end
    end

    // ENTRY STORE

    vagu_sram_128x64 u_store_low (
        .clk        (clk),
        .ren        (read_valid),
        .raddr      (read_address),
        .rdata      (rdata_low),
        .wen        (write_valid),
        .waddr      (write_address),
        .wdata      (write_entry[63:0]),
        .bist_sel   (bist_sel),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata)
    );

    vagu_sram_128x64 u_store_high (
        .clk        (clk),
        .ren        (read_valid),
        .raddr      (read_address),
        .rdata      (rdata_high),
        .wen        (write_valid),
        .waddr      (write_address),
        .wdata      ({41'd0, write_entry[86:64]}),
        .bist_sel   (bist_sel),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata)
    );

    assign bist_rdata_low = rdata_low;
    assign bist_rdata_high = rdata_high;

    // READ AND OUTPUT REGISTER

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            rdata_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            read_valid <= choose;
            rdata_valid <= read_valid;
            out_valid <= rdata_valid;
        end
    end

    always @(posedge clk) begin
        read_address <= head;
    end

    always @(posedge clk) begin
        if (rdata_valid)
            out_data <= {rdata_high[22:0], rdata_low};
    end

    // BANK CREDITS

    wire [3:0] bank_credits_next;

    assign bank_credits_next = bank_credits + {3'd0, bank_credit_in} - {3'd0, choose};

    always @(posedge clk) begin
        if (rst) begin
            bank_credit_in <= 1'b0;
            bank_credits <= BANK_CREDITS;
            bank_credits_nonzero <= 1'b1;
        end else begin
            bank_credit_in <= out_credit;
            bank_credits <= bank_credits_next;
            bank_credits_nonzero <= |bank_credits_next;
        end
    end

    // CROSSBAR CREDITS

    reg [7:0] owed_next;

    // One credit leaves per cycle; a merge and an issue in the same cycle leave one owed.
    always @(*) begin
        case ({merge, choose})
            2'b11: owed_next = owed + 8'd1;
            2'b00: owed_next = owed - {7'd0, owed_nonzero};
            default: owed_next = owed;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            owed <= 8'd0;
            owed_nonzero <= 1'b0;
            in_credit <= 1'b0;
            stat_merge <= 1'b0;
        end else begin
            owed <= owed_next;
            owed_nonzero <= |owed_next;
            in_credit <= owed_nonzero | merge | choose;
            stat_merge <= merge;
        end
    end

endmodule
