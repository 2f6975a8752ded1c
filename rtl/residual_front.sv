// ==========================================================================
// residual_front.sv
// Source sequencing, L-1 stage and upsampler
// ==========================================================================

module residual_front #(
    parameter int LANES = 8
) (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Source stream
    input  logic [127:0]  source_tdata,
    input  logic          source_tvalid,
    output logic          source_tready,
    input  logic          source_tlast,
    input  logic [2:0]    source_tuser,

    // Base stream
    input  logic [63:0]   base_tdata,
    input  logic          base_tvalid,
    output logic          base_tready,
    input  logic          base_tlast,

    // L-1 coefficient link
    output logic [63:0]   l1_data,
    output logic          l1_valid,
    input  logic          l1_ready,
    output logic          l1_last,

    // Live register values
    input  logic          ctrl_enable,
    input  logic          ctrl_force_refresh,
    input  logic [7:0]    luma_width_tiles,
    input  logic [10:0]   luma_height_blocks,
    input  logic [7:0]    chroma_width_tiles,
    input  logic [10:0]   chroma_height_blocks,
    input  logic [15:0]   l1_recip,
    input  logic [15:0]   l1_round,
    input  logic [15:0]   l1_step,
    input  logic [15:0]   l2_recip,
    input  logic [15:0]   l2_round,
    input  logic [15:0]   l2_step,

    // Status events
    output logic          event_order_error,
    output logic          event_source_framing,
    output logic          event_base_framing,

    // L-2 input beats
    output logic          l2in_valid,
    output logic [79:0]   l2in_source,
    output logic [79:0]   l2in_pred,
    output logic          l2in_first,
    output logic          l2in_last,
    output logic          l2in_force,
    output logic [15:0]   l2in_recip,
    output logic [15:0]   l2in_round,
    output logic [15:0]   l2in_step,

    // Credits from the back end
    input  logic [1:0]    tin_beats_written,
    input  logic          tile_slot_release,
    input  logic          l2_tile_sent
);

    assign source_tready        = 1'b0;
    assign base_tready          = 1'b0;
    assign l1_data              = '0;
    assign l1_valid             = 1'b0;
    assign l1_last              = 1'b0;
    assign event_order_error    = 1'b0;
    assign event_source_framing = 1'b0;
    assign event_base_framing   = 1'b0;
    assign l2in_valid           = 1'b0;
    assign l2in_source          = '0;
    assign l2in_pred            = '0;
    assign l2in_first           = 1'b0;
    assign l2in_last            = 1'b0;
    assign l2in_force           = 1'b0;
    assign l2in_recip           = '0;
    assign l2in_round           = '0;
    assign l2in_step            = '0;

endmodule
