// ==========================================================================
// dz_quantizer.sv
// Two-stage dead-zone quantizer
// ==========================================================================

module dz_quantizer (
    input  logic               clk,
    input  logic signed [15:0] value,
    input  logic        [15:0] recip,
    input  logic        [15:0] round,
    output logic signed [15:0] level
);

    localparam int WIDTH = 32;
    localparam int ROWS  = 9;

    // --------------------------------------------------------------------
    // Stage 1: Booth rows and carry-save reduction
    // --------------------------------------------------------------------

    logic sign;

    assign sign = value[15];

    // Radix-4 digits of |value|, taken from the two's complement value with
    // every digit negated for a negative value, so that no carry chain sits
    // ahead of the tree. The top digit is then never negative.
    logic [16:0] multiplier;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [6:0]  negative;

    assign multiplier = {value, 1'b0};

    for (genvar i = 0; i < 8; i++) begin : g_digit
        logic [2:0] bits;

        assign bits   = multiplier[2*i +: 3];
        assign one[i] = bits[1] ^ bits[0];
        assign two[i] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);

        if (i < 7) begin : g_negative
            assign negative[i] = bits[2] ^ sign;
        end
    end

    // Rows of |digit| * recip, inverted for a negative digit. Sign
    // extension is replaced by constant ones in spare bits, and the plus one
    // of each inverted row sits two bits into the row above.
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [7:0][16:0]           multiple;

    for (genvar i = 0; i < 8; i++) begin : g_multiple
        assign multiple[i] = ({17{one[i]}} & {1'b0, recip}) | ({17{two[i]}} & {recip, 1'b0});
    end

    assign rows[0] = WIDTH'({~negative[0], negative[0], negative[0], multiple[0] ^ {17{negative[0]}}});

    for (genvar i = 1; i < 7; i++) begin : g_row
        assign rows[i] = WIDTH'({1'b1, ~negative[i], multiple[i] ^ {17{negative[i]}}, 1'b0, negative[i-1]}) << (2*i - 2);
    end

    assign rows[7] = {1'b1, multiple[7], 1'b0, negative[6], 12'd0};

    // The upper half subtracts 2^16 for a negative value, so that stage 2
    // negates with an inversion alone: -(p >> 16) = ~((p - 2^16) >> 16).
    assign rows[8] = {{16{sign}}, round};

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
        sum_q   <= sum_row;
        carry_q <= carry_row;
        sign_q  <= sign;
    end

    // --------------------------------------------------------------------
    // Stage 2: final add, shift and sign
    // --------------------------------------------------------------------

    logic [WIDTH-1:0] product;
    logic [15:0]      shifted;

    assign product = sum_q + carry_q;
    assign shifted = product[31:16];

    always_ff @(posedge clk) begin
        level <= shifted ^ {16{sign_q}};
    end

endmodule
