// ==========================================================================
// upsampler_filter.sv
// Separable upsampling filter and predicted-average correction
// ==========================================================================

module upsampler_filter (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // Window of one core block
    input  logic [5:0][5:0][9:0]  window,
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
    // Four-tap kernels
    // ----------------------------------------------------------------------

    // Taps -1, 5, 13, -1 for an even output and -1, 13, 5, -1 for an odd
    // one, with the products formed by shift and add.
    function automatic logic signed [19:0] tap_even(input logic signed [19:0] a,
                                                    input logic signed [19:0] b,
                                                    input logic signed [19:0] c,
                                                    input logic signed [19:0] d);
        return (b <<< 2) + b + (c <<< 3) + (c <<< 2) + c - a - d;
    endfunction

    function automatic logic signed [19:0] tap_odd(input logic signed [19:0] a,
                                                   input logic signed [19:0] b,
                                                   input logic signed [19:0] c,
                                                   input logic signed [19:0] d);
        return (b <<< 3) + (b <<< 2) + b + (c <<< 2) + c - a - d;
    endfunction

    // ----------------------------------------------------------------------
    // Beat sequence, top half then bottom half
    // ----------------------------------------------------------------------

    logic beat_valid;
    logic second;
    logic held_parity;
    logic held_last;
    logic beat_parity;
    logic beat_first;
    logic beat_last;

    assign beat_valid  = block_valid | second;
    assign beat_parity = second ? held_parity : block_parity;
    assign beat_first  = ~second & block_first;
    assign beat_last   = second & held_last;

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
    // Stage 1: horizontal pass over five rows
    // ----------------------------------------------------------------------

    logic [4:0][5:0][9:0]  rows;
    logic                  clk_horizontal;
    logic signed [15:0]    horizontal [5][4];
    logic [1:0][9:0]       center_1;
    logic [2:0]            tag_1;
    logic                  valid_1;

    assign rows = second ? window[5:1] : window[4:0];

    clock_gate u_gate_horizontal (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_horizontal)
    );

    logic signed [15:0]    horizontal_next [5][4];

    for (genvar r = 0; r < 5; r++) begin : g_horizontal
        assign horizontal_next[r][0] = 16'(tap_even(20'(rows[r][0]), 20'(rows[r][1]), 20'(rows[r][2]), 20'(rows[r][3])));
        assign horizontal_next[r][1] = 16'(tap_odd(20'(rows[r][1]), 20'(rows[r][2]), 20'(rows[r][3]), 20'(rows[r][4])));
        assign horizontal_next[r][2] = 16'(tap_even(20'(rows[r][1]), 20'(rows[r][2]), 20'(rows[r][3]), 20'(rows[r][4])));
        assign horizontal_next[r][3] = 16'(tap_odd(20'(rows[r][2]), 20'(rows[r][3]), 20'(rows[r][4]), 20'(rows[r][5])));
    end

    always_ff @(posedge clk_horizontal) begin
        for (int r = 0; r < 5; r++) begin
            for (int x = 0; x < 4; x++) begin
                horizontal[r][x] <= horizontal_next[r][x];
            end
        end
        center_1   <= rows[2][3:2];
        tag_1    <= {beat_parity, beat_first, beat_last};
    end

    // ----------------------------------------------------------------------
    // Stage 2: vertical pass and rounding
    // ----------------------------------------------------------------------

    logic                  clk_vertical;
    logic signed [11:0]    up [2][4];
    logic [1:0][9:0]       center_2;
    logic [2:0]            tag_2;
    logic                  valid_2;

    clock_gate u_gate_vertical (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_vertical)
    );

    always_ff @(posedge clk_vertical) begin
        for (int x = 0; x < 4; x++) begin
            up[0][x] <= 12'((tap_even(20'(horizontal[0][x]), 20'(horizontal[1][x]),
                                      20'(horizontal[2][x]), 20'(horizontal[3][x])) + 20'sd128) >>> 8);
            up[1][x] <= 12'((tap_odd(20'(horizontal[1][x]), 20'(horizontal[2][x]),
                                     20'(horizontal[3][x]), 20'(horizontal[4][x])) + 20'sd128) >>> 8);
        end
        center_2 <= center_1;
        tag_2    <= tag_1;
    end

    // ----------------------------------------------------------------------
    // Stage 3: mean of each 2x2 group and the center added
    // ----------------------------------------------------------------------

    function automatic logic signed [11:0] group_mean(input logic signed [11:0] a,
                                                      input logic signed [11:0] b,
                                                      input logic signed [11:0] c,
                                                      input logic signed [11:0] d);
        logic signed [13:0] total;
        total = 14'(a) + 14'(b) + 14'(c) + 14'(d) + 14'sd2;
        return 12'(total >>> 2);
    endfunction

    logic                  clk_average;
    logic signed [11:0]    mean [2];
    logic signed [12:0]    lifted [2][4];
    logic [2:0]            tag_3;
    logic                  valid_3;

    clock_gate u_gate_average (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_average)
    );

    always_ff @(posedge clk_average) begin
        for (int g = 0; g < 2; g++) begin
            mean[g] <= group_mean(up[0][2*g], up[0][2*g+1], up[1][2*g], up[1][2*g+1]);
        end
        for (int q = 0; q < 2; q++) begin
            for (int x = 0; x < 4; x++) begin
                lifted[q][x] <= 13'(up[q][x]) + 13'($signed({1'b0, center_2[x/2]}));
            end
        end
        tag_3 <= tag_2;
    end

    // ----------------------------------------------------------------------
    // Stage 4: correction, clamp and the L-2 input beat
    // ----------------------------------------------------------------------

    logic       clk_output;
    logic       beat_parity_3;
    logic [79:0] prediction;

    assign beat_parity_3 = tag_3[2];
    assign source_pop    = valid_3;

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

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            for (int x = 0; x < 4; x++) begin
                prediction[10*(4*q+x) +: 10] = correct(lifted[q][x], mean[x/2]);
            end
        end
    end

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_output)
    );

    always_ff @(posedge clk_output) begin
        l2in_pred   <= prediction;
        l2in_source <= source_data;
        l2in_force  <= context_force_refresh[beat_parity_3];
        l2in_recip  <= context_l2_recip[beat_parity_3];
        l2in_round  <= context_l2_round[beat_parity_3];
        l2in_step   <= context_l2_step[beat_parity_3];
    end

    // Valid chain
    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1    <= 1'b0;
            valid_2    <= 1'b0;
            valid_3    <= 1'b0;
            l2in_valid <= 1'b0;
            l2in_first <= 1'b0;
            l2in_last  <= 1'b0;
        end else begin
            valid_1    <= beat_valid;
            valid_2    <= valid_1;
            valid_3    <= valid_2;
            l2in_valid <= valid_3;
            l2in_first <= valid_3 & tag_3[1];
            l2in_last  <= valid_3 & tag_3[0];
        end
    end

endmodule
