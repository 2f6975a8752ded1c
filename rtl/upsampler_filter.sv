// ==========================================================================
// upsampler_filter.sv
// Separable upsampling filter and predicted-average correction
// ==========================================================================

module upsampler_filter (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // Horizontal-pass terms of the six rows around one core block
    input  logic [5:0][85:0]      row_terms,
    input  logic                  block_valid,
    input  logic                  block_parity,
    input  logic                  block_first,
    input  logic                  block_last,

    input  logic [1:0][15:0]      context_l2_recip,
    input  logic [1:0][15:0]      context_l2_round,
    input  logic [1:0][15:0]      context_l2_step,
    input  logic [1:0]            context_force_refresh,

    // Delayed source half block
    input  logic [79:0]           source_data,
    output logic                  source_pop,

    // L-2 input beat
    output logic                  l2in_valid,
    output logic [79:0]           l2in_source,
    output logic [79:0]           l2in_pred,
    output logic                  l2in_first,
    output logic                  l2in_last,
    output logic                  l2in_force,
    output logic [15:0]           l2in_recip,
    output logic [15:0]           l2in_round,
    output logic [15:0]           l2in_step
);

    // ----------------------------------------------------------------------
    // Four-row carry-save sums
    // ----------------------------------------------------------------------

    // Two levels of 3:2 compressors ahead of one carry-propagate add. The
    // free low bit of each carry row takes one of two carry inputs.
    function automatic logic [15:0] sum_16(input logic [15:0] a,
                                           input logic [15:0] b,
                                           input logic [15:0] c,
                                           input logic [15:0] d,
                                           input logic        carry_first,
                                           input logic        carry_second);
        logic [15:0] sum_first;
        logic [15:0] majority_first;
        logic [15:0] carry_row_first;
        logic [15:0] sum_second;
        logic [15:0] majority_second;
        logic [15:0] carry_row_second;
        sum_first        = a ^ b ^ c;
        majority_first   = (a & b) | (a & c) | (b & c);
        carry_row_first  = {majority_first[14:0], carry_first};
        sum_second       = sum_first ^ carry_row_first ^ d;
        majority_second  = (sum_first & carry_row_first) | (sum_first & d) | (carry_row_first & d);
        carry_row_second = {majority_second[14:0], carry_second};
        return sum_second + carry_row_second;
    endfunction

    function automatic logic [20:0] sum_21(input logic [20:0] a,
                                           input logic [20:0] b,
                                           input logic [20:0] c,
                                           input logic [20:0] d,
                                           input logic        carry_first,
                                           input logic        carry_second);
        logic [20:0] sum_first;
        logic [20:0] majority_first;
        logic [20:0] carry_row_first;
        logic [20:0] sum_second;
        logic [20:0] majority_second;
        logic [20:0] carry_row_second;
        sum_first        = a ^ b ^ c;
        majority_first   = (a & b) | (a & c) | (b & c);
        carry_row_first  = {majority_first[19:0], carry_first};
        sum_second       = sum_first ^ carry_row_first ^ d;
        majority_second  = (sum_first & carry_row_first) | (sum_first & d) | (carry_row_first & d);
        carry_row_second = {majority_second[19:0], carry_second};
        return sum_second + carry_row_second;
    endfunction

    function automatic logic [13:0] sum_14(input logic [13:0] a,
                                           input logic [13:0] b,
                                           input logic [13:0] c,
                                           input logic [13:0] d,
                                           input logic        carry_first,
                                           input logic        carry_second);
        logic [13:0] sum_first;
        logic [13:0] majority_first;
        logic [13:0] carry_row_first;
        logic [13:0] sum_second;
        logic [13:0] majority_second;
        logic [13:0] carry_row_second;
        sum_first        = a ^ b ^ c;
        majority_first   = (a & b) | (a & c) | (b & c);
        carry_row_first  = {majority_first[12:0], carry_first};
        sum_second       = sum_first ^ carry_row_first ^ d;
        majority_second  = (sum_first & carry_row_first) | (sum_first & d) | (carry_row_first & d);
        carry_row_second = {majority_second[12:0], carry_second};
        return sum_second + carry_row_second;
    endfunction

    // Taps -1, 5, 13, -1 as 8 c + 5 (pair) - (outer pair)
    function automatic logic signed [15:0] horizontal_tap(input logic [9:0]  center,
                                                          input logic [10:0] pair,
                                                          input logic [10:0] outer);
        return sum_16({3'd0, center, 3'd0},
                      {3'd0, pair, 2'd0},
                      {5'd0, pair},
                      ~{5'd0, outer},
                      1'b1,
                      1'b0);
    endfunction

    // Same taps on signed terms, with the rounding offset already in outer
    function automatic logic signed [11:0] vertical_tap(input logic signed [15:0] center,
                                                        input logic signed [16:0] pair,
                                                        input logic signed [16:0] outer);
        logic [20:0] total;
        total = sum_21(21'(center) <<< 3,
                       21'(pair) <<< 2,
                       21'(pair),
                       ~21'(outer),
                       1'b1,
                       1'b0);
        return 12'($signed(total) >>> 8);
    endfunction

    // ----------------------------------------------------------------------
    // Beat sequence, top half then bottom half
    // ----------------------------------------------------------------------

    logic second;
    logic held_parity;
    logic held_last;
    logic beat_valid;

    assign beat_valid = block_valid | second;

    always_ff @(posedge clk) begin
        if (reset) begin
            second <= 1'b0;
        end else begin
            second <= block_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (block_valid) begin
            held_parity <= block_parity;
            held_last   <= block_last;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 1: horizontal pass over all six rows
    // ----------------------------------------------------------------------

    // Both halves of a block are filtered at once, so that no half select
    // sits ahead of the taps. The rows stay for the two cycles of the block
    // because blocks come at least two cycles apart.
    logic                  clk_horizontal;
    logic signed [15:0]    horizontal [6][4];
    logic signed [15:0]    horizontal_next [6][4];
    logic [1:0][1:0][9:0]  centers_1;
    logic [2:0]            tag_1;
    logic                  lower_1;
    logic                  valid_1;

    for (genvar r = 0; r < 6; r++) begin : g_horizontal
        logic [10:0] pair_12;
        logic [10:0] pair_23;
        logic [10:0] pair_34;
        logic [10:0] outer_03;
        logic [10:0] outer_14;
        logic [10:0] outer_25;
        logic [9:0]  column_2;
        logic [9:0]  column_3;

        assign {column_3, column_2, outer_25, outer_14, outer_03, pair_34, pair_23, pair_12} = row_terms[r];

        assign horizontal_next[r][0] = horizontal_tap(column_2, pair_12, outer_03);
        assign horizontal_next[r][1] = horizontal_tap(column_2, pair_23, outer_14);
        assign horizontal_next[r][2] = horizontal_tap(column_3, pair_23, outer_14);
        assign horizontal_next[r][3] = horizontal_tap(column_3, pair_34, outer_25);
    end

    clock_gate u_gate_horizontal (
        .clk         (clk),
        .enable      (block_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_horizontal)
    );

    always_ff @(posedge clk_horizontal) begin
        for (int r = 0; r < 6; r++) begin
            for (int x = 0; x < 4; x++) begin
                horizontal[r][x] <= horizontal_next[r][x];
            end
        end
        centers_1[0] <= row_terms[2][85:66];
        centers_1[1] <= row_terms[3][85:66];
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            tag_1 <= second ? {held_parity, 1'b0, held_last} : {block_parity, block_first, 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lower_1 <= 1'b0;
        end else begin
            lower_1 <= second;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 2: vertical pair sums and half select
    // ----------------------------------------------------------------------

    // The pair sums of both halves are formed and the half is selected after
    // the adds, so that the select tree runs beside them. The rounding
    // offset of 128 rides in the outer pairs.
    logic                  clk_pairs;
    logic signed [16:0]    pair_12 [4];
    logic signed [16:0]    pair_23 [4];
    logic signed [16:0]    pair_34 [4];
    logic signed [16:0]    outer_03 [4];
    logic signed [16:0]    outer_14 [4];
    logic signed [16:0]    outer_25 [4];
    logic signed [15:0]    middle [4];
    logic signed [16:0]    pair_upper [4];
    logic signed [16:0]    pair_lower [4];
    logic signed [16:0]    outer_even [4];
    logic signed [16:0]    outer_odd [4];
    logic [1:0][9:0]       center_2;
    logic [2:0]            tag_2;
    logic                  valid_2;

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            pair_12[x]  = 17'(horizontal[1][x]) + 17'(horizontal[2][x]);
            pair_23[x]  = 17'(horizontal[2][x]) + 17'(horizontal[3][x]);
            pair_34[x]  = 17'(horizontal[3][x]) + 17'(horizontal[4][x]);
            outer_03[x] = 17'(horizontal[0][x]) + 17'(horizontal[3][x]) - 17'sd128;
            outer_14[x] = 17'(horizontal[1][x]) + 17'(horizontal[4][x]) - 17'sd128;
            outer_25[x] = 17'(horizontal[2][x]) + 17'(horizontal[5][x]) - 17'sd128;
        end
    end

    clock_gate u_gate_pairs (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_pairs)
    );

    always_ff @(posedge clk_pairs) begin
        for (int x = 0; x < 4; x++) begin
            middle[x]     <= lower_1 ? horizontal[3][x] : horizontal[2][x];
            pair_upper[x] <= lower_1 ? pair_23[x] : pair_12[x];
            pair_lower[x] <= lower_1 ? pair_34[x] : pair_23[x];
            outer_even[x] <= lower_1 ? outer_14[x] : outer_03[x];
            outer_odd[x]  <= lower_1 ? outer_25[x] : outer_14[x];
        end
        center_2 <= lower_1 ? centers_1[1] : centers_1[0];
        tag_2    <= tag_1;
    end

    // ----------------------------------------------------------------------
    // Stage 3: vertical pass and rounding
    // ----------------------------------------------------------------------

    logic                  clk_vertical;
    logic signed [11:0]    up [2][4];
    logic [1:0][9:0]       center_3;
    logic [2:0]            tag_3;
    logic                  valid_3;

    clock_gate u_gate_vertical (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_vertical)
    );

    always_ff @(posedge clk_vertical) begin
        for (int x = 0; x < 4; x++) begin
            up[0][x] <= vertical_tap(middle[x], pair_upper[x], outer_even[x]);
            up[1][x] <= vertical_tap(middle[x], pair_lower[x], outer_odd[x]);
        end
        center_3 <= center_2;
        tag_3    <= tag_2;
    end

    // ----------------------------------------------------------------------
    // Stage 4: mean of each 2x2 group and the center added
    // ----------------------------------------------------------------------

    function automatic logic signed [11:0] group_mean(input logic signed [11:0] a,
                                                      input logic signed [11:0] b,
                                                      input logic signed [11:0] c,
                                                      input logic signed [11:0] d);
        logic [13:0] total;
        total = sum_14(14'(a), 14'(b), 14'(c), 14'(d), 1'b1, 1'b1);
        return 12'($signed(total) >>> 2);
    endfunction

    logic                  clk_average;
    logic signed [11:0]    mean [2];
    logic signed [12:0]    lifted [2][4];
    logic [2:0]            tag_4;
    logic                  valid_4;

    clock_gate u_gate_average (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_average)
    );

    always_ff @(posedge clk_average) begin
        for (int g = 0; g < 2; g++) begin
            mean[g] <= group_mean(up[0][2*g], up[0][2*g+1], up[1][2*g], up[1][2*g+1]);
        end
        for (int q = 0; q < 2; q++) begin
            for (int x = 0; x < 4; x++) begin
                lifted[q][x] <= 13'(up[q][x]) + 13'($signed({1'b0, center_3[x/2]}));
            end
        end
        tag_4 <= tag_3;
    end

    // ----------------------------------------------------------------------
    // Stage 5: correction, clamp and the L-2 input beat
    // ----------------------------------------------------------------------

    function automatic logic [9:0] correct(input logic signed [12:0] value,
                                           input logic signed [11:0] average);
        logic signed [13:0] corrected;
        corrected = 14'(value) - 14'(average);
        if (corrected < 0) begin
            return 10'd0;
        end else if (corrected > 14'sd1023) begin
            return 10'd1023;
        end else begin
            return corrected[9:0];
        end
    endfunction

    logic        clk_output;
    logic        beat_parity;
    logic [79:0] prediction;

    assign beat_parity = tag_4[2];
    assign source_pop  = valid_4;

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            for (int x = 0; x < 4; x++) begin
                prediction[10*(4*q+x) +: 10] = correct(lifted[q][x], mean[x/2]);
            end
        end
    end

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (valid_4),
        .test_enable (scan_en),
        .gated_clk   (clk_output)
    );

    always_ff @(posedge clk_output) begin
        l2in_pred   <= prediction;
        l2in_source <= source_data;
        l2in_force  <= context_force_refresh[beat_parity];
        l2in_recip  <= context_l2_recip[beat_parity];
        l2in_round  <= context_l2_round[beat_parity];
        l2in_step   <= context_l2_step[beat_parity];
    end

    // Valid chain
    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1    <= 1'b0;
            valid_2    <= 1'b0;
            valid_3    <= 1'b0;
            valid_4    <= 1'b0;
            l2in_valid <= 1'b0;
            l2in_first <= 1'b0;
            l2in_last  <= 1'b0;
        end else begin
            valid_1    <= beat_valid;
            valid_2    <= valid_1;
            valid_3    <= valid_2;
            valid_4    <= valid_3;
            l2in_valid <= valid_4;
            l2in_first <= valid_4 & tag_4[1];
            l2in_last  <= valid_4 & tag_4[0];
        end
    end

endmodule
