// ==========================================================================
// cost_accumulator.sv
// Per-tile difference of temporal and intra cost
// ==========================================================================

module cost_accumulator (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Candidates of one beat
    input  logic          beat_valid,
    input  logic          beat_first,
    input  logic          beat_last,
    input  logic          beat_parity,
    input  logic [255:0]  candidate_word,

    // Temporal cost minus intra cost of a tile, valid for one cycle
    output logic          costs_valid,
    output logic          costs_parity,
    output logic [25:0]   cost_difference
);

    localparam int WIDTH = 26;
    localparam int ROWS  = 17;

    logic valid_1_q;
    logic sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (beat_valid | valid_1_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // --------------------------------------------------------------------
    // Stage 1: sixteen magnitudes reduced to two rows
    // --------------------------------------------------------------------

    // |K| is taken as K ^ s plus s, and -|C| as C ^ ~r plus ~r, where s and
    // r are the signs. The sixteen single-bit terms are counted into the
    // last row, so that no carry chain sits ahead of the tree.
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [7:0]                 temporal_sign;
    logic [7:0]                 intra_positive;
    logic [4:0]                 correction;

    for (genvar n = 0; n < 8; n++) begin : g_row
        logic signed [15:0] intra;
        logic signed [15:0] temporal;

        assign intra             = candidate_word[16*n +: 16];
        assign temporal          = candidate_word[128 + 16*n +: 16];
        assign temporal_sign[n]  = temporal[15];
        assign intra_positive[n] = ~intra[15];

        assign rows[n]     = WIDTH'(temporal ^ {16{temporal[15]}});
        assign rows[8 + n] = WIDTH'($signed(intra ^ {16{~intra[15]}}));
    end

    always_comb begin
        correction = '0;
        for (int n = 0; n < 8; n++) begin
            correction = correction + 5'(temporal_sign[n]) + 5'(intra_positive[n]);
        end
    end

    assign rows[16] = WIDTH'(correction);

    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;

    carry_save_tree #(
        .WIDTH (WIDTH),
        .ROWS  (ROWS)
    ) u_tree (
        .rows      (rows),
        .sum_row   (sum_row),
        .carry_row (carry_row)
    );

    logic             first_1_q;
    logic             last_1_q;
    logic             parity_1_q;
    logic [WIDTH-1:0] sum_1_q;
    logic [WIDTH-1:0] carry_1_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1_q <= 1'b0;
        end else begin
            valid_1_q <= beat_valid;
        end
    end

    always_ff @(posedge sum_clk) begin
        first_1_q  <= beat_first;
        last_1_q   <= beat_last;
        parity_1_q <= beat_parity;
        sum_1_q    <= sum_row;
        carry_1_q  <= carry_row;
    end

    // --------------------------------------------------------------------
    // Stage 2: accumulation
    // --------------------------------------------------------------------

    // The tile total stays within 26 bits, so the sum is taken modulo 2^26
    logic [2:0][WIDTH-1:0] accumulate_rows;
    logic [WIDTH-1:0]      accumulate_sum;
    logic [WIDTH-1:0]      accumulate_carry;

    assign accumulate_rows[0] = first_1_q ? '0 : cost_difference;
    assign accumulate_rows[1] = sum_1_q;
    assign accumulate_rows[2] = carry_1_q;

    carry_save_tree #(
        .WIDTH (WIDTH),
        .ROWS  (3)
    ) u_accumulate (
        .rows      (accumulate_rows),
        .sum_row   (accumulate_sum),
        .carry_row (accumulate_carry)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            cost_difference <= '0;
            costs_valid     <= 1'b0;
            costs_parity    <= 1'b0;
        end else begin
            if (valid_1_q) begin
                cost_difference <= accumulate_sum + accumulate_carry;
            end
            costs_valid  <= valid_1_q & last_1_q;
            costs_parity <= parity_1_q;
        end
    end

endmodule
