// ==========================================================================
// temporal_update.sv
// Dequantize and update the temporal coefficients
// ==========================================================================

module temporal_update (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Levels and previous temporal values, lanes 0-3 and then lanes 4-7 of
    // a beat
    input  logic          level_valid,
    input  logic          level_upper,
    input  logic          level_parity,
    input  logic [6:0]    level_index,
    input  logic          level_last,
    input  logic          level_refresh,
    input  logic [15:0]   level_step,
    input  logic [63:0]   level_data,
    input  logic [59:0]   level_previous,

    // TOUT word write
    output logic          write_valid,
    output logic          write_parity,
    output logic [5:0]    write_address,
    output logic          write_last,
    output logic [255:0]  write_word
);

    logic dequantize_valid_q;
    logic value_valid_q;
    logic update_valid_q;
    logic update_clk;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (level_valid | dequantize_valid_q | value_valid_q | update_valid_q),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    // --------------------------------------------------------------------
    // Dequantizers
    // --------------------------------------------------------------------

    logic [63:0] value;

    for (genvar n = 0; n < 4; n++) begin : g_dequantizer
        dequantizer u_dequantizer (
            .clk    (update_clk),
            .level  (level_data[16*n +: 16]),
            .step   (level_step),
            .value  (value[16*n +: 16])
        );
    end

    // Side information alongside the two dequantizer stages
    logic        dequantize_upper_q;
    logic        dequantize_parity_q;
    logic [6:0]  dequantize_index_q;
    logic        dequantize_last_q;
    logic        dequantize_refresh_q;
    logic [59:0] dequantize_previous_q;
    logic        value_upper_q;
    logic        value_parity_q;
    logic [6:0]  value_index_q;
    logic        value_last_q;
    logic        value_refresh_q;
    logic [59:0] value_previous_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            dequantize_valid_q <= 1'b0;
            value_valid_q      <= 1'b0;
            update_valid_q     <= 1'b0;
        end else begin
            dequantize_valid_q <= level_valid;
            value_valid_q      <= dequantize_valid_q;
            update_valid_q     <= value_valid_q;
        end
    end

    always_ff @(posedge update_clk) begin
        dequantize_upper_q    <= level_upper;
        dequantize_parity_q   <= level_parity;
        dequantize_index_q    <= level_index;
        dequantize_last_q     <= level_last;
        dequantize_refresh_q  <= level_refresh;
        dequantize_previous_q <= level_previous;
        value_upper_q         <= dequantize_upper_q;
        value_parity_q        <= dequantize_parity_q;
        value_index_q         <= dequantize_index_q;
        value_last_q          <= dequantize_last_q;
        value_refresh_q       <= dequantize_refresh_q;
        value_previous_q      <= dequantize_previous_q;
    end

    // --------------------------------------------------------------------
    // Update
    // --------------------------------------------------------------------

    logic        update_upper_q;
    logic        update_parity_q;
    logic [6:0]  update_index_q;
    logic        update_last_q;
    logic [63:0] update_q;

    for (genvar n = 0; n < 4; n++) begin : g_update
        logic signed [16:0] sum;
        logic signed [15:0] clamped;

        assign sum = 17'($signed(value_previous_q[15*n +: 15])) + 17'($signed(value[16*n +: 16]));

        always_comb begin
            if (sum > 17'sd16383) begin
                clamped = 16'sd16383;
            end else if (sum < -17'sd16384) begin
                clamped = -16'sd16384;
            end else begin
                clamped = 16'(sum);
            end
        end

        always_ff @(posedge update_clk) begin
            update_q[16*n +: 16] <= value_refresh_q ? value[16*n +: 16] : clamped;
        end
    end

    always_ff @(posedge update_clk) begin
        update_upper_q  <= value_upper_q;
        update_parity_q <= value_parity_q;
        update_index_q  <= value_index_q;
        update_last_q   <= value_last_q;
    end

    // --------------------------------------------------------------------
    // Pairing
    // --------------------------------------------------------------------

    // The first three quarters of a TOUT word wait here for the last one
    logic [1:0]   quarter;
    logic [191:0] held_q;

    assign quarter = {update_index_q[0], update_upper_q};

    always_ff @(posedge update_clk) begin
        for (int k = 0; k < 3; k++) begin
            if (update_valid_q & (quarter == k[1:0])) begin
                held_q[64*k +: 64] <= update_q;
            end
        end
    end

    assign write_valid   = update_valid_q & (quarter == 2'd3);
    assign write_parity  = update_parity_q;
    assign write_address = update_index_q[6:1];
    assign write_last    = update_last_q;
    assign write_word    = {update_q, held_q};

endmodule
