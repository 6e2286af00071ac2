// Registers of the miter that advance on every solver step.
module crossbar_marker_steps (
    input  wire          rst,
    input  wire [428:0]  stimulus,
    output reg           clk = 1'b0,
    output reg           first = 1'b1,
    output reg           reset_seen = 1'b0,
    output reg  [428:0]  stimulus_past
);

    // The Verilog reader takes this attribute as the solver's own step, and the SystemVerilog one does not,
    // so this module stands in its own file.
    (* gclk *) wire step;

    always @(posedge step) begin
        clk <= !clk;
        first <= 1'b0;
        reset_seen <= reset_seen | (rst & !clk);
        stimulus_past <= stimulus;
    end

endmodule
