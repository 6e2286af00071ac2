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

    // TEST BYPASS
    // In test mode the pin's reset passes around the synchronizer. The selection is built from library
    // cells that synthesis keeps, an inverter and an AND-OR: left to itself, synthesis had written it in
    // consensus form, whose third term joins the pin's reset to the output even with test_mode held
    // low, so that the raw reset reached the logic in functional mode.
    wire test_mode_n;

    INVx1_ASAP7_75t_R u_bypass_select_n (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_n_in),
        .B1 (test_mode_n),
        .B2 (plain_stage2),
        .Y  (rst_n_out)
    );

endmodule
