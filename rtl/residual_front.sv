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

    logic reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // ----------------------------------------------------------------------
    // Source port and sequencing
    // ----------------------------------------------------------------------

    logic          take;
    logic          port_open;
    logic          port_accept;
    logic          port_next_last;
    logic          head_valid;
    logic [127:0]  head_data;
    logic          head_last;
    logic [2:0]    head_user;

    logic          capture_force_refresh;
    logic [7:0]    capture_luma_width;
    logic [10:0]   capture_luma_height;
    logic [7:0]    capture_chroma_width;
    logic [10:0]   capture_chroma_height;
    logic [15:0]   capture_l1_recip;
    logic [15:0]   capture_l1_round;
    logic [15:0]   capture_l1_step;
    logic [15:0]   capture_l2_recip;
    logic [15:0]   capture_l2_round;
    logic [15:0]   capture_l2_step;

    source_port u_source_port (
        .clk                   (clk),
        .reset                 (reset_q),
        .source_tdata          (source_tdata),
        .source_tvalid         (source_tvalid),
        .source_tready         (source_tready),
        .source_tlast          (source_tlast),
        .source_tuser          (source_tuser),
        .ctrl_enable           (ctrl_enable),
        .port_open             (port_open),
        .ctrl_force_refresh    (ctrl_force_refresh),
        .luma_width_tiles      (luma_width_tiles),
        .luma_height_blocks    (luma_height_blocks),
        .chroma_width_tiles    (chroma_width_tiles),
        .chroma_height_blocks  (chroma_height_blocks),
        .l1_recip              (l1_recip),
        .l1_round              (l1_round),
        .l1_step               (l1_step),
        .l2_recip              (l2_recip),
        .l2_round              (l2_round),
        .l2_step               (l2_step),
        .head_valid            (head_valid),
        .head_data             (head_data),
        .head_last             (head_last),
        .head_user             (head_user),
        .take                  (take),
        .port_accept           (port_accept),
        .port_next_last        (port_next_last),
        .capture_force_refresh (capture_force_refresh),
        .capture_luma_width    (capture_luma_width),
        .capture_luma_height   (capture_luma_height),
        .capture_chroma_width  (capture_chroma_width),
        .capture_chroma_height (capture_chroma_height),
        .capture_l1_recip      (capture_l1_recip),
        .capture_l1_round      (capture_l1_round),
        .capture_l1_step       (capture_l1_step),
        .capture_l2_recip      (capture_l2_recip),
        .capture_l2_round      (capture_l2_round),
        .capture_l2_step       (capture_l2_step)
    );

    logic             base_valid;
    logic             base_valid_next;
    logic [39:0]      base_block;
    logic             ring_room;
    logic             l1_room;
    logic             beat_bottom;
    logic [3:0]       block_row;
    logic [3:0]       block_column;
    logic             tile_parity;
    logic             block_coded;
    logic             block_l1_last;

    logic [1:0][7:0]  context_column;
    logic [1:0]       context_first_column;
    logic [1:0]       context_last_column;
    logic [1:0]       context_first_row;
    logic [1:0]       context_last_row;
    logic [1:0][3:0]  context_coded_rows;
    logic [1:0][15:0] context_l1_recip;
    logic [1:0][15:0] context_l1_round;
    logic [1:0][15:0] context_l1_step;
    logic [1:0][15:0] context_l2_recip;
    logic [1:0][15:0] context_l2_round;
    logic [1:0][15:0] context_l2_step;
    logic [1:0]       context_force_refresh;

    plane_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                   (clk),
        .reset                 (reset_q),
        .head_valid            (head_valid),
        .head_last             (head_last),
        .head_user             (head_user),
        .take                  (take),
        .port_accept           (port_accept),
        .port_next_last        (port_next_last),
        .port_open             (port_open),
        .capture_force_refresh (capture_force_refresh),
        .capture_luma_width    (capture_luma_width),
        .capture_luma_height   (capture_luma_height),
        .capture_chroma_width  (capture_chroma_width),
        .capture_chroma_height (capture_chroma_height),
        .capture_l1_recip      (capture_l1_recip),
        .capture_l1_round      (capture_l1_round),
        .capture_l1_step       (capture_l1_step),
        .capture_l2_recip      (capture_l2_recip),
        .capture_l2_round      (capture_l2_round),
        .capture_l2_step       (capture_l2_step),
        .base_valid            (base_valid),
        .base_valid_next       (base_valid_next),
        .ring_room             (ring_room),
        .l1_room               (l1_room),
        .tin_beats_written     (tin_beats_written),
        .tile_slot_release     (tile_slot_release),
        .l2_tile_sent          (l2_tile_sent),
        .beat_bottom           (beat_bottom),
        .block_row             (block_row),
        .block_column          (block_column),
        .tile_parity           (tile_parity),
        .block_coded           (block_coded),
        .block_l1_last         (block_l1_last),
        .context_column        (context_column),
        .context_first_column  (context_first_column),
        .context_last_column   (context_last_column),
        .context_first_row     (context_first_row),
        .context_last_row      (context_last_row),
        .context_coded_rows    (context_coded_rows),
        .context_l1_recip      (context_l1_recip),
        .context_l1_round      (context_l1_round),
        .context_l1_step       (context_l1_step),
        .context_l2_recip      (context_l2_recip),
        .context_l2_round      (context_l2_round),
        .context_l2_step       (context_l2_step),
        .context_force_refresh (context_force_refresh),
        .event_order_error     (event_order_error),
        .event_source_framing  (event_source_framing)
    );

    // ----------------------------------------------------------------------
    // Base blocks and delayed source
    // ----------------------------------------------------------------------

    base_fifo u_base_fifo (
        .clk                (clk),
        .reset              (reset_q),
        .scan_en            (scan_en),
        .base_tdata         (base_tdata),
        .base_tvalid        (base_tvalid),
        .base_tready        (base_tready),
        .base_tlast         (base_tlast),
        .ctrl_enable        (ctrl_enable),
        .head_valid         (base_valid),
        .head_valid_next    (base_valid_next),
        .head_data          (base_block),
        .pop                (take & beat_bottom),
        .event_base_framing (event_base_framing)
    );

    logic        source_pop;
    logic [79:0] source_data;

    source_delay u_source_delay (
        .clk        (clk),
        .reset      (reset_q),
        .scan_en    (scan_en),
        .write      (take & block_coded),
        .write_data (head_data),
        .room       (ring_room),
        .head_data  (source_data),
        .pop        (source_pop)
    );

    // ----------------------------------------------------------------------
    // L-1 stage and link
    // ----------------------------------------------------------------------

    logic            level_valid;
    logic [63:0]     level_data;
    logic            level_last;
    logic            lookahead_valid;
    logic            lookahead_parity;
    logic [3:0]      lookahead_row;
    logic [3:0]      lookahead_column;
    logic            upcoming_valid;
    logic            upcoming_parity;
    logic [3:0]      upcoming_row;
    logic [3:0]      upcoming_column;
    logic            recon_valid;
    logic            recon_parity;
    logic [3:0]      recon_row;
    logic [3:0]      recon_column;
    logic [3:0][9:0] recon;

    l1_stage u_l1_stage (
        .clk              (clk),
        .reset            (reset_q),
        .scan_en          (scan_en),
        .take             (take),
        .beat_bottom      (beat_bottom),
        .beat_data        (head_data),
        .block_row        (block_row),
        .block_column     (block_column),
        .tile_parity      (tile_parity),
        .block_coded      (block_coded),
        .block_l1_last    (block_l1_last),
        .base_block       (base_block),
        .context_l1_recip (context_l1_recip),
        .context_l1_round (context_l1_round),
        .context_l1_step  (context_l1_step),
        .level_valid      (level_valid),
        .level_data       (level_data),
        .level_last       (level_last),
        .lookahead_valid  (lookahead_valid),
        .lookahead_parity (lookahead_parity),
        .lookahead_row    (lookahead_row),
        .lookahead_column (lookahead_column),
        .upcoming_valid   (upcoming_valid),
        .upcoming_parity  (upcoming_parity),
        .upcoming_row     (upcoming_row),
        .upcoming_column  (upcoming_column),
        .recon_valid      (recon_valid),
        .recon_parity     (recon_parity),
        .recon_row        (recon_row),
        .recon_column     (recon_column),
        .recon            (recon)
    );

    l1_output u_l1_output (
        .clk         (clk),
        .reset       (reset_q),
        .scan_en     (scan_en),
        .level_valid (level_valid),
        .level_data  (level_data),
        .level_last  (level_last),
        .consume     (take & beat_bottom & block_coded),
        .room        (l1_room),
        .l1_data     (l1_data),
        .l1_valid    (l1_valid),
        .l1_ready    (l1_ready),
        .l1_last     (l1_last)
    );

    // ----------------------------------------------------------------------
    // Line buffer and upsampler
    // ----------------------------------------------------------------------

    logic [3:0][9:0] above;

    line_buffer u_line_buffer (
        .clk                 (clk),
        .reset               (reset_q),
        .scan_en             (scan_en),
        .lookahead_valid     (lookahead_valid),
        .lookahead_parity    (lookahead_parity),
        .lookahead_row       (lookahead_row),
        .lookahead_column    (lookahead_column),
        .recon_valid         (recon_valid),
        .recon_parity        (recon_parity),
        .recon_row           (recon_row),
        .recon_column        (recon_column),
        .recon               (recon),
        .context_column      (context_column),
        .context_first_row   (context_first_row),
        .context_last_column (context_last_column),
        .above               (above)
    );

    logic [5:0][85:0]     row_terms;
    logic                 block_valid;
    logic                 block_parity;
    logic                 block_first;
    logic                 block_last;

    upsampler_window u_window (
        .clk                  (clk),
        .reset                (reset_q),
        .scan_en              (scan_en),
        .upcoming_valid       (upcoming_valid),
        .upcoming_parity      (upcoming_parity),
        .upcoming_row         (upcoming_row),
        .upcoming_column      (upcoming_column),
        .recon_valid          (recon_valid),
        .recon                (recon),
        .above                (above),
        .context_first_column (context_first_column),
        .context_last_column  (context_last_column),
        .context_first_row    (context_first_row),
        .context_last_row     (context_last_row),
        .context_coded_rows   (context_coded_rows),
        .row_terms            (row_terms),
        .block_valid          (block_valid),
        .block_parity         (block_parity),
        .block_first          (block_first),
        .block_last           (block_last)
    );

    upsampler_filter u_filter (
        .clk                   (clk),
        .reset                 (reset_q),
        .scan_en               (scan_en),
        .row_terms             (row_terms),
        .block_valid           (block_valid),
        .block_parity          (block_parity),
        .block_first           (block_first),
        .block_last            (block_last),
        .context_l2_recip      (context_l2_recip),
        .context_l2_round      (context_l2_round),
        .context_l2_step       (context_l2_step),
        .context_force_refresh (context_force_refresh),
        .source_data           (source_data),
        .source_pop            (source_pop),
        .l2in_valid            (l2in_valid),
        .l2in_source           (l2in_source),
        .l2in_pred             (l2in_pred),
        .l2in_first            (l2in_first),
        .l2in_last             (l2in_last),
        .l2in_force            (l2in_force),
        .l2in_recip            (l2in_recip),
        .l2in_round            (l2in_round),
        .l2in_step             (l2in_step)
    );

endmodule
