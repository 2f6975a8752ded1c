// ==========================================================================
// l2_output.sv
// Tile decision, L-2 quantizer and coefficient link
// ==========================================================================

module l2_output (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Tile start and settings
    input  logic          tile_start,
    input  logic          tile_start_parity,
    input  logic          tile_force,
    input  logic [15:0]   tile_recip,
    input  logic [15:0]   tile_round,
    input  logic [15:0]   tile_step,

    // Tile costs
    input  logic          costs_valid,
    input  logic          costs_parity,
    input  logic [25:0]   cost_difference,

    // Candidate words in the macros
    input  logic          written,
    input  logic          written_last,
    input  logic          written_parity,

    // Candidate reads
    output logic          read_valid,
    output logic          read_parity,
    output logic [6:0]    read_index,
    input  logic          read_blocked,
    input  logic [255:0]  read_word,

    // Levels and previous temporal values for the update, lanes 0-3 and
    // then lanes 4-7 of a beat
    output logic          level_valid,
    output logic          level_upper,
    output logic          level_parity,
    output logic [6:0]    level_index,
    output logic          level_last,
    output logic          level_refresh,
    output logic [15:0]   level_step,
    output logic [63:0]   level_data,
    output logic [59:0]   level_previous,

    // L-2 coefficient link
    output logic [127:0]  l2_data,
    output logic          l2_valid,
    input  logic          l2_ready,
    output logic          l2_last,
    output logic          l2_refresh,

    // Tile events
    output logic          l2_tile_sent,
    output logic          tile_done_refresh
);

    localparam int DEPTH = 4;

    // --------------------------------------------------------------------
    // Tile slots
    // --------------------------------------------------------------------

    logic [15:0] slot_recip_q [2];
    logic [15:0] slot_round_q [2];
    logic [15:0] slot_step_q [2];
    logic [1:0]  slot_force_q;
    logic [1:0]  slot_refresh_q;
    logic [1:0]  slot_decided_q;
    logic [1:0]  slot_complete_q;
    logic [7:0]  slot_words_q [2];
    logic        tile_finished;
    logic        engine_parity_q;

    always_ff @(posedge clk) begin
        if (tile_start) begin
            slot_recip_q[tile_start_parity] <= tile_recip;
            slot_round_q[tile_start_parity] <= tile_round;
            slot_step_q[tile_start_parity]  <= tile_step;
        end
    end

    // Decision, a tie keeps the temporal candidate
    logic temporal_costlier;
    logic decision_refresh;

    assign temporal_costlier = ~cost_difference[25] & (cost_difference != '0);
    assign decision_refresh  = slot_force_q[costs_parity] | temporal_costlier;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_force_q    <= '0;
            slot_refresh_q  <= '0;
            slot_decided_q  <= '0;
            slot_complete_q <= '0;
            slot_words_q[0] <= '0;
            slot_words_q[1] <= '0;
        end else begin
            if (tile_start) begin
                slot_force_q[tile_start_parity] <= tile_force;
            end

            if (costs_valid) begin
                slot_refresh_q[costs_parity] <= decision_refresh;
                slot_decided_q[costs_parity] <= 1'b1;
            end

            if (written) begin
                slot_words_q[written_parity] <= slot_words_q[written_parity] + 8'd1;
                if (written_last) begin
                    slot_complete_q[written_parity] <= 1'b1;
                end
            end

            if (tile_finished) begin
                slot_decided_q[engine_parity_q]  <= 1'b0;
                slot_complete_q[engine_parity_q] <= 1'b0;
                slot_words_q[engine_parity_q]    <= '0;
            end
        end
    end

    // --------------------------------------------------------------------
    // Read engine
    // --------------------------------------------------------------------

    // The first word of a tile is read ahead of the decision and waits in
    // the read register, so that the first level leaves soon after it.
    typedef enum logic [1:0] {
        IDLE,
        PREFETCH,
        RUN
    } engine_state_t;

    engine_state_t state_q;
    logic [6:0]    read_index_q;
    logic [2:0]    outstanding_q;
    logic          credit;
    logic          start;
    logic          read_last;
    logic          skid_accept;
    logic          read_register_valid_q;
    logic          read_register_go_q;
    logic          fetch_valid_q;
    logic          decided;
    logic          complete;

    // The decision and the last word count in the cycle in which they
    // arrive, a cycle ahead of the slot flags, so that the first beat keeps
    // its latency. Reads are at least two cycles apart, because a word
    // passes the quantizers in two halves.
    assign decided   = slot_decided_q[engine_parity_q] | (costs_valid & (costs_parity == engine_parity_q));
    assign complete  = slot_complete_q[engine_parity_q] | (written & written_last & (written_parity == engine_parity_q));
    assign credit    = (outstanding_q < 3'(DEPTH)) & ~fetch_valid_q;
    assign read_last = 8'(read_index_q) == slot_words_q[engine_parity_q] - 8'd1;
    assign start     = (state_q == PREFETCH) & decided & complete & read_register_valid_q & ~read_register_go_q;

    always_comb begin
        read_valid    = 1'b0;
        tile_finished = 1'b0;
        case (state_q)
            IDLE: begin
                read_valid = credit & (slot_words_q[engine_parity_q] != 8'd0) & ~read_blocked;
            end
            RUN: begin
                read_valid    = credit;
                tile_finished = credit & read_last;
            end
            default: begin
            end
        endcase
    end

    assign read_parity = engine_parity_q;
    assign read_index  = read_index_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            state_q         <= IDLE;
            read_index_q    <= '0;
            engine_parity_q <= 1'b0;
            outstanding_q   <= '0;
        end else begin
            outstanding_q <= outstanding_q + 3'(read_valid) - 3'(skid_accept);
            if (read_valid) begin
                read_index_q <= read_index_q + 7'd1;
            end

            case (state_q)
                IDLE: begin
                    if (read_valid) begin
                        state_q <= PREFETCH;
                    end
                end
                PREFETCH: begin
                    if (start) begin
                        state_q <= RUN;
                    end
                end
                default: begin
                    if (tile_finished) begin
                        state_q         <= IDLE;
                        read_index_q    <= '0;
                        engine_parity_q <= ~engine_parity_q;
                    end
                end
            endcase
        end
    end

    // --------------------------------------------------------------------
    // Read data and select
    // --------------------------------------------------------------------

    logic         fetch_go_q;
    logic         fetch_parity_q;
    logic [6:0]   fetch_index_q;
    logic         fetch_last_q;
    logic         read_register_parity_q;
    logic [6:0]   read_register_index_q;
    logic         read_register_last_q;
    logic [255:0] read_register_q;
    logic         select_lower;
    logic         select_upper_q;
    logic         select;
    logic         select_valid_q;
    logic         quantize_valid_q;
    logic         engine_clk;

    assign select_lower = read_register_valid_q & ~select_upper_q & (read_register_go_q | start);
    assign select       = select_lower | select_upper_q;

    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (fetch_valid_q | select | select_valid_q | quantize_valid_q | level_valid),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid_q         <= 1'b0;
            read_register_valid_q <= 1'b0;
            select_upper_q        <= 1'b0;
        end else begin
            select_upper_q <= select_lower;
            fetch_valid_q  <= read_valid;
            if (fetch_valid_q) begin
                read_register_valid_q <= 1'b1;
            end else if (select_upper_q) begin
                read_register_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            fetch_go_q     <= state_q == RUN;
            fetch_parity_q <= engine_parity_q;
            fetch_index_q  <= read_index_q;
            fetch_last_q   <= read_last & (state_q == RUN);
        end
    end

    // Lanes 4-7 move down once lanes 0-3 are taken, which keeps a wide
    // half multiplexer out of the select stage
    always_ff @(posedge engine_clk) begin
        if (fetch_valid_q) begin
            read_register_go_q     <= fetch_go_q;
            read_register_parity_q <= fetch_parity_q;
            read_register_index_q  <= fetch_index_q;
            read_register_last_q   <= fetch_last_q;
            read_register_q        <= read_word;
        end else if (select_lower) begin
            read_register_q[63:0]    <= read_register_q[127:64];
            read_register_q[191:128] <= read_register_q[255:192];
        end
    end

    // Chosen candidate, previous temporal value T = C - K in 15 bits, and
    // the tile's quantizer settings held in flops ahead of the multipliers
    logic         select_half_q;
    logic         select_parity_q;
    logic [6:0]   select_index_q;
    logic         select_last_q;
    logic         select_refresh_q;
    logic [15:0]  select_recip_q;
    logic [15:0]  select_round_q;
    logic [15:0]  select_step_q;
    logic [63:0]  chosen_q;
    logic [59:0]  previous_select_q;
    logic         refresh;
    logic [63:0]  intra_half;
    logic [63:0]  temporal_half;

    assign refresh = (costs_valid & (costs_parity == read_register_parity_q)) ? decision_refresh
                                                                              : slot_refresh_q[read_register_parity_q];

    assign intra_half    = read_register_q[63:0];
    assign temporal_half = read_register_q[191:128];

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= select;
        end
    end

    always_ff @(posedge engine_clk) begin
        select_half_q    <= select_upper_q;
        select_parity_q  <= read_register_parity_q;
        select_index_q   <= read_register_index_q;
        select_last_q    <= read_register_last_q;
        select_refresh_q <= refresh;
        select_recip_q   <= slot_recip_q[read_register_parity_q];
        select_round_q   <= slot_round_q[read_register_parity_q];
        select_step_q    <= slot_step_q[read_register_parity_q];
        chosen_q         <= refresh ? intra_half : temporal_half;
        for (int n = 0; n < 4; n++) begin
            previous_select_q[15*n +: 15] <= 15'(intra_half[16*n +: 16] - temporal_half[16*n +: 16]);
        end
    end

    // --------------------------------------------------------------------
    // Quantizers
    // --------------------------------------------------------------------

    logic         quantize_half_q;
    logic         quantize_parity_q;
    logic [6:0]   quantize_index_q;
    logic         quantize_last_q;
    logic         quantize_refresh_q;
    logic [15:0]  quantize_step_q;
    logic [59:0]  previous_quantize_q;
    logic [63:0]  level;

    for (genvar n = 0; n < 4; n++) begin : g_quantizer
        dz_quantizer u_quantizer (
            .clk    (engine_clk),
            .value  (chosen_q[16*n +: 16]),
            .recip  (select_recip_q),
            .round  (select_round_q),
            .level  (level[16*n +: 16])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            quantize_valid_q <= 1'b0;
            level_valid      <= 1'b0;
        end else begin
            quantize_valid_q <= select_valid_q;
            level_valid      <= quantize_valid_q;
        end
    end

    always_ff @(posedge engine_clk) begin
        quantize_half_q     <= select_half_q;
        quantize_parity_q   <= select_parity_q;
        quantize_index_q    <= select_index_q;
        quantize_last_q     <= select_last_q;
        quantize_refresh_q  <= select_refresh_q;
        quantize_step_q     <= select_step_q;
        previous_quantize_q <= previous_select_q;
        level_upper         <= quantize_half_q;
        level_parity        <= quantize_parity_q;
        level_index         <= quantize_index_q;
        level_last          <= quantize_last_q;
        level_refresh       <= quantize_refresh_q;
        level_step          <= quantize_step_q;
        level_previous      <= previous_quantize_q;
    end

    assign level_data = level;

    // Lanes 0-3 wait here for lanes 4-7 of the beat
    logic [63:0] level_lower_q;

    always_ff @(posedge engine_clk) begin
        if (level_valid & ~level_upper) begin
            level_lower_q <= level;
        end
    end

    // --------------------------------------------------------------------
    // Output buffer and link
    // --------------------------------------------------------------------

    // Reads are issued only while the buffer has room for every level in
    // flight, so a level always finds a place here.
    logic [129:0] buffer_q [DEPTH];
    logic [1:0]   buffer_write_q;
    logic [1:0]   buffer_read_q;
    logic [2:0]   buffer_count_q;
    logic         buffer_empty;
    logic         beat_valid;
    logic         buffer_push;
    logic         buffer_pop;
    logic [129:0] level_entry;
    logic [129:0] skid_in_data;
    logic         skid_in_valid;
    logic         skid_in_ready;
    logic [129:0] skid_out_data;

    assign beat_valid    = level_valid & level_upper;
    assign buffer_empty  = buffer_count_q == 3'd0;
    assign level_entry   = {level_refresh, level_last, level, level_lower_q};
    assign skid_in_valid = ~buffer_empty | beat_valid;
    assign skid_in_data  = buffer_empty ? level_entry : buffer_q[buffer_read_q];
    assign skid_accept   = skid_in_valid & skid_in_ready;
    assign buffer_pop    = ~buffer_empty & skid_in_ready;
    assign buffer_push   = beat_valid & ~(buffer_empty & skid_in_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_write_q <= '0;
            buffer_read_q  <= '0;
            buffer_count_q <= '0;
        end else begin
            if (buffer_push) begin
                buffer_write_q <= buffer_write_q + 2'd1;
            end
            if (buffer_pop) begin
                buffer_read_q <= buffer_read_q + 2'd1;
            end
            buffer_count_q <= buffer_count_q + 3'(buffer_push) - 3'(buffer_pop);
        end
    end

    always_ff @(posedge engine_clk) begin
        if (buffer_push) begin
            buffer_q[buffer_write_q] <= level_entry;
        end
    end

    stream_skid #(
        .WIDTH (130)
    ) u_link (
        .clk       (clk),
        .reset     (reset),
        .in_data   (skid_in_data),
        .in_valid  (skid_in_valid),
        .in_ready  (skid_in_ready),
        .out_data  (skid_out_data),
        .out_valid (l2_valid),
        .out_ready (l2_ready)
    );

    // Flags are gated with valid, because the skid data has no reset
    assign l2_data    = skid_out_data[127:0];
    assign l2_last    = l2_valid & skid_out_data[128];
    assign l2_refresh = l2_valid & skid_out_data[129];

    always_ff @(posedge clk) begin
        if (reset) begin
            l2_tile_sent      <= 1'b0;
            tile_done_refresh <= 1'b0;
        end else begin
            l2_tile_sent      <= l2_valid & l2_ready & skid_out_data[128];
            tile_done_refresh <= l2_valid & l2_ready & skid_out_data[128] & skid_out_data[129];
        end
    end

endmodule
