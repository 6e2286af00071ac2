// 64x64 one-read one-write register file with a memory BIST port.
module vagu_sram_64x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        bist_sel,
    input  wire        bist_ren,
    input  wire [5:0]  bist_raddr,
    input  wire        bist_wen,
    input  wire [5:0]  bist_waddr,
    input  wire [63:0] bist_wdata
);

    wire        macro_ren;
    wire [5:0]  macro_raddr;
    wire        macro_wen;
    wire [5:0]  macro_waddr;
    wire [63:0] macro_wdata;

    // BIST ACCESS MUX
    assign macro_ren   = bist_sel ? bist_ren   : ren;
    assign macro_raddr = bist_sel ? bist_raddr : raddr;
    assign macro_wen   = bist_sel ? bist_wen   : wen;
    assign macro_waddr = bist_sel ? bist_waddr : waddr;
    assign macro_wdata = bist_sel ? bist_wdata : wdata;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
