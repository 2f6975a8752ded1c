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
    input  logic          ctrl_enable,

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

    // Local reset root
    logic reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // --------------------------------------------------------------------
    // Temporal staging
    // --------------------------------------------------------------------

    logic [127:0] temporal_beat;
    logic         temporal_take;

    temporal_staging u_staging (
        .clk                (clk),
        .reset              (reset_q),
        .scan_en            (scan_en),
        .ctrl_enable        (ctrl_enable),
        .temporal_in_tdata  (temporal_in_tdata),
        .temporal_in_tvalid (temporal_in_tvalid),
        .temporal_in_tready (temporal_in_tready),
        .tin_beats_written  (tin_beats_written),
        .head_beat          (temporal_beat),
        .head_take          (temporal_take)
    );

    // --------------------------------------------------------------------
    // L-2 stage and costs
    // --------------------------------------------------------------------

    logic         tile_start;
    logic         tile_start_parity;
    logic         tile_force;
    logic [15:0]  tile_recip;
    logic [15:0]  tile_round;
    logic [15:0]  tile_step;
    logic         candidate_valid;
    logic         candidate_first;
    logic         candidate_last;
    logic         candidate_parity;
    logic [6:0]   candidate_index;
    logic [255:0] candidate_word;

    l2_stage u_l2_stage (
        .clk                (clk),
        .reset              (reset_q),
        .scan_en            (scan_en),
        .l2in_valid         (l2in_valid),
        .l2in_source        (l2in_source),
        .l2in_pred          (l2in_pred),
        .l2in_first         (l2in_first),
        .l2in_last          (l2in_last),
        .l2in_force         (l2in_force),
        .l2in_recip         (l2in_recip),
        .l2in_round         (l2in_round),
        .l2in_step          (l2in_step),
        .temporal_beat      (temporal_beat),
        .temporal_take      (temporal_take),
        .tile_start         (tile_start),
        .tile_start_parity  (tile_start_parity),
        .tile_force         (tile_force),
        .tile_recip         (tile_recip),
        .tile_round         (tile_round),
        .tile_step          (tile_step),
        .candidate_valid    (candidate_valid),
        .candidate_first    (candidate_first),
        .candidate_last     (candidate_last),
        .candidate_parity   (candidate_parity),
        .candidate_index    (candidate_index),
        .candidate_word     (candidate_word)
    );

    logic         costs_valid;
    logic         costs_parity;
    logic [25:0]  cost_difference;

    cost_accumulator u_costs (
        .clk             (clk),
        .reset           (reset_q),
        .scan_en         (scan_en),
        .beat_valid      (candidate_valid),
        .beat_first      (candidate_first),
        .beat_last       (candidate_last),
        .beat_parity     (candidate_parity),
        .candidate_word  (candidate_word),
        .costs_valid     (costs_valid),
        .costs_parity    (costs_parity),
        .cost_difference (cost_difference)
    );

    // --------------------------------------------------------------------
    // Candidate buffer
    // --------------------------------------------------------------------

    logic         written;
    logic         written_last;
    logic         written_parity;
    logic         read_valid;
    logic         read_parity;
    logic [6:0]   read_index;
    logic         read_blocked;
    logic [255:0] read_word;

    candidate_buffer u_candidates (
        .clk            (clk),
        .reset          (reset_q),
        .scan_en        (scan_en),
        .write_valid    (candidate_valid),
        .write_last     (candidate_last),
        .write_parity   (candidate_parity),
        .write_index    (candidate_index),
        .write_word     (candidate_word),
        .written        (written),
        .written_last   (written_last),
        .written_parity (written_parity),
        .read_valid     (read_valid),
        .read_parity    (read_parity),
        .read_index     (read_index),
        .read_blocked   (read_blocked),
        .read_word      (read_word)
    );

    // --------------------------------------------------------------------
    // Decision and L-2 output
    // --------------------------------------------------------------------

    logic         level_valid;
    logic         level_upper;
    logic         level_parity;
    logic [6:0]   level_index;
    logic         level_last;
    logic         level_refresh;
    logic [15:0]  level_step;
    logic [63:0]  level_data;
    logic [59:0]  level_previous;

    l2_output u_l2_output (
        .clk               (clk),
        .reset             (reset_q),
        .scan_en           (scan_en),
        .tile_start        (tile_start),
        .tile_start_parity (tile_start_parity),
        .tile_force        (tile_force),
        .tile_recip        (tile_recip),
        .tile_round        (tile_round),
        .tile_step         (tile_step),
        .costs_valid       (costs_valid),
        .costs_parity      (costs_parity),
        .cost_difference   (cost_difference),
        .written           (written),
        .written_last      (written_last),
        .written_parity    (written_parity),
        .read_valid        (read_valid),
        .read_parity       (read_parity),
        .read_index        (read_index),
        .read_blocked      (read_blocked),
        .read_word         (read_word),
        .level_valid       (level_valid),
        .level_upper       (level_upper),
        .level_parity      (level_parity),
        .level_index       (level_index),
        .level_last        (level_last),
        .level_refresh     (level_refresh),
        .level_step        (level_step),
        .level_data        (level_data),
        .level_previous    (level_previous),
        .l2_data           (l2_data),
        .l2_valid          (l2_valid),
        .l2_ready          (l2_ready),
        .l2_last           (l2_last),
        .l2_refresh        (l2_refresh),
        .l2_tile_sent      (l2_tile_sent),
        .tile_done_refresh (tile_done_refresh)
    );

    assign tile_done = l2_tile_sent;

    // --------------------------------------------------------------------
    // Temporal update and output
    // --------------------------------------------------------------------

    logic         tout_write_valid;
    logic         tout_write_parity;
    logic [5:0]   tout_write_address;
    logic         tout_write_last;
    logic [255:0] tout_write_word;

    temporal_update u_update (
        .clk            (clk),
        .reset          (reset_q),
        .scan_en        (scan_en),
        .level_valid    (level_valid),
        .level_upper    (level_upper),
        .level_parity   (level_parity),
        .level_index    (level_index),
        .level_last     (level_last),
        .level_refresh  (level_refresh),
        .level_step     (level_step),
        .level_data     (level_data),
        .level_previous (level_previous),
        .write_valid    (tout_write_valid),
        .write_parity   (tout_write_parity),
        .write_address  (tout_write_address),
        .write_last     (tout_write_last),
        .write_word     (tout_write_word)
    );

    temporal_out_port u_temporal_out (
        .clk                 (clk),
        .reset               (reset_q),
        .scan_en             (scan_en),
        .write_valid         (tout_write_valid),
        .write_parity        (tout_write_parity),
        .write_address       (tout_write_address),
        .write_last          (tout_write_last),
        .write_word          (tout_write_word),
        .temporal_out_tdata  (temporal_out_tdata),
        .temporal_out_tvalid (temporal_out_tvalid),
        .temporal_out_tready (temporal_out_tready),
        .temporal_out_tlast  (temporal_out_tlast),
        .tile_slot_release   (tile_slot_release)
    );

endmodule
