// ==========================================================================
// dequantizer.sv
// Two-stage saturating dequantizer
// ==========================================================================

module dequantizer (
    input  logic               clk,
    input  logic signed [15:0] level,
    input  logic        [15:0] step,
    output logic signed [15:0] value
);

    localparam int WIDTH = 32;
    localparam int ROWS  = 9;

    // --------------------------------------------------------------------
    // Stage 1: Booth rows and carry-save reduction
    // --------------------------------------------------------------------

    logic sign;

    assign sign = level[15];

    // Radix-4 digits of |level|, taken from the two's complement level with
    // every digit negated for a negative level, so that no carry chain sits
    // ahead of the tree. The top digit is then never negative.
    logic [16:0] multiplier;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [6:0]  negative;

    assign multiplier = {level, 1'b0};

    for (genvar i = 0; i < 8; i++) begin : g_digit
        logic [2:0] bits;

        assign bits   = multiplier[2*i +: 3];
        assign one[i] = bits[1] ^ bits[0];
        assign two[i] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);

        if (i < 7) begin : g_negative
            assign negative[i] = bits[2] ^ sign;
        end
    end

    // Rows of |digit| * step, inverted for a negative digit. Sign extension
    // is replaced by constant ones in spare bits, and the plus one of each
    // inverted row sits two bits into the row above.
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [7:0][16:0]           multiple;

    for (genvar i = 0; i < 8; i++) begin : g_multiple
        assign multiple[i] = ({17{one[i]}} & {1'b0, step}) | ({17{two[i]}} & {step, 1'b0});
    end

    assign rows[0] = WIDTH'({~negative[0], negative[0], negative[0], multiple[0] ^ {17{negative[0]}}});

    for (genvar i = 1; i < 7; i++) begin : g_row
        assign rows[i] = WIDTH'({1'b1, ~negative[i], multiple[i] ^ {17{negative[i]}}, 1'b0, negative[i-1]}) << (2*i - 2);
    end

    assign rows[7] = {1'b1, multiple[7], 1'b0, negative[6], 12'd0};

    // A negative level subtracts one here, so that stage 2 negates with an
    // inversion alone: -min(p, 32767) = ~min(p - 1, 32766) for p >= 1.
    assign rows[8] = {WIDTH{sign}};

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

    // A zero step is the only way to a zero product of a negative level,
    // where the product less one is -1 and must give 0
    logic zero_step;

    assign zero_step = step == 16'd0;

    // Stage 1 registers
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic             sign_q;
    logic             below_zero_q;

    always_ff @(posedge clk) begin
        sum_q        <= sum_row;
        carry_q      <= carry_row;
        sign_q       <= sign;
        below_zero_q <= sign & zero_step;
    end

    // --------------------------------------------------------------------
    // Stage 2: final add, saturation and sign
    // --------------------------------------------------------------------

    // Only the low 15 bits are added. Whether bits 30:15 of the product are
    // zero is found without carry propagation, for both carries into bit 15,
    // because a + b + c is zero exactly when a[i] ^ b[i] equals the carry
    // a[i-1] | b[i-1] (c at bit 0) in every bit.
    logic [15:0] low_sum;
    logic        low_carry;
    logic [15:0] high_sum_bits;
    logic [15:0] high_carry_bits;
    logic [15:0] high_propagate;
    logic [15:0] high_generate;
    logic        high_zero_with_carry;
    logic        high_zero_without_carry;
    logic        low_all_ones;
    logic        over;
    logic        saturate;
    logic [15:0] limit;
    logic [15:0] magnitude;

    assign low_sum   = {1'b0, sum_q[14:0]} + {1'b0, carry_q[14:0]};
    assign low_carry = low_sum[15];

    assign high_sum_bits   = sum_q[30:15];
    assign high_carry_bits = carry_q[30:15];
    assign high_propagate  = high_sum_bits ^ high_carry_bits;
    assign high_generate   = {high_sum_bits[14:0] | high_carry_bits[14:0], 1'b0};

    assign high_zero_without_carry = high_propagate == high_generate;
    assign high_zero_with_carry    = high_propagate == {high_generate[15:1], 1'b1};

    // A negative level saturates one early, at 32766 in the product less one
    assign low_all_ones = &low_sum[14:0];
    assign over         = low_carry ? ~high_zero_with_carry : ~high_zero_without_carry;
    assign saturate     = over | (sign_q & low_all_ones);
    assign limit        = {15'h3FFF, ~sign_q};
    assign magnitude    = saturate ? limit : {1'b0, low_sum[14:0]};

    always_ff @(posedge clk) begin
        value <= below_zero_q ? 16'd0 : magnitude ^ {16{sign_q}};
    end

endmodule
