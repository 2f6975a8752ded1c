// ==========================================================================
// geoduck_res.sv
// LCEVC enhancement residual engine, top level
// ==========================================================================

module geoduck_res #(
    parameter int LANES = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          reg_clk,
    input  logic          reg_rst_n,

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

    // L-1 coefficient link
    output logic [63:0]   l1_data,
    output logic          l1_valid,
    input  logic          l1_ready,
    output logic          l1_last,

    // Register port
    input  logic          reg_req,
    input  logic          reg_we,
    input  logic [7:0]    reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,

    // Test
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

    logic          core_reset;
    logic          reg_reset;

    logic          ctrl_enable;
    logic          ctrl_force_refresh;
    logic [7:0]    luma_width_tiles;
    logic [10:0]   luma_height_blocks;
    logic [7:0]    chroma_width_tiles;
    logic [10:0]   chroma_height_blocks;
    logic [15:0]   l1_recip;
    logic [15:0]   l1_round;
    logic [15:0]   l1_step;
    logic [15:0]   l2_recip;
    logic [15:0]   l2_round;
    logic [15:0]   l2_step;

    logic          event_order_error;
    logic          event_source_framing;
    logic          event_base_framing;
    logic          tile_done;
    logic          tile_done_refresh;

    logic          l2in_valid;
    logic [79:0]   l2in_source;
    logic [79:0]   l2in_pred;
    logic          l2in_first;
    logic          l2in_last;
    logic          l2in_force;
    logic [15:0]   l2in_recip;
    logic [15:0]   l2in_round;
    logic [15:0]   l2in_step;

    logic [1:0]    tin_beats_written;
    logic          tile_slot_release;
    logic          l2_tile_sent;

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset)
    );

    reset_sync u_reg_reset (
        .clk        (reg_clk),
        .reset_n_in (reg_rst_n),
        .test_mode  (test_mode),
        .reset      (reg_reset)
    );

    // --------------------------------------------------------------------------
    // Registers
    // --------------------------------------------------------------------------

    register_block u_registers (
        .clk                  (clk),
        .core_reset           (core_reset),
        .scan_en              (scan_en),
        .reg_clk              (reg_clk),
        .reg_reset            (reg_reset),
        .reg_req              (reg_req),
        .reg_we               (reg_we),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_rdata            (reg_rdata),
        .event_order_error    (event_order_error),
        .event_source_framing (event_source_framing),
        .event_base_framing   (event_base_framing),
        .tile_done            (tile_done),
        .tile_done_refresh    (tile_done_refresh),
        .ctrl_enable          (ctrl_enable),
        .ctrl_force_refresh   (ctrl_force_refresh),
        .luma_width_tiles     (luma_width_tiles),
        .luma_height_blocks   (luma_height_blocks),
        .chroma_width_tiles   (chroma_width_tiles),
        .chroma_height_blocks (chroma_height_blocks),
        .l1_recip             (l1_recip),
        .l1_round             (l1_round),
        .l1_step              (l1_step),
        .l2_recip             (l2_recip),
        .l2_round             (l2_round),
        .l2_step              (l2_step)
    );

    // --------------------------------------------------------------------------
    // Front end
    // --------------------------------------------------------------------------

    residual_front #(
        .LANES (LANES)
    ) u_front (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .source_tdata         (source_tdata),
        .source_tvalid        (source_tvalid),
        .source_tready        (source_tready),
        .source_tlast         (source_tlast),
        .source_tuser         (source_tuser),
        .base_tdata           (base_tdata),
        .base_tvalid          (base_tvalid),
        .base_tready          (base_tready),
        .base_tlast           (base_tlast),
        .l1_data              (l1_data),
        .l1_valid             (l1_valid),
        .l1_ready             (l1_ready),
        .l1_last              (l1_last),
        .ctrl_enable          (ctrl_enable),
        .ctrl_force_refresh   (ctrl_force_refresh),
        .luma_width_tiles     (luma_width_tiles),
        .luma_height_blocks   (luma_height_blocks),
        .chroma_width_tiles   (chroma_width_tiles),
        .chroma_height_blocks (chroma_height_blocks),
        .l1_recip             (l1_recip),
        .l1_round             (l1_round),
        .l1_step              (l1_step),
        .l2_recip             (l2_recip),
        .l2_round             (l2_round),
        .l2_step              (l2_step),
        .event_order_error    (event_order_error),
        .event_source_framing (event_source_framing),
        .event_base_framing   (event_base_framing),
        .l2in_valid           (l2in_valid),
        .l2in_source          (l2in_source),
        .l2in_pred            (l2in_pred),
        .l2in_first           (l2in_first),
        .l2in_last            (l2in_last),
        .l2in_force           (l2in_force),
        .l2in_recip           (l2in_recip),
        .l2in_round           (l2in_round),
        .l2in_step            (l2in_step),
        .tin_beats_written    (tin_beats_written),
        .tile_slot_release    (tile_slot_release),
        .l2_tile_sent         (l2_tile_sent)
    );

    // --------------------------------------------------------------------------
    // Back end
    // --------------------------------------------------------------------------

    residual_back #(
        .LANES (LANES)
    ) u_back (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .ctrl_enable          (ctrl_enable),
        .temporal_in_tdata    (temporal_in_tdata),
        .temporal_in_tvalid   (temporal_in_tvalid),
        .temporal_in_tready   (temporal_in_tready),
        .temporal_in_tlast    (temporal_in_tlast),
        .temporal_out_tdata   (temporal_out_tdata),
        .temporal_out_tvalid  (temporal_out_tvalid),
        .temporal_out_tready  (temporal_out_tready),
        .temporal_out_tlast   (temporal_out_tlast),
        .l2_data              (l2_data),
        .l2_valid             (l2_valid),
        .l2_ready             (l2_ready),
        .l2_last              (l2_last),
        .l2_refresh           (l2_refresh),
        .l2in_valid           (l2in_valid),
        .l2in_source          (l2in_source),
        .l2in_pred            (l2in_pred),
        .l2in_first           (l2in_first),
        .l2in_last            (l2in_last),
        .l2in_force           (l2in_force),
        .l2in_recip           (l2in_recip),
        .l2in_round           (l2in_round),
        .l2in_step            (l2in_step),
        .tin_beats_written    (tin_beats_written),
        .tile_slot_release    (tile_slot_release),
        .l2_tile_sent         (l2_tile_sent),
        .tile_done            (tile_done),
        .tile_done_refresh    (tile_done_refresh)
    );

    // Chains are stitched by the flow
    assign scan_out = '0;

endmodule
