// Configuration and status registers on the AXI4-Lite port.
module vagu_axi_regs (
    input  wire        aclk,
    input  wire        axi_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         cfg_merge_enable,
    output reg         cfg_hash_mode,
    output reg         cfg_write,          // CTRL written, one aclk cycle
    output reg         cfg_flush,
    input  wire        stat_idle,
    input  wire        stat_bist_own,
    input  wire        stat_fault_stop,
    input  wire        stat_op_done,
    input  wire        stat_fault,
    input  wire [7:0]  stat_tlb_miss,
    input  wire [7:0]  stat_merge
);

    localparam [11:0] OFFSET_ID         = 12'h000;
    localparam [11:0] OFFSET_CTRL       = 12'h004;
    localparam [11:0] OFFSET_FLUSH      = 12'h008;
    localparam [11:0] OFFSET_STATUS     = 12'h00C;
    localparam [11:0] OFFSET_OPS        = 12'h010;
    localparam [11:0] OFFSET_FAULTS     = 12'h014;
    localparam [11:0] OFFSET_TLB_MISSES = 12'h018;
    localparam [11:0] OFFSET_MERGES     = 12'h01C;

    localparam [31:0] ID_VALUE = 32'h5641_4755;

    localparam [1:0] RESPONSE_OKAY   = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    // HANDSHAKE OUTPUTS
    // The reset gates the registered handshakes so that they are low from the first cycle of reset.
    reg write_address_ready;
    reg write_data_ready;
    reg write_response_valid;
    reg read_address_ready;
    reg read_response_valid;

    assign s_axi_awready = write_address_ready & axi_rst_n;
    assign s_axi_wready  = write_data_ready & axi_rst_n;
    assign s_axi_bvalid  = write_response_valid & axi_rst_n;
    assign s_axi_arready = read_address_ready & axi_rst_n;
    assign s_axi_rvalid  = read_response_valid & axi_rst_n;

    // WRITE CHANNELS
    reg        write_address_held;
    reg [11:0] write_address;
    reg        write_data_held;
    reg [1:0]  write_data;                // only CTRL and FLUSH bits are writable
    reg        write_strobe;
    reg        flush_toggle;

    wire write_address_take;
    wire write_data_take;
    wire write_commit;
    wire write_address_held_next;
    wire write_data_held_next;
    wire write_response_next;

    assign write_address_take      = s_axi_awvalid & write_address_ready;
    assign write_data_take         = s_axi_wvalid & write_data_ready;
    assign write_commit            = write_address_held & write_data_held & ~write_response_valid;
    assign write_address_held_next = (write_address_held | write_address_take) & ~write_commit;
    assign write_data_held_next    = (write_data_held | write_data_take) & ~write_commit;
    assign write_response_next     = write_commit | (write_response_valid & ~s_axi_bready);

    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            write_address_ready  <= 1'b0;
            write_data_ready     <= 1'b0;
            write_response_valid <= 1'b0;
            write_address_held   <= 1'b0;
            write_data_held      <= 1'b0;
        end else begin
            write_address_ready  <= ~write_address_held_next & ~write_response_next;
            write_data_ready     <= ~write_data_held_next & ~write_response_next;
            write_response_valid <= write_response_next;
            write_address_held   <= write_address_held_next;
            write_data_held      <= write_data_held_next;
        end
    end

    always @(posedge aclk) begin
        if (write_address_take)
            write_address <= s_axi_awaddr;
        if (write_data_take) begin
            write_data   <= s_axi_wdata[1:0];
            write_strobe <= s_axi_wstrb[0];
        end
    end

    // REGISTER WRITE
    wire write_ctrl;
    wire write_flush;

    assign write_ctrl  = write_commit & (write_address == OFFSET_CTRL);
    assign write_flush = write_commit & (write_address == OFFSET_FLUSH);

    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            cfg_merge_enable <= 1'b1;
            cfg_hash_mode    <= 1'b0;
            cfg_write        <= 1'b0;
            flush_toggle     <= 1'b0;
            s_axi_bresp      <= RESPONSE_OKAY;
        end else begin
            cfg_write <= write_ctrl & write_strobe;
            if (write_ctrl & write_strobe) begin
                cfg_merge_enable <= write_data[0];
                cfg_hash_mode    <= write_data[1];
            end
            if (write_flush & write_strobe & write_data[0])
                flush_toggle <= ~flush_toggle;
            if (write_commit) begin
                if (write_ctrl | write_flush)
                    s_axi_bresp <= RESPONSE_OKAY;
                else
                    s_axi_bresp <= RESPONSE_SLVERR;
            end
        end
    end

    // FLUSH PULSE
    // The toggle returns to zero when the AXI reset asserts, so an edge seen during that reset or
    // in the cycle after it is not a flush request.
    reg flush_toggle_seen;
    reg axi_reset_seen;

    always @(posedge clk) begin
        flush_toggle_seen <= flush_toggle;
        axi_reset_seen    <= ~axi_rst_n;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cfg_flush <= 1'b0;
        else
            cfg_flush <= (flush_toggle ^ flush_toggle_seen) & axi_rst_n & ~axi_reset_seen;
    end

    // EVENT COUNTERS
    reg        op_done_event;
    reg        fault_event;
    reg [7:0]  tlb_miss_events;
    reg [7:0]  merge_events;
    reg [3:0]  tlb_miss_count;
    reg [3:0]  merge_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_done_event   <= 1'b0;
            fault_event     <= 1'b0;
            tlb_miss_events <= 8'd0;
            merge_events    <= 8'd0;
        end else begin
            op_done_event   <= stat_op_done;
            fault_event     <= stat_fault;
            tlb_miss_events <= stat_tlb_miss;
            merge_events    <= stat_merge;
        end
    end

    function [3:0] population;
        input [7:0] bits;
        integer bit_index;
        begin
            population = 4'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                population = population + {3'd0, bits[bit_index]};
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            tlb_miss_count <= 4'd0;
            merge_count    <= 4'd0;
        end else begin
            tlb_miss_count <= population(tlb_miss_events);
            merge_count    <= population(merge_events);
        end
    end

    // Each counter adds at most eight to its low nibble, so the nibble carries at most every other
    // cycle. The upper 28 bits step by one on that carry. Whether each group of four upper bits is
    // all ones is registered in the cycle after they change, which is in time for the next carry
    // and keeps the upper bits off a 28-bit carry chain.
    wire [3:0]  counter_increment [0:3];
    wire [31:0] counter_value [0:3];

    assign counter_increment[0] = {3'd0, op_done_event};
    assign counter_increment[1] = {3'd0, fault_event};
    assign counter_increment[2] = tlb_miss_count;
    assign counter_increment[3] = merge_count;

    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 4; counter_index = counter_index + 1) begin : g_counter
            reg  [3:0]  low;
            reg  [27:0] high;
            reg  [6:0]  high_ones;         // group g: high[4g+3:4g] all ones
            reg  [27:0] high_toggle;
            wire [4:0]  low_sum;
            integer     bit_index;
            integer     group_index;

            assign low_sum = {1'b0, low} + {1'b0, counter_increment[counter_index]};

            always @(*) begin
                for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
                    high_toggle[bit_index] = low_sum[4] &
                        ((high_ones | ~((7'd1 << (bit_index / 4)) - 7'd1)) == 7'h7f) &
                        ((high | ~(((28'd1 << bit_index) - 28'd1) & ~((28'd1 << (bit_index & ~3)) - 28'd1))) == 28'hfffffff);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    low  <= 4'd0;
                    high <= 28'd0;
                end else begin
                    low  <= low_sum[3:0];
                    high <= high ^ high_toggle;
                end
            end

            // No reset is needed here, because the low nibble cannot carry in the first cycle
            // after a reset, by which time the groups of the cleared upper bits are seen.
            always @(posedge clk) begin
                for (group_index = 0; group_index < 7; group_index = group_index + 1)
                    high_ones[group_index] <= high[4*group_index+:4] == 4'hf;
            end

            assign counter_value[counter_index] = {high, low};
        end
    endgenerate

    // READ CHANNEL
    // The core clock counters and levels are read straight into aclk registers, because aclk is
    // generated from clk with aligned edges and these paths are timed as one cycle of clk.
    reg        read_address_held;
    reg [11:0] read_address;

    wire read_address_take;
    wire read_respond;
    wire read_response_next;
    wire read_address_held_next;

    assign read_address_take      = s_axi_arvalid & read_address_ready;
    assign read_respond           = read_address_held & ~read_response_valid;
    assign read_address_held_next = (read_address_held | read_address_take) & ~read_respond;
    assign read_response_next     = read_respond | (read_response_valid & ~s_axi_rready);

    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            read_address_ready  <= 1'b0;
            read_response_valid <= 1'b0;
            read_address_held   <= 1'b0;
        end else begin
            read_address_ready  <= ~read_address_held_next & ~read_response_next;
            read_response_valid <= read_response_next;
            read_address_held   <= read_address_held_next;
        end
    end

    always @(posedge aclk) begin
        if (read_address_take)
            read_address <= s_axi_araddr;
    end

    // READ DATA
    reg [31:0] read_value;
    reg        read_error;

    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (read_address)
            OFFSET_ID:         read_value = ID_VALUE;
            OFFSET_CTRL:       read_value = {30'd0, cfg_hash_mode, cfg_merge_enable};
            OFFSET_FLUSH:      read_value = 32'd0;
            OFFSET_STATUS:     read_value = {29'd0, stat_fault_stop, stat_bist_own, stat_idle};
            OFFSET_OPS:        read_value = counter_value[0];
            OFFSET_FAULTS:     read_value = counter_value[1];
            OFFSET_TLB_MISSES: read_value = counter_value[2];
            OFFSET_MERGES:     read_value = counter_value[3];
            default:           read_error = 1'b1;
        endcase
    end

    always @(posedge aclk) begin
        if (!axi_rst_n) begin
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= RESPONSE_OKAY;
        end else if (read_respond) begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end
    end

endmodule
