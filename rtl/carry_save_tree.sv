// ==========================================================================
// carry_save_tree.sv
// Wallace tree of 3:2 compressors for multiplier rows
// ==========================================================================

module carry_save_tree #(
    parameter int WIDTH = 32,
    parameter int ROWS  = 17
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum_row,
    output logic [WIDTH-1:0]           carry_row
);

    // Row counts per level
    function automatic int rows_after(input int count);
        return 2 * (count / 3) + count % 3;
    endfunction

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = rows_after(count);
        end
        return count;
    endfunction

    function automatic int level_count(input int count);
        int levels;
        levels = 0;
        while (count > 2) begin
            count  = rows_after(count);
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    // Every level holds ROWS rows, and rows past its count are zero
    logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

    assign tree[0] = rows;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int IN_ROWS  = rows_at(l);
        localparam int OUT_ROWS = rows_at(l + 1);
        localparam int GROUPS   = IN_ROWS / 3;
        localparam int LEFT     = IN_ROWS % 3;

        // 3:2 compressors, three rows in, sum and carry rows out
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a = tree[l][3 * g];
            assign b = tree[l][3 * g + 1];
            assign c = tree[l][3 * g + 2];

            for (genvar k = 0; k < WIDTH; k++) begin : g_bit
                assign tree[l + 1][2 * g][k] = a[k] ^ b[k] ^ c[k];
                assign majority[k]            = (a[k] & b[k]) | (a[k] & c[k]) | (b[k] & c[k]);
            end

            assign tree[l + 1][2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
        end

        // Rows left over pass to the next level
        for (genvar r = 0; r < LEFT; r++) begin : g_pass
            assign tree[l + 1][2 * GROUPS + r] = tree[l][3 * GROUPS + r];
        end

        for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
            assign tree[l + 1][r] = '0;
        end
    end

    assign sum_row   = tree[LEVELS][0];
    assign carry_row = tree[LEVELS][1];

endmodule
