// Reset synchronizer

module reset_sync #(
    parameter bit SYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    generate
        if (SYNC_ASSERT) begin : g_sync_assert
            // Sample the reset so that it asserts on a clock edge as well
            always_ff @(posedge clk) begin
                stage1 <= rst_n;
                stage2 <= stage1;
            end
        end else begin : g_async_assert
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end
        end
    endgenerate

    // Hand the reset to the tester
    assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
