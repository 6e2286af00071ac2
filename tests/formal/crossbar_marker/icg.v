// Behavioural model of the kit's integrated clock gate for formal runs.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // The kit's own model is built on a user-defined primitive, which the formal tools cannot read.
    // This one has its function: a latch open while CLK is low takes ENA | SE, and GCLK is CLK and the latch.
    reg enable_latch;

    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
