// ==========================================================================
// residual_back.sv
// L-2 stage, decision, quantizer and temporal update
// ==========================================================================

module residual_back #(
    parameter int LANES = 8
) (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Temporal in stream
    input  logic [127:0]  temporal_in_tdata,
    input  logic          temporal_in_tvalid,
    output logic          temporal_in_tready,
    input  logic          temporal_in_tlast,

    // Temporal out stream
    output logic [127:0]  temporal_out_tdata,
    output logic          temporal_out_tvalid,
    input  logic          temporal_out_tready,
    output logic          temporal_out_tlast,

    // L-2 coefficient link
    output logic [127:0]  l2_data,
    output logic          l2_valid,
    input  logic          l2_ready,
    output logic          l2_last,
    output logic          l2_refresh,

    // L-2 input beats
    input  logic          l2in_valid,
    input  logic [79:0]   l2in_source,
    input  logic [79:0]   l2in_pred,
    input  logic          l2in_first,
    input  logic          l2in_last,
    input  logic          l2in_force,
    input  logic [15:0]   l2in_recip,
    input  logic [15:0]   l2in_round,
    input  logic [15:0]   l2in_step,

    // Credits to the front end
    output logic [1:0]    tin_beats_written,
    output logic          tile_slot_release,
    output logic          l2_tile_sent,

    // Tile events
    output logic          tile_done,
    output logic          tile_done_refresh
);

    assign temporal_in_tready  = 1'b0;
    assign temporal_out_tdata  = '0;
    assign temporal_out_tvalid = 1'b0;
    assign temporal_out_tlast  = 1'b0;
    assign l2_data             = '0;
    assign l2_valid            = 1'b0;
    assign l2_last             = 1'b0;
    assign l2_refresh          = 1'b0;
    assign tin_beats_written   = 2'd0;
    assign tile_slot_release   = 1'b0;
    assign l2_tile_sent        = 1'b0;
    assign tile_done           = 1'b0;
    assign tile_done_refresh   = 1'b0;

endmodule
