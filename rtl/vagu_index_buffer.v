// Index buffer of one lane, a 64-entry circular FIFO in one register-file macro.
module vagu_index_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        vrf_valid,
    input  wire [47:0] vrf_data,
    output reg         vrf_credit,
    output reg         available,
    input  wire        read,
    output wire [47:0] read_data,
    input  wire        bist_sel,
    input  wire        bist_ren,
    input  wire [5:0]  bist_raddr,
    input  wire        bist_wen,
    input  wire [5:0]  bist_waddr,
    input  wire [63:0] bist_wdata,
    output wire [63:0] bist_rdata
);

    // PORT REGISTERS
    reg        write_valid;
    reg [47:0] write_data;

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= vrf_valid;
    end

    always @(posedge clk) begin
        write_data <= vrf_data;
    end

    // POINTERS
    // An entry counts as present from the cycle after its write, so a read never meets the
    // address that is being written.
    reg  [5:0] write_pointer;
    reg  [5:0] read_pointer;
    reg  [6:0] count;
    wire [6:0] count_written;
    wire [6:0] count_read;

    assign count_written = count + {6'd0, write_valid};
    assign count_read    = count_written - 7'd1;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            count         <= 7'd0;
            available     <= 1'b0;
            vrf_credit    <= 1'b0;
        end else begin
            if (write_valid)
                write_pointer <= write_pointer + 6'd1;
            if (read)
                read_pointer <= read_pointer + 6'd1;
            count      <= read ? count_read : count_written;
            available  <= read ? (count_written != 7'd1) : (count_written != 7'd0);
            vrf_credit <= read;
        end
    end

    // MACRO
    wire [63:0] macro_rdata;

    vagu_sram_64x64 u_sram (
        .clk        (clk),
        .ren        (read),
        .raddr      (read_pointer),
        .rdata      (macro_rdata),
        .wen        (write_valid),
        .waddr      (write_pointer),
        .wdata      ({16'd0, write_data}),
        .bist_sel   (bist_sel),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata)
    );

    assign read_data  = macro_rdata[47:0];
    assign bist_rdata = macro_rdata;

endmodule
