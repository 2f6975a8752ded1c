// ==========================================================================
// plane_sequencer.sv
// Beat and tile counters, plane latching and source gate
// ==========================================================================

module plane_sequencer #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset,

    // Source head
    input  logic               head_valid,
    input  logic               head_last,
    input  logic [2:0]         head_user,
    output logic               take,

    // Source port
    input  logic               port_accept,
    input  logic               port_next_last,
    output logic               port_open,

    // Settings captured with the tile's first beat
    input  logic               capture_force_refresh,
    input  logic [7:0]         capture_luma_width,
    input  logic [10:0]        capture_luma_height,
    input  logic [7:0]         capture_chroma_width,
    input  logic [10:0]        capture_chroma_height,
    input  logic [15:0]        capture_l1_recip,
    input  logic [15:0]        capture_l1_round,
    input  logic [15:0]        capture_l1_step,
    input  logic [15:0]        capture_l2_recip,
    input  logic [15:0]        capture_l2_round,
    input  logic [15:0]        capture_l2_step,

    // Downstream room
    input  logic               base_valid,
    input  logic               base_valid_next,
    input  logic               ring_room,
    input  logic               l1_room,

    // Credits from the back end
    input  logic [1:0]         tin_beats_written,
    input  logic               tile_slot_release,
    input  logic               l2_tile_sent,

    // Position of the head beat
    output logic               beat_bottom,
    output logic [3:0]         block_row,
    output logic [3:0]         block_column,
    output logic               tile_parity,
    output logic               block_coded,
    output logic               block_l1_last,

    // Tile context, one entry for each tile parity
    output logic [1:0][7:0]    context_column,
    output logic [1:0]         context_first_column,
    output logic [1:0]         context_last_column,
    output logic [1:0]         context_first_row,
    output logic [1:0]         context_last_row,
    output logic [1:0][3:0]    context_coded_rows,
    output logic [1:0][15:0]   context_l1_recip,
    output logic [1:0][15:0]   context_l1_round,
    output logic [1:0][15:0]   context_l1_step,
    output logic [1:0][15:0]   context_l2_recip,
    output logic [1:0][15:0]   context_l2_round,
    output logic [1:0][15:0]   context_l2_step,
    output logic [1:0]         context_force_refresh,

    // Status events
    output logic               event_order_error,
    output logic               event_source_framing
);

    // ----------------------------------------------------------------------
    // Beat decode
    // ----------------------------------------------------------------------

    // The flags of the head beat are registered, and formed from the next
    // counter values, to keep the decode off the path through the gate.
    logic [3:0] coded_rows;
    logic [3:0] coded_rows_next;
    logic       first_beat;
    logic       last_beat;
    logic       completes_core;
    logic       beat_bottom_next;
    logic [3:0] block_row_next;
    logic [3:0] block_column_next;
    logic       context_update;
    logic [3:0] next_coded_rows;

    assign coded_rows_next = context_update ? next_coded_rows : coded_rows;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_beat     <= 1'b1;
            last_beat      <= 1'b0;
            block_coded    <= 1'b1;
            block_l1_last  <= 1'b0;
            completes_core <= 1'b0;
        end else begin
            first_beat     <= (block_row_next == 4'd0) & (block_column_next == 4'd0) & ~beat_bottom_next;
            last_beat      <= (block_row_next == 4'd8) & (block_column_next == 4'd8) & beat_bottom_next;
            block_coded    <= ~block_column_next[3] & (block_row_next < coded_rows_next);
            block_l1_last  <= (block_row_next == coded_rows_next - 4'd1) & (block_column_next == 4'd7);
            completes_core <= beat_bottom_next & (block_row_next != 4'd0) & (block_column_next != 4'd0)
                            & (block_row_next <= coded_rows_next);
        end
    end

    // ----------------------------------------------------------------------
    // Source gate
    // ----------------------------------------------------------------------

    logic slot_ok;
    logic pending_ok;
    logic temporal_ok;
    logic spacing_ok;

    assign take = head_valid
                & spacing_ok
                & base_valid
                & (~block_coded | ring_room)
                & (~(beat_bottom & block_coded) | l1_room)
                & (~first_beat | slot_ok)
                & (~completes_core | temporal_ok)
                & (~last_beat | pending_ok);

    // Beat spacing: at four lanes a beat of eight samples is taken at most
    // every second cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            spacing_ok <= 1'b1;
        end else begin
            spacing_ok <= (LANES >= 8) | ~take;
        end
    end

    // Beat counters
    always_comb begin
        beat_bottom_next  = beat_bottom;
        block_row_next    = block_row;
        block_column_next = block_column;
        if (take) begin
            beat_bottom_next = ~beat_bottom;
            if (beat_bottom) begin
                if (block_column == 4'd8) begin
                    block_column_next = 4'd0;
                    block_row_next    = (block_row == 4'd8) ? 4'd0 : block_row + 4'd1;
                end else begin
                    block_column_next = block_column + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_bottom  <= 1'b0;
            block_row    <= 4'd0;
            block_column <= 4'd0;
        end else begin
            beat_bottom  <= beat_bottom_next;
            block_row    <= block_row_next;
            block_column <= block_column_next;
        end
    end

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    logic [2:0] tile_slots;
    logic [2:0] tile_slots_next;
    logic [2:0] tiles_pending;
    logic [2:0] tiles_pending_next;
    logic [9:0] temporal_credits;
    logic [9:0] temporal_credits_next;
    logic [9:0] temporal_credits_added;
    logic       temporal_enough;
    logic [1:0] skid_count;
    logic [1:0] skid_count_next;
    logic       tile_start;
    logic       consume_temporal;
    logic       admit_last;

    assign tile_start       = take & first_beat;
    assign consume_temporal = take & completes_core;

    assign tile_slots_next       = tile_slots - 3'(tile_start) + 3'(tile_slot_release);
    assign tiles_pending_next    = tiles_pending + 3'(tile_start) - 3'(l2_tile_sent);
    // Both outcomes of the take are formed ahead of it
    assign temporal_credits_added = temporal_credits + 10'(tin_beats_written);
    assign temporal_credits_next  = consume_temporal ? temporal_credits_added - 10'd2
                                                     : temporal_credits_added;
    assign temporal_enough        = consume_temporal ? (temporal_credits_added >= 10'd4)
                                                     : (temporal_credits_added >= 10'd2);
    assign skid_count_next       = skid_count + 2'(port_accept) - 2'(take);

    // The last beat is admitted at the port only when the gate will take it
    // in the next cycle, so that the latency bound never includes a wait in
    // the skid buffer. Only beat 160 can still be ahead of it, and that beat
    // needs nothing but the base block that beat 161 needs too.
    assign admit_last = (skid_count_next <= 2'd1)
                      & base_valid_next
                      & (temporal_enough | (coded_rows != 4'd8))
                      & (tiles_pending_next <= 3'd1);

    always_ff @(posedge clk) begin
        if (reset) begin
            tile_slots       <= 3'd2;
            tiles_pending    <= 3'd0;
            temporal_credits <= 10'd0;
            skid_count       <= 2'd0;
            slot_ok          <= 1'b0;
            pending_ok       <= 1'b0;
            temporal_ok      <= 1'b0;
            port_open        <= 1'b0;
        end else begin
            tile_slots       <= tile_slots_next;
            tiles_pending    <= tiles_pending_next;
            temporal_credits <= temporal_credits_next;
            skid_count       <= skid_count_next;
            slot_ok          <= (tile_slots_next != 3'd0);
            pending_ok       <= (tiles_pending_next <= 3'd1);
            temporal_ok      <= temporal_enough;
            port_open        <= ~port_next_last | admit_last;
        end
    end

    // ----------------------------------------------------------------------
    // Plane and tile position
    // ----------------------------------------------------------------------

    logic        first_tile;
    logic        plane_chroma;
    logic        plane_done;
    logic        start_plane;
    logic        next_chroma;
    logic [7:0]  width_tiles;
    logic [7:0]  column;
    logic [10:0] rows_left;
    logic        first_row;
    logic        last_column;
    logic        last_row;

    logic        force_refresh;
    logic [15:0] plane_l1_recip;
    logic [15:0] plane_l1_round;
    logic [15:0] plane_l1_step;
    logic [15:0] plane_l2_recip;
    logic [15:0] plane_l2_round;
    logic [15:0] plane_l2_step;

    assign plane_done  = last_column & last_row;
    assign start_plane = first_tile | head_user[0] | plane_done;
    assign next_chroma = head_user[0] ? (head_user[2:1] != 2'd0) : plane_chroma;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_tile     <= 1'b1;
            plane_chroma   <= 1'b0;
            tile_parity    <= 1'b1;
            context_update <= 1'b0;
        end else begin
            context_update <= tile_start;
            if (tile_start) begin
                first_tile   <= 1'b0;
                plane_chroma <= next_chroma;
                tile_parity  <= ~tile_parity;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tile_start) begin
            if (start_plane) begin
                width_tiles    <= next_chroma ? capture_chroma_width : capture_luma_width;
                rows_left      <= next_chroma ? capture_chroma_height : capture_luma_height;
                column         <= 8'd0;
                first_row      <= 1'b1;
                force_refresh  <= capture_force_refresh;
                plane_l1_recip <= capture_l1_recip;
                plane_l1_round <= capture_l1_round;
                plane_l1_step  <= capture_l1_step;
                plane_l2_recip <= capture_l2_recip;
                plane_l2_round <= capture_l2_round;
                plane_l2_step  <= capture_l2_step;
            end else if (last_column) begin
                column    <= 8'd0;
                rows_left <= rows_left - 11'd8;
                first_row <= 1'b0;
            end else begin
                column <= column + 8'd1;
            end
        end
    end

    // Tile flags, one cycle after the tile's first beat
    logic       next_last_column;
    logic       next_last_row;

    assign next_last_column = (column == width_tiles - 8'd1);
    assign next_last_row    = (rows_left <= 11'd8);
    assign next_coded_rows  = next_last_row ? rows_left[3:0] : 4'd8;

    always_ff @(posedge clk) begin
        if (reset) begin
            last_column <= 1'b0;
            last_row    <= 1'b0;
            coded_rows  <= 4'd8;
        end else if (context_update) begin
            last_column <= next_last_column;
            last_row    <= next_last_row;
            coded_rows  <= next_coded_rows;
        end
    end

    always_ff @(posedge clk) begin
        if (context_update) begin
            context_column[tile_parity]        <= column;
            context_first_column[tile_parity]  <= (column == 8'd0);
            context_last_column[tile_parity]   <= next_last_column;
            context_first_row[tile_parity]     <= first_row;
            context_last_row[tile_parity]      <= next_last_row;
            context_coded_rows[tile_parity]    <= next_coded_rows;
            context_l1_recip[tile_parity]      <= plane_l1_recip;
            context_l1_round[tile_parity]      <= plane_l1_round;
            context_l1_step[tile_parity]       <= plane_l1_step;
            context_l2_recip[tile_parity]      <= plane_l2_recip;
            context_l2_round[tile_parity]      <= plane_l2_round;
            context_l2_step[tile_parity]       <= plane_l2_step;
            context_force_refresh[tile_parity] <= force_refresh;
        end
    end

    // ----------------------------------------------------------------------
    // Status events
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            event_order_error    <= 1'b0;
            event_source_framing <= 1'b0;
        end else begin
            event_order_error    <= tile_start & ~first_tile & (head_user[0] ^ plane_done);
            event_source_framing <= take & (head_last ^ last_beat);
        end
    end

endmodule
