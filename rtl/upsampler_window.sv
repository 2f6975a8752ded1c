// ==========================================================================
// upsampler_window.sv
// Half-resolution window around each core block
// ==========================================================================

module upsampler_window (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // Block (I, J) one cycle ahead of its reconstruction
    input  logic                  upcoming_valid,
    input  logic                  upcoming_parity,
    input  logic [3:0]            upcoming_row,
    input  logic [3:0]            upcoming_column,

    // Reconstruction of block (I, J)
    input  logic                  recon_valid,
    input  logic [3:0][9:0]       recon,
    input  logic [3:0][9:0]       above,

    input  logic [1:0]            context_first_column,
    input  logic [1:0]            context_last_column,
    input  logic [1:0]            context_first_row,
    input  logic [1:0]            context_last_row,
    input  logic [1:0][3:0]       context_coded_rows,

    // Horizontal-pass terms of rows 2i-2 to 2i+3 of core block (i, j),
    // from the low bits up: c1+c2, c2+c3, c3+c4, c0+c3, c1+c4, c2+c5, c2
    // and c3, where c0 to c5 are columns 2j-2 to 2j+3
    output logic [5:0][85:0]      row_terms,
    output logic                  block_valid,
    output logic                  block_parity,
    output logic                  block_first,
    output logic                  block_last
);

    // ----------------------------------------------------------------------
    // Storage
    // ----------------------------------------------------------------------

    // Two block rows of the tile, slot I mod 2, and the left context that
    // the next tile takes from columns 14 and 15. Entry k of the left
    // context holds rows 2k-2 and 2k-1.
    logic [3:0][9:0] ring [2][9];
    logic [3:0][9:0] left [10];
    logic [3:0][9:0] pending [2];

    // ----------------------------------------------------------------------
    // Ahead of the block: storage reads and decoded controls
    // ----------------------------------------------------------------------

    logic            coming_first_column;
    logic            coming_last_column;
    logic            coming_first_row;
    logic            coming_last_row;
    logic [3:0]      coming_coded_rows;

    assign coming_first_column = context_first_column[upcoming_parity];
    assign coming_last_column  = context_last_column[upcoming_parity];
    assign coming_first_row    = context_first_row[upcoming_parity];
    assign coming_last_row     = context_last_row[upcoming_parity];
    assign coming_coded_rows   = context_coded_rows[upcoming_parity];

    logic [3:0][9:0] upper_stored;
    logic [3:0][9:0] middle_stored;
    logic [3:0][9:0] left_upper;
    logic [3:0][9:0] left_middle;
    logic [3:0][9:0] left_lower;
    logic            insert;
    logic            row_one;
    logic            column_zero;
    logic            top_edge;
    logic            bottom_edge;
    logic            right_edge;
    logic            first_column;
    logic [8:0]      ring_write;
    logic            ring_slot;
    logic            pending_write;
    logic            pending_slot;
    logic [8:1]      left_write;
    logic            block_coded;
    logic            left_from_above;
    logic            left_from_recon;

    // Storage written by the previous block is read here, at least one
    // cycle after the write, because blocks come two or more cycles apart.
    always_ff @(posedge clk) begin
        if (upcoming_valid) begin
            upper_stored  <= ring[upcoming_row[0]][upcoming_column];
            middle_stored <= ring[~upcoming_row[0]][upcoming_column];
            left_upper    <= left[upcoming_row - 4'd1];
            left_middle   <= left[upcoming_row];
            left_lower    <= left[upcoming_row + 4'd1];
            row_one       <= (upcoming_row == 4'd1);
            column_zero   <= (upcoming_column == 4'd0);
            top_edge      <= coming_first_row & (upcoming_row == 4'd1);
            bottom_edge   <= coming_last_row & (upcoming_row == coming_coded_rows);
            right_edge    <= coming_last_column & (upcoming_column == 4'd8);
            first_column  <= coming_first_column;
            ring_slot     <= upcoming_row[0];
            pending_slot  <= ~upcoming_row[0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            insert          <= 1'b0;
            ring_write      <= '0;
            pending_write   <= 1'b0;
            left_write      <= '0;
            left_from_above <= 1'b0;
            left_from_recon <= 1'b0;
            block_valid     <= 1'b0;
        end else begin
            insert          <= upcoming_valid & (upcoming_row != 4'd0);
            pending_write   <= upcoming_valid & (upcoming_column == 4'd7) & (upcoming_row != 4'd8);
            left_from_above <= upcoming_valid & (upcoming_column == 4'd7) & (upcoming_row == 4'd1);
            left_from_recon <= upcoming_valid & (upcoming_column == 4'd7) & (upcoming_row == 4'd8);
            block_valid     <= insert & ~column_zero & block_coded;
            for (int k = 0; k < 9; k++) begin
                ring_write[k] <= upcoming_valid & (upcoming_column == 4'(k));
            end

            // This tile still reads entry k of the left context up to block
            // (k+1, 0), after the next tile's entry k is formed at block
            // (k-1, 7). The new entry waits in one of two registers until
            // block (k+1, 1).
            for (int k = 1; k < 9; k++) begin
                left_write[k] <= upcoming_valid & (upcoming_column == 4'd1)
                               & ((upcoming_row == 4'(k + 1)) | ((k == 8) & (upcoming_row == 4'd8)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (upcoming_valid) begin
            block_coded  <= (upcoming_row <= coming_coded_rows);
            block_parity <= upcoming_parity;
            block_first  <= (upcoming_row == 4'd1) & (upcoming_column == 4'd1);
            block_last   <= (upcoming_row == coming_coded_rows) & (upcoming_column == 4'd8);
        end
    end

    // ----------------------------------------------------------------------
    // Storage writes
    // ----------------------------------------------------------------------

    logic clk_storage;

    clock_gate u_gate_storage (
        .clk         (clk),
        .enable      (recon_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_storage)
    );

    always_ff @(posedge clk_storage) begin
        for (int k = 0; k < 9; k++) begin
            if (ring_write[k]) begin
                ring[ring_slot][k] <= recon;
            end
        end

        if (pending_write) begin
            pending[pending_slot] <= recon;
        end

        if (left_from_above) begin
            left[0] <= above;
        end
        for (int k = 1; k < 8; k++) begin
            if (left_write[k]) begin
                left[k] <= pending[k % 2];
            end
        end
        if (left_write[8]) begin
            left[8] <= pending[0];
        end
        if (left_from_recon) begin
            left[9] <= recon;
        end
    end

    // ----------------------------------------------------------------------
    // New column pair, rows 2i-2 to 2i+3
    // ----------------------------------------------------------------------

    logic [5:0][5:0][9:0] window;
    logic [3:0][9:0]      upper;
    logic [5:0][1:0][9:0] column_raw;
    logic [5:0][1:0][9:0] column_rows;
    logic [5:0][1:0][9:0] column_pair;

    assign upper = row_one ? above : upper_stored;

    assign column_raw[0] = upper[1:0];
    assign column_raw[1] = upper[3:2];
    assign column_raw[2] = middle_stored[1:0];
    assign column_raw[3] = middle_stored[3:2];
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
    for (genvar p = 0; p < 6; p++) begin : g_right
        assign column_pair[p] = right_edge ? {2{window[p][5]}} : column_rows[p];
    end

    // Left context for the first column pair, picture left repeating column 0
    logic [5:0][1:0][9:0] left_raw;
    logic [5:0][1:0][9:0] left_rows;
    logic [5:0][1:0][9:0] left_pair;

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
    logic                 clk_window;

    for (genvar p = 0; p < 6; p++) begin : g_shift
        assign window_next[p][5:4] = column_pair[p];
        assign window_next[p][3:2] = column_zero ? left_pair[p] : window[p][5:4];
        assign window_next[p][1:0] = window[p][3:2];
    end

    clock_gate u_gate_window (
        .clk         (clk),
        .enable      (insert),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    // Pair sums of the horizontal pass, formed here to shorten the filter
    logic [5:0][85:0] row_terms_next;

    for (genvar p = 0; p < 6; p++) begin : g_terms
        assign row_terms_next[p] = {window_next[p][3],
                                    window_next[p][2],
                                    11'(window_next[p][2]) + 11'(window_next[p][5]),
                                    11'(window_next[p][1]) + 11'(window_next[p][4]),
                                    11'(window_next[p][0]) + 11'(window_next[p][3]),
                                    11'(window_next[p][3]) + 11'(window_next[p][4]),
                                    11'(window_next[p][2]) + 11'(window_next[p][3]),
                                    11'(window_next[p][1]) + 11'(window_next[p][2])};
    end

    always_ff @(posedge clk_window) begin
        window    <= window_next;
        row_terms <= row_terms_next;
    end

endmodule
