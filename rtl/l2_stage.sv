// ==========================================================================
// l2_stage.sv
// L-2 residual, transform and temporal subtraction
// ==========================================================================

module l2_stage (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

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

    // Temporal head beat, a cycle after the take
    input  logic [127:0]  temporal_beat,
    output logic          temporal_take,

    // Tile start and settings
    output logic          tile_start,
    output logic          tile_start_parity,
    output logic          tile_force,
    output logic [15:0]   tile_recip,
    output logic [15:0]   tile_round,
    output logic [15:0]   tile_step,

    // Candidates
    output logic          candidate_valid,
    output logic          candidate_first,
    output logic          candidate_last,
    output logic          candidate_parity,
    output logic [6:0]    candidate_index,
    output logic [255:0]  candidate_word
);

    // Datapath clock, running while a beat is in flight
    logic valid_1_q;
    logic valid_2_q;
    logic valid_3_q;
    logic datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (l2in_valid | valid_1_q | valid_2_q | valid_3_q),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // --------------------------------------------------------------------
    // Stage 1: input registers and tile bookkeeping
    // --------------------------------------------------------------------

    logic        first_1_q;
    logic        last_1_q;
    logic        parity_1_q;
    logic [6:0]  index_1_q;
    logic        next_parity_q;
    logic [6:0]  next_index_q;
    logic [79:0] source_1_q;
    logic [79:0] pred_1_q;
    logic        force_1_q;
    logic [15:0] recip_1_q;
    logic [15:0] round_1_q;
    logic [15:0] step_1_q;

    // Tile parity counts tiles from reset by their first beat
    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1_q     <= 1'b0;
            first_1_q     <= 1'b0;
            last_1_q      <= 1'b0;
            parity_1_q    <= 1'b0;
            index_1_q     <= '0;
            next_parity_q <= 1'b0;
            next_index_q  <= '0;
        end else begin
            valid_1_q <= l2in_valid;
            first_1_q <= l2in_valid & l2in_first;
            last_1_q  <= l2in_valid & l2in_last;
            if (l2in_valid) begin
                if (l2in_first) begin
                    parity_1_q    <= next_parity_q;
                    index_1_q     <= '0;
                    next_parity_q <= ~next_parity_q;
                    next_index_q  <= 7'd1;
                end else begin
                    index_1_q    <= next_index_q;
                    next_index_q <= next_index_q + 7'd1;
                end
            end
        end
    end

    always_ff @(posedge datapath_clk) begin
        source_1_q <= l2in_source;
        pred_1_q   <= l2in_pred;
        force_1_q  <= l2in_force;
        recip_1_q  <= l2in_recip;
        round_1_q  <= l2in_round;
        step_1_q   <= l2in_step;
    end

    assign tile_start        = first_1_q;
    assign tile_start_parity = parity_1_q;
    assign tile_force        = force_1_q;
    assign tile_recip        = recip_1_q;
    assign tile_round        = round_1_q;
    assign tile_step         = step_1_q;

    // --------------------------------------------------------------------
    // Stage 2: residual
    // --------------------------------------------------------------------

    logic              first_2_q;
    logic              last_2_q;
    logic              parity_2_q;
    logic [6:0]        index_2_q;
    logic signed [10:0] residual_2_q [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_2_q <= 1'b0;
        end else begin
            valid_2_q <= valid_1_q;
        end
    end

    always_ff @(posedge datapath_clk) begin
        first_2_q  <= first_1_q;
        last_2_q   <= last_1_q;
        parity_2_q <= parity_1_q;
        index_2_q  <= index_1_q;
        for (int n = 0; n < 8; n++) begin
            residual_2_q[n] <= $signed({1'b0, source_1_q[10*n +: 10]}) - $signed({1'b0, pred_1_q[10*n +: 10]});
        end
    end

    // --------------------------------------------------------------------
    // Stage 3: directional transform
    // --------------------------------------------------------------------

    // Lanes 0-3 are row 0 and lanes 4-7 row 1 of the half block. The left
    // group is columns 0-1 and the right group columns 2-3.
    logic              first_3_q;
    logic              last_3_q;
    logic              parity_3_q;
    logic [6:0]        index_3_q;
    logic signed [12:0] intra_3_q [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_3_q <= 1'b0;
        end else begin
            valid_3_q <= valid_2_q;
        end
    end

    for (genvar g = 0; g < 2; g++) begin : g_transform
        logic signed [11:0] top_sum;
        logic signed [11:0] top_difference;
        logic signed [11:0] bottom_sum;
        logic signed [11:0] bottom_difference;

        // Butterflies, so that every output is two adds deep
        assign top_sum           = 12'(residual_2_q[2*g]) + 12'(residual_2_q[2*g + 1]);
        assign top_difference    = 12'(residual_2_q[2*g]) - 12'(residual_2_q[2*g + 1]);
        assign bottom_sum        = 12'(residual_2_q[2*g + 4]) + 12'(residual_2_q[2*g + 5]);
        assign bottom_difference = 12'(residual_2_q[2*g + 4]) - 12'(residual_2_q[2*g + 5]);

        always_ff @(posedge datapath_clk) begin
            intra_3_q[4*g]     <= 13'(top_sum) + 13'(bottom_sum);
            intra_3_q[4*g + 1] <= 13'(top_difference) + 13'(bottom_difference);
            intra_3_q[4*g + 2] <= 13'(top_sum) - 13'(bottom_sum);
            intra_3_q[4*g + 3] <= 13'(top_difference) - 13'(bottom_difference);
        end
    end

    always_ff @(posedge datapath_clk) begin
        first_3_q  <= first_2_q;
        last_3_q   <= last_2_q;
        parity_3_q <= parity_2_q;
        index_3_q  <= index_2_q;
    end

    // --------------------------------------------------------------------
    // Stage 4: temporal subtraction
    // --------------------------------------------------------------------

    // The temporal beat is taken in stage 2 and arrives here from the
    // staging register, so that its select is a cycle away from the
    // subtraction.
    assign temporal_take = valid_2_q;

    logic         valid_4_q;
    logic         first_4_q;
    logic         last_4_q;
    logic         parity_4_q;
    logic [6:0]   index_4_q;
    logic [255:0] word_4_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_4_q <= 1'b0;
        end else begin
            valid_4_q <= valid_3_q;
        end
    end

    for (genvar n = 0; n < 8; n++) begin : g_lane
        logic signed [15:0] intra;
        logic signed [15:0] temporal;

        assign intra    = 16'(intra_3_q[n]);
        assign temporal = temporal_beat[16*n +: 16];

        always_ff @(posedge datapath_clk) begin
            word_4_q[16*n +: 16]       <= intra;
            word_4_q[128 + 16*n +: 16] <= intra - temporal;
        end
    end

    always_ff @(posedge datapath_clk) begin
        first_4_q  <= first_3_q;
        last_4_q   <= last_3_q;
        parity_4_q <= parity_3_q;
        index_4_q  <= index_3_q;
    end

    assign candidate_valid  = valid_4_q;
    assign candidate_first  = first_4_q;
    assign candidate_last   = last_4_q;
    assign candidate_parity = parity_4_q;
    assign candidate_index  = index_4_q;
    assign candidate_word   = word_4_q;

endmodule
