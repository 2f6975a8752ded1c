// ==========================================================================
// cost_accumulator.sv
// Per-tile intra and temporal cost sums
// ==========================================================================

module cost_accumulator (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Magnitudes of one beat
    input  logic          beat_valid,
    input  logic          beat_first,
    input  logic          beat_last,
    input  logic          beat_parity,
    input  logic [95:0]   intra_magnitude,
    input  logic [119:0]  temporal_magnitude,

    // Tile costs, valid for one cycle
    output logic          costs_valid,
    output logic          costs_parity,
    output logic [24:0]   intra_cost,
    output logic [24:0]   temporal_cost
);

    logic valid_1_q;
    logic sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (beat_valid | valid_1_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // --------------------------------------------------------------------
    // Stage 1: two levels of the adder tree
    // --------------------------------------------------------------------

    logic        first_1_q;
    logic        last_1_q;
    logic        parity_1_q;
    logic [13:0] intra_partial_q [2];
    logic [16:0] temporal_partial_q [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1_q <= 1'b0;
        end else begin
            valid_1_q <= beat_valid;
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_quarter
        logic [12:0] intra_low;
        logic [12:0] intra_high;
        logic [15:0] temporal_low;
        logic [15:0] temporal_high;

        assign intra_low     = 13'(intra_magnitude[48*h +: 12]) + 13'(intra_magnitude[48*h + 12 +: 12]);
        assign intra_high    = 13'(intra_magnitude[48*h + 24 +: 12]) + 13'(intra_magnitude[48*h + 36 +: 12]);
        assign temporal_low  = 16'(temporal_magnitude[60*h +: 15]) + 16'(temporal_magnitude[60*h + 15 +: 15]);
        assign temporal_high = 16'(temporal_magnitude[60*h + 30 +: 15]) + 16'(temporal_magnitude[60*h + 45 +: 15]);

        always_ff @(posedge sum_clk) begin
            intra_partial_q[h]    <= 14'(intra_low) + 14'(intra_high);
            temporal_partial_q[h] <= 17'(temporal_low) + 17'(temporal_high);
        end
    end

    always_ff @(posedge sum_clk) begin
        first_1_q  <= beat_first;
        last_1_q   <= beat_last;
        parity_1_q <= beat_parity;
    end

    // --------------------------------------------------------------------
    // Stage 2: last level and accumulation
    // --------------------------------------------------------------------

    logic [24:0] intra_base;
    logic [24:0] temporal_base;

    assign intra_base    = first_1_q ? '0 : intra_cost;
    assign temporal_base = first_1_q ? '0 : temporal_cost;

    always_ff @(posedge clk) begin
        if (reset) begin
            intra_cost    <= '0;
            temporal_cost <= '0;
            costs_valid   <= 1'b0;
            costs_parity  <= 1'b0;
        end else begin
            if (valid_1_q) begin
                intra_cost    <= intra_base + 25'(intra_partial_q[0]) + 25'(intra_partial_q[1]);
                temporal_cost <= temporal_base + 25'(temporal_partial_q[0]) + 25'(temporal_partial_q[1]);
            end
            costs_valid  <= valid_1_q & last_1_q;
            costs_parity <= parity_1_q;
        end
    end

endmodule
