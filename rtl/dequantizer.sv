// ==========================================================================
// dequantizer.sv
// Two-stage saturating dequantizer
// ==========================================================================

module dequantizer (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [15:0] level,
    input  logic        [15:0] step,
    output logic signed [15:0] value
);

    localparam int WIDTH = 32;
    localparam int ROWS  = 17;

    // --------------------------------------------------------------------
    // Stage 1: partial products and carry-save reduction
    // --------------------------------------------------------------------

    // The magnitude is taken as the one's complement plus one extra row of
    // step, so that no carry chain sits ahead of the tree.
    logic        sign;
    logic [14:0] magnitude_less_one;

    assign sign               = level[15];
    assign magnitude_less_one = level[14:0] ^ {15{sign}};

    // Partial product rows
    logic [ROWS-1:0][WIDTH-1:0] rows;

    for (genvar i = 0; i < 15; i++) begin : g_partial
        assign rows[i] = WIDTH'({16{magnitude_less_one[i]}} & step) << i;
    end

    assign rows[15] = WIDTH'({16{sign}} & step);

    // A negative level subtracts one here, so that stage 2 negates with an
    // inversion alone: -min(p, 32767) = ~min(p - 1, 32766) for p >= 1.
    assign rows[16] = {WIDTH{sign}};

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
    // Stage 2: final add, saturation and sign
    // --------------------------------------------------------------------

    logic [WIDTH-1:0] product;
    logic             below_zero;
    logic             over;
    logic             saturate;
    logic [15:0]      limit;
    logic [15:0]      magnitude;

    // A zero product less one shows as -1, which inverts to 0
    assign product    = sum_q + carry_q;
    assign below_zero = product[31];
    assign over       = (|product[30:15]) | (sign_q & (&product[14:0]));
    assign saturate   = over & ~below_zero;
    assign limit      = {15'h3FFF, ~sign_q};
    assign magnitude  = saturate ? limit : product[15:0];

    always_ff @(posedge clk) begin
        if (enable) begin
            value <= magnitude ^ {16{sign_q}};
        end
    end

endmodule
