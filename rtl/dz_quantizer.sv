// ==========================================================================
// dz_quantizer.sv
// Two-stage dead-zone quantizer
// ==========================================================================

module dz_quantizer (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [15:0] value,
    input  logic        [15:0] recip,
    input  logic        [15:0] round,
    output logic signed [15:0] level
);

    localparam int WIDTH = 32;
    localparam int ROWS  = 17;

    // --------------------------------------------------------------------
    // Stage 1: partial products and carry-save reduction
    // --------------------------------------------------------------------

    // The magnitude is taken as the one's complement plus one extra row of
    // recip, so that no carry chain sits ahead of the tree.
    logic              sign;
    logic [14:0]       magnitude_less_one;

    assign sign               = value[15];
    assign magnitude_less_one = value[14:0] ^ {15{sign}};

    // Partial product rows
    logic [ROWS-1:0][WIDTH-1:0] rows;

    for (genvar i = 0; i < 15; i++) begin : g_partial
        assign rows[i] = WIDTH'({16{magnitude_less_one[i]}} & recip) << i;
    end

    assign rows[15] = WIDTH'({16{sign}} & recip);

    // The upper half subtracts 2^16 for a negative value, so that stage 2
    // negates with an inversion alone: -(p >> 16) = ~((p - 2^16) >> 16).
    assign rows[16] = {{16{sign}}, round};

    // Reduction to two rows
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

    // Stage 1 registers
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic             sign_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            sum_q   <= sum_row;
            carry_q <= carry_row;
            sign_q  <= sign;
        end
    end

    // --------------------------------------------------------------------
    // Stage 2: final add, shift and sign
    // --------------------------------------------------------------------

    logic [WIDTH-1:0] product;
    logic [15:0]      shifted;

    assign product = sum_q + carry_q;
    assign shifted = product[31:16];

    always_ff @(posedge clk) begin
        if (enable) begin
            level <= shifted ^ {16{sign_q}};
        end
    end

endmodule
