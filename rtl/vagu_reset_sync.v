// Reset synchronizer with asynchronous assertion and two more plain stages.
module vagu_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg async_stage1;
    reg async_stage2;
    reg plain_stage1;
    reg plain_stage2;

    // ASYNCHRONOUS STAGES
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            async_stage1 <= 1'b0;
            async_stage2 <= 1'b0;
        end else begin
            async_stage1 <= 1'b1;
            async_stage2 <= async_stage1;
        end
    end

    // The plain stages make the assertion synchronous as well, because the logic behind them
    // resets synchronously and an asynchronous edge there would break setup and hold.
    always @(posedge clk) begin
        plain_stage1 <= async_stage2;
        plain_stage2 <= plain_stage1;
    end

    assign rst_n_out = test_mode ? rst_n_in : plain_stage2;

endmodule
