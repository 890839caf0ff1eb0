// Reset synchroniser

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n
);

    logic flop_rst_n;
    logic stage1_q;
    logic stage2_q;

    // Reset the stages from the test reset in test mode, so that a source
    // driven by scan flops cannot clear them while the chains shift.
    assign flop_rst_n = test_mode ? test_rst_n : arst_n;

    always_ff @(posedge clk or negedge flop_rst_n) begin
        if (!flop_rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n = test_mode ? test_rst_n : stage2_q;

endmodule
