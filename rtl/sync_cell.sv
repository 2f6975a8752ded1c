// ==========================================================================
// sync_cell.sv
// Two-stage synchronizer for one level signal
// ==========================================================================

module sync_cell (
    input  logic clk,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    // The first stage samples a foreign signal and is kept off the scan chains
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= data_in;
            stage2 <= stage1;
        end
    end

    assign data_out = stage2;

endmodule
