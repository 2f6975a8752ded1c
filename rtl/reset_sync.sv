// ==========================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==========================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset
);

    // Assertion is synchronous too, because the scan flops have no asynchronous reset
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    // In test mode the pin resets the domain directly, so that reset is controllable
    assign reset = test_mode ? ~reset_n_in : ~stage2;

endmodule
