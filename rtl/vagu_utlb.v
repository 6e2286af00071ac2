// Fully associative micro-TLB of one lane with its refill request.
module vagu_utlb #(
    parameter TLB_ENTRIES = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        address_valid,
    input  wire [47:6] address,
    input  wire        address_misaligned,
    output reg         match_valid,
    output wire        miss,
    output wire [37:0] line,
    output reg         match_misaligned,
    output reg         match_fault,
    input  wire        flush,
    output reg         tlb_req_valid,
    output reg  [35:0] tlb_req_vpn,
    input  wire        tlb_rsp_valid,
    input  wire [31:0] tlb_rsp_ppn,
    input  wire        tlb_rsp_fault,
    input  wire        tlb_rsp_large,
    output reg         stat_tlb_miss
);

    // PORT REGISTERS
    reg        flush_registered;
    reg        response_valid;
    reg [31:0] response_ppn;
    reg        response_fault;
    reg        response_large;

    always @(posedge clk) begin
        if (rst) begin
            flush_registered <= 1'b0;
            response_valid   <= 1'b0;
        end else begin
            flush_registered <= flush;
            response_valid   <= tlb_rsp_valid;
        end
    end

    always @(posedge clk) begin
        response_ppn   <= tlb_rsp_ppn;
        response_fault <= tlb_rsp_fault;
        response_large <= tlb_rsp_large;
    end

    // REFILL CONTROL
    reg  [TLB_ENTRIES-1:0] victim;
    reg                    pending;
    wire                   refill;
    wire                   install;

    assign refill  = response_valid & pending;
    assign install = refill & ~response_fault;

    // ENTRIES
    // A large entry covers a 2 MB page. Its stored PPN bits 8 to 0 are zero, so that the select
    // stage only ORs in the virtual address bits, and its large bit masks the low VPN compare.
    reg  [TLB_ENTRIES-1:0]    entry_valid;
    wire [TLB_ENTRIES*32-1:0] entry_ppn;
    wire [TLB_ENTRIES-1:0]    entry_large;
    wire [TLB_ENTRIES-1:0]    hit;

    genvar index;
    generate
        for (index = 0; index < TLB_ENTRIES; index = index + 1) begin : entry
            wire       entry_clock;
            reg [35:0] vpn;
            reg [31:0] ppn;
            reg        large_page;

            vagu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (install & victim[index]),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                vpn        <= tlb_req_vpn;
                ppn        <= {response_ppn[31:9], response_ppn[8:0] & {9{~response_large}}};
                large_page <= response_large;
            end

            assign entry_ppn[index*32 +: 32] = ppn;
            assign entry_large[index]        = large_page;
            assign hit[index]                = entry_valid[index] & (vpn[35:9] == address[47:21]) &
                                               (large_page | (vpn[8:0] == address[20:12]));
        end
    endgenerate

    // A flush in the cycle of an install leaves the new entry invalid. The waiting element still
    // takes the answered translation, so it is not asked for again.
    always @(posedge clk) begin
        if (rst | flush_registered)
            entry_valid <= {TLB_ENTRIES{1'b0}};
        else if (install)
            entry_valid <= entry_valid | victim;
    end

    // ROUND ROBIN VICTIM
    always @(posedge clk) begin
        if (rst)
            victim <= {{(TLB_ENTRIES-1){1'b0}}, 1'b1};
        else if (install)
            victim <= {victim[TLB_ENTRIES-2:0], victim[TLB_ENTRIES-1]};
    end

    // MATCH REGISTER
    // On a miss the element stays here with the pipeline frozen. The refill loads its hit vector
    // with the installed entry, or marks it as a translation fault.
    wire                   match_clock;
    reg  [TLB_ENTRIES-1:0] match_hit;
    reg  [47:6]            match_address;

    vagu_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (advance & address_valid),
        .test_enable (scan_en),
        .gclk        (match_clock)
    );

    always @(posedge match_clock) begin
        match_address <= address;
    end

    always @(posedge clk) begin
        if (rst)
            match_valid <= 1'b0;
        else if (advance)
            match_valid <= address_valid;
    end

    reg match_miss;

    always @(posedge clk) begin
        if (advance) begin
            match_hit        <= hit;
            match_miss       <= ~address_misaligned & (hit == {TLB_ENTRIES{1'b0}});
            match_misaligned <= address_misaligned;
            match_fault      <= 1'b0;
        end else if (refill) begin
            match_miss <= 1'b0;
            if (response_fault)
                match_fault <= 1'b1;
            else
                match_hit <= victim;
        end
    end

    assign miss = match_valid & match_miss;

    // REFILL REQUEST
    always @(posedge clk) begin
        if (rst) begin
            pending       <= 1'b0;
            tlb_req_valid <= 1'b0;
            stat_tlb_miss <= 1'b0;
        end else begin
            tlb_req_valid <= miss & ~pending;
            stat_tlb_miss <= miss & ~pending;
            if (miss & ~pending)
                pending <= 1'b1;
            else if (refill)
                pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (miss & ~pending)
            tlb_req_vpn <= match_address[47:12];
    end

    // PPN SELECT
    reg [31:0] selected_ppn;
    reg        selected_large;
    integer    select_index;

    always @(*) begin
        selected_ppn   = 32'd0;
        selected_large = 1'b0;
        for (select_index = 0; select_index < TLB_ENTRIES; select_index = select_index + 1) begin
            selected_ppn   = selected_ppn | (entry_ppn[select_index*32 +: 32] & {32{match_hit[select_index]}});
            selected_large = selected_large | (entry_large[select_index] & match_hit[select_index]);
        end
    end

    assign line = {selected_ppn[31:9], selected_ppn[8:0] | (match_address[20:12] & {9{selected_large}}), match_address[11:6]};

endmodule
