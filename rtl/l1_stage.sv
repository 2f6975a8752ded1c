// ==========================================================================
// l1_stage.sv
// Downsampler, L-1 quantize and reconstruction
// ==========================================================================

module l1_stage (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    // Taken source beat
    input  logic               take,
    input  logic               beat_bottom,
    input  logic [127:0]       beat_data,
    input  logic [3:0]         block_row,
    input  logic [3:0]         block_column,
    input  logic               tile_parity,
    input  logic               block_coded,
    input  logic               block_l1_last,
    input  logic [39:0]        base_block,

    // Tile settings
    input  logic [1:0][15:0]   context_l1_recip,
    input  logic [1:0][15:0]   context_l1_round,
    input  logic [1:0][15:0]   context_l1_step,

    // L-1 levels of coded blocks
    output logic               level_valid,
    output logic [63:0]        level_data,
    output logic               level_last,

    // Block four cycles ahead of its reconstruction
    output logic               lookahead_valid,
    output logic               lookahead_parity,
    output logic [3:0]         lookahead_row,
    output logic [3:0]         lookahead_column,

    // Block one cycle ahead of its reconstruction
    output logic               upcoming_valid,
    output logic               upcoming_parity,
    output logic [3:0]         upcoming_row,
    output logic [3:0]         upcoming_column,

    // Reconstruction, samples (0,0), (0,1), (1,0), (1,1)
    output logic               recon_valid,
    output logic               recon_parity,
    output logic [3:0]         recon_row,
    output logic [3:0]         recon_column,
    output logic [3:0][9:0]    recon
);

    // ----------------------------------------------------------------------
    // Valid chain and block tags
    // ----------------------------------------------------------------------

    logic       start;
    logic [9:1] valid;

    assign start = take & beat_bottom;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[8:1], start};
        end
    end

    typedef struct packed {
        logic       parity;
        logic [3:0] row;
        logic [3:0] column;
        logic       coded;
        logic       last;
        logic [2:0] base;
    } block_tag_t;

    block_tag_t tag1;
    block_tag_t tag2;
    block_tag_t tag3;
    block_tag_t tag4;
    block_tag_t tag5;
    block_tag_t tag6;
    block_tag_t tag7;
    block_tag_t tag8;
    block_tag_t tag9;

    // ----------------------------------------------------------------------
    // Downsample
    // ----------------------------------------------------------------------

    logic [1:0][9:0] half_mean;
    logic [1:0][9:0] top_mean;

    for (genvar x = 0; x < 2; x++) begin : g_mean
        logic [11:0] sum;

        assign sum = 12'(beat_data[16*(2*x) +: 10])
                   + 12'(beat_data[16*(2*x+1) +: 10])
                   + 12'(beat_data[16*(2*x+4) +: 10])
                   + 12'(beat_data[16*(2*x+5) +: 10])
                   + 12'd2;
        assign half_mean[x] = sum[11:2];
    end

    always_ff @(posedge clk) begin
        if (take & ~beat_bottom) begin
            top_mean <= half_mean;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 1: means and base block
    // ----------------------------------------------------------------------

    logic            clk_stage1;
    logic [3:0][9:0] mean;
    logic [3:0][9:0] base;
    logic [2:0]      base_index;
    logic [39:0]     base_store [5];

    clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (clk_stage1)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            base_index <= 3'd0;
        end else if (start) begin
            base_index <= (base_index == 3'd4) ? 3'd0 : base_index + 3'd1;
        end
    end

    // Five entries cover the six cycles from here to the base read
    always_ff @(posedge clk_stage1) begin
        mean                  <= {half_mean, top_mean};
        base                  <= base_block;
        base_store[base_index] <= base_block;
        tag1.parity            <= tile_parity;
        tag1.row               <= block_row;
        tag1.column            <= block_column;
        tag1.coded             <= block_coded;
        tag1.last              <= block_l1_last;
        tag1.base              <= base_index;
    end

    // ----------------------------------------------------------------------
    // Stage 2: residual and first butterfly
    // ----------------------------------------------------------------------

    logic               clk_stage2;
    logic signed [11:0] pair_sum_top;
    logic signed [11:0] pair_sum_bottom;
    logic signed [11:0] pair_difference_top;
    logic signed [11:0] pair_difference_bottom;

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (valid[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_stage2)
    );

    // Each sum takes the means and base samples directly, so that no
    // residual add sits in series with it
    always_ff @(posedge clk_stage2) begin
        pair_sum_top           <= 12'(mean[0]) + 12'(mean[1]) - 12'(base[0]) - 12'(base[1]);
        pair_sum_bottom        <= 12'(mean[2]) + 12'(mean[3]) - 12'(base[2]) - 12'(base[3]);
        pair_difference_top    <= 12'(mean[0]) - 12'(mean[1]) - 12'(base[0]) + 12'(base[1]);
        pair_difference_bottom <= 12'(mean[2]) - 12'(mean[3]) - 12'(base[2]) + 12'(base[3]);
        tag2                   <= tag1;
    end

    // ----------------------------------------------------------------------
    // Stage 3: second butterfly, coefficients A, H, V, D
    // ----------------------------------------------------------------------

    // Two quantizers and two dequantizers serve a block over its two
    // cycles: A and H go first, V and D one cycle later.
    logic                    clk_stage3;
    logic                    clk_operand;
    logic signed [12:0]      coefficient [4];
    logic signed [12:0]      operand [2];
    logic signed [12:0]      operand_later [2];
    logic [15:0]             recip;
    logic [15:0]             round;

    assign coefficient[0] = 13'(pair_sum_top) + 13'(pair_sum_bottom);
    assign coefficient[1] = 13'(pair_difference_top) + 13'(pair_difference_bottom);
    assign coefficient[2] = 13'(pair_sum_top) - 13'(pair_sum_bottom);
    assign coefficient[3] = 13'(pair_difference_top) - 13'(pair_difference_bottom);

    clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (valid[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_stage3)
    );

    clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (valid[2] | valid[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_operand)
    );

    always_ff @(posedge clk_stage3) begin
        operand_later[0] <= coefficient[2];
        operand_later[1] <= coefficient[3];
        recip            <= context_l1_recip[tag2.parity];
        round            <= context_l1_round[tag2.parity];
        tag3             <= tag2;
    end

    always_ff @(posedge clk_operand) begin
        operand[0] <= valid[3] ? operand_later[0] : coefficient[0];
        operand[1] <= valid[3] ? operand_later[1] : coefficient[1];
    end

    // ----------------------------------------------------------------------
    // Stages 4 to 7: quantize and dequantize
    // ----------------------------------------------------------------------

    logic clk_quantize;
    logic clk_dequantize;
    logic clk_tags;

    clock_gate u_gate_quantize (
        .clk         (clk),
        .enable      (|valid[5:3]),
        .test_enable (scan_en),
        .gated_clk   (clk_quantize)
    );

    clock_gate u_gate_dequantize (
        .clk         (clk),
        .enable      (|valid[7:5]),
        .test_enable (scan_en),
        .gated_clk   (clk_dequantize)
    );

    clock_gate u_gate_tags (
        .clk         (clk),
        .enable      (|valid[8:3]),
        .test_enable (scan_en),
        .gated_clk   (clk_tags)
    );

    logic signed [15:0]      level [2];
    logic signed [15:0]      level_first [2];
    logic signed [15:0]      restored [2];
    logic [15:0]             step;

    for (genvar n = 0; n < 2; n++) begin : g_quantize
        dz_quantizer u_quantizer (
            .clk    (clk_quantize),
            .value  (16'(operand[n])),
            .recip  (recip),
            .round  (round),
            .level  (level[n])
        );

        dequantizer u_dequantizer (
            .clk    (clk_dequantize),
            .level  (level[n]),
            .step   (step),
            .value  (restored[n])
        );
    end

    always_ff @(posedge clk_tags) begin
        tag4  <= tag3;
        tag5  <= tag4;
        tag6  <= tag5;
        tag7  <= tag6;
        tag8  <= tag7;
        tag9  <= tag8;
    end

    always_ff @(posedge clk) begin
        if (valid[4]) begin
            step <= context_l1_step[tag4.parity];
        end
        if (valid[5]) begin
            level_first[0] <= level[0];
            level_first[1] <= level[1];
        end
    end

    // Levels of A and H wait one cycle for V and D
    assign level_valid = valid[6] & tag6.coded;
    assign level_data  = {level[1], level[0], level_first[1], level_first[0]};
    assign level_last  = tag6.last;

    assign lookahead_valid  = valid[5];
    assign lookahead_parity = tag5.parity;
    assign lookahead_row    = tag5.row;
    assign lookahead_column = tag5.column;

    // ----------------------------------------------------------------------
    // Stage 8: inverse butterfly of A and H, with the base
    // ----------------------------------------------------------------------

    // The base sample joins the A and H pair here as 4b, which equals adding
    // it after the shift, so that the reconstruction stage adds three rows
    // instead of four. The base is read from its store one cycle earlier to
    // keep the store select off this stage.
    function automatic logic [18:0] lift(input logic signed [15:0] average,
                                         input logic signed [15:0] horizontal,
                                         input logic               negate_horizontal,
                                         input logic [9:0]         base_sample,
                                         input logic [1:0]         ones);
        logic [18:0] a;
        logic [18:0] b;
        logic [18:0] c;
        logic [18:0] sum_row;
        logic [18:0] majority;
        a        = 19'(average);
        b        = negate_horizontal ? ~19'(horizontal) : 19'(horizontal);
        c        = {7'd0, base_sample, ones};
        sum_row  = a ^ b ^ c;
        majority = (a & b) | (a & c) | (b & c);
        return sum_row + {majority[17:0], 1'b0};
    endfunction

    logic                clk_stage8;
    logic [39:0]         late_base;
    logic [3:0][18:0]    lifted;

    always_ff @(posedge clk) begin
        if (valid[6]) begin
            late_base <= base_store[tag6.base];
        end
    end

    clock_gate u_gate_stage8 (
        .clk         (clk),
        .enable      (valid[7]),
        .test_enable (scan_en),
        .gated_clk   (clk_stage8)
    );

    // The low bits carry the plus one of every inverted term of a sample:
    // H in samples 1 and 3, V in 2 and 3, D in 1 and 2
    always_ff @(posedge clk_stage8) begin
        lifted[0] <= lift(restored[0], restored[1], 1'b0, late_base[9:0], 2'd0);
        lifted[1] <= lift(restored[0], restored[1], 1'b1, late_base[19:10], 2'd2);
        lifted[2] <= lift(restored[0], restored[1], 1'b0, late_base[29:20], 2'd2);
        lifted[3] <= lift(restored[0], restored[1], 1'b1, late_base[39:30], 2'd2);
    end

    // ----------------------------------------------------------------------
    // Stage 9: rest of the inverse transform and clamp
    // ----------------------------------------------------------------------

    // V and D join straight from the dequantizers, in one level of 3:2
    // compressors ahead of one carry-propagate add
    function automatic logic [9:0] reconstruct(input logic [18:0]        pair,
                                               input logic signed [15:0] vertical,
                                               input logic signed [15:0] diagonal,
                                               input logic               negate_vertical,
                                               input logic               negate_diagonal);
        logic [18:0] a;
        logic [18:0] b;
        logic [18:0] c;
        logic [18:0] sum_row;
        logic [18:0] majority;
        logic [18:0] total;
        logic signed [16:0] shifted;
        a        = pair;
        b        = negate_vertical ? ~19'(vertical) : 19'(vertical);
        c        = negate_diagonal ? ~19'(diagonal) : 19'(diagonal);
        sum_row  = a ^ b ^ c;
        majority = (a & b) | (a & c) | (b & c);
        total    = sum_row + {majority[17:0], 1'b0};
        shifted  = $signed(total[18:2]);
        if (shifted < 0) begin
            return 10'd0;
        end else if (shifted > 17'sd1023) begin
            return 10'd1023;
        end else begin
            return shifted[9:0];
        end
    endfunction

    logic clk_stage9;

    clock_gate u_gate_stage9 (
        .clk         (clk),
        .enable      (valid[8]),
        .test_enable (scan_en),
        .gated_clk   (clk_stage9)
    );

    always_ff @(posedge clk_stage9) begin
        recon[0] <= reconstruct(lifted[0], restored[0], restored[1], 1'b0, 1'b0);
        recon[1] <= reconstruct(lifted[1], restored[0], restored[1], 1'b0, 1'b1);
        recon[2] <= reconstruct(lifted[2], restored[0], restored[1], 1'b1, 1'b1);
        recon[3] <= reconstruct(lifted[3], restored[0], restored[1], 1'b1, 1'b0);
    end

    assign upcoming_valid  = valid[8];
    assign upcoming_parity = tag8.parity;
    assign upcoming_row    = tag8.row;
    assign upcoming_column = tag8.column;

    assign recon_valid  = valid[9];
    assign recon_parity = tag9.parity;
    assign recon_row    = tag9.row;
    assign recon_column = tag9.column;

endmodule
