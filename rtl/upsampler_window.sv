// ==========================================================================
// upsampler_window.sv
// Half-resolution window around each core block
// ==========================================================================

module upsampler_window (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // Reconstruction of block (I, J)
    input  logic                  recon_valid,
    input  logic                  recon_parity,
    input  logic [3:0]            recon_row,
    input  logic [3:0]            recon_column,
    input  logic [3:0][9:0]       recon,
    input  logic [3:0][9:0]       above,

    input  logic [1:0]            context_first_column,
    input  logic [1:0]            context_last_column,
    input  logic [1:0]            context_first_row,
    input  logic [1:0]            context_last_row,
    input  logic [1:0][3:0]       context_coded_rows,

    // Rows 2i-2 to 2i+3 and columns 2j-2 to 2j+3 of core block (i, j)
    output logic [5:0][5:0][9:0]  window,
    output logic                  block_valid,
    output logic                  block_parity,
    output logic                  block_first,
    output logic                  block_last
);

    logic       first_column;
    logic       last_column;
    logic       first_row;
    logic       last_row;
    logic [3:0] coded_rows;
    logic       insert;
    logic       top_edge;
    logic       bottom_edge;

    assign first_column = context_first_column[recon_parity];
    assign last_column  = context_last_column[recon_parity];
    assign first_row    = context_first_row[recon_parity];
    assign last_row     = context_last_row[recon_parity];
    assign coded_rows   = context_coded_rows[recon_parity];

    // Block (I, J) completes the window of core block (I-1, J-1)
    assign insert      = recon_valid & (recon_row != 4'd0);
    assign top_edge    = first_row & (recon_row == 4'd1);
    assign bottom_edge = last_row & (recon_row == coded_rows);

    // ----------------------------------------------------------------------
    // Storage
    // ----------------------------------------------------------------------

    // Two block rows of the tile, slot I mod 2, and the left context that
    // the next tile takes from columns 14 and 15. Entry k of the left
    // context holds rows 2k-2 and 2k-1.
    logic [3:0][9:0] ring [2][9];
    logic [3:0][9:0] left [10];
    logic [3:0][9:0] pending [2];

    logic clk_ring;
    logic clk_left;
    logic clk_window;

    clock_gate u_gate_ring (
        .clk         (clk),
        .enable      (recon_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_ring)
    );

    clock_gate u_gate_left (
        .clk         (clk),
        .enable      (recon_valid & ((recon_column == 4'd7) | (recon_column == 4'd1))),
        .test_enable (scan_en),
        .gated_clk   (clk_left)
    );

    clock_gate u_gate_window (
        .clk         (clk),
        .enable      (insert),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    // The entry of row I-2 is read and overwritten by row I in one cycle
    always_ff @(posedge clk_ring) begin
        ring[recon_row[0]][recon_column] <= recon;
    end

    // This tile still reads entry k of the left context up to block
    // (k+1, 0), after the next tile's entry k is formed at block (k-1, 7).
    // The new entry waits in one of two registers until block (k+1, 1).
    always_ff @(posedge clk_left) begin
        if (recon_column == 4'd7) begin
            if (recon_row == 4'd8) begin
                left[9] <= recon;
            end else begin
                pending[~recon_row[0]] <= recon;
            end
            if (recon_row == 4'd1) begin
                left[0] <= above;
            end
        end else begin
            if (recon_row >= 4'd2) begin
                left[recon_row - 4'd1] <= pending[~recon_row[0]];
            end
            if (recon_row == 4'd8) begin
                left[8] <= pending[0];
            end
        end
    end

    // ----------------------------------------------------------------------
    // New column pair, rows 2i-2 to 2i+3
    // ----------------------------------------------------------------------

    logic [3:0][9:0]      upper;
    logic [3:0][9:0]      middle;
    logic [5:0][1:0][9:0] column_raw;
    logic [5:0][1:0][9:0] column_rows;
    logic [5:0][1:0][9:0] column_pair;

    assign upper  = (recon_row == 4'd1) ? above : ring[recon_row[0]][recon_column];
    assign middle = ring[~recon_row[0]][recon_column];

    assign column_raw[0] = upper[1:0];
    assign column_raw[1] = upper[3:2];
    assign column_raw[2] = middle[1:0];
    assign column_raw[3] = middle[3:2];
    assign column_raw[4] = recon[1:0];
    assign column_raw[5] = recon[3:2];

    // Picture top and bottom repeat the edge row
    function automatic logic [5:0][1:0][9:0] repeat_edges(input logic [5:0][1:0][9:0] rows,
                                                           input logic              top,
                                                           input logic              bottom);
        logic [5:0][1:0][9:0] result;
        result = rows;
        if (top) begin
            result[0] = rows[2];
            result[1] = rows[2];
        end
        if (bottom) begin
            result[4] = rows[3];
            result[5] = rows[3];
        end
        return result;
    endfunction

    assign column_rows = repeat_edges(column_raw, top_edge, bottom_edge);

    // Picture right repeats column 15
    logic right_edge;

    assign right_edge = (recon_column == 4'd8) & last_column;

    for (genvar p = 0; p < 6; p++) begin : g_right
        assign column_pair[p] = right_edge ? {2{window[p][5]}} : column_rows[p];
    end

    // Left context for the first column pair, picture left repeating column 0
    logic [3:0][9:0]      left_upper;
    logic [3:0][9:0]      left_middle;
    logic [3:0][9:0]      left_lower;
    logic [5:0][1:0][9:0] left_raw;
    logic [5:0][1:0][9:0] left_rows;
    logic [5:0][1:0][9:0] left_pair;

    assign left_upper  = left[recon_row - 4'd1];
    assign left_middle = left[recon_row];
    assign left_lower  = left[recon_row + 4'd1];

    assign left_raw[0] = left_upper[1:0];
    assign left_raw[1] = left_upper[3:2];
    assign left_raw[2] = left_middle[1:0];
    assign left_raw[3] = left_middle[3:2];
    assign left_raw[4] = left_lower[1:0];
    assign left_raw[5] = left_lower[3:2];

    assign left_rows = repeat_edges(left_raw, top_edge, bottom_edge);

    for (genvar p = 0; p < 6; p++) begin : g_left
        assign left_pair[p] = first_column ? {2{column_rows[p][0]}} : left_rows[p];
    end

    // ----------------------------------------------------------------------
    // Window, shifted left by one column pair for every block
    // ----------------------------------------------------------------------

    logic [5:0][5:0][9:0] window_next;

    for (genvar p = 0; p < 6; p++) begin : g_shift
        assign window_next[p][5:4] = column_pair[p];
        assign window_next[p][3:2] = (recon_column == 4'd0) ? left_pair[p] : window[p][5:4];
        assign window_next[p][1:0] = window[p][3:2];
    end

    always_ff @(posedge clk_window) begin
        window <= window_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= insert & (recon_column != 4'd0) & (recon_row <= coded_rows);
        end
    end

    always_ff @(posedge clk) begin
        block_parity <= recon_parity;
        block_first  <= (recon_row == 4'd1) & (recon_column == 4'd1);
        block_last   <= (recon_row == coded_rows) & (recon_column == 4'd8);
    end

endmodule
