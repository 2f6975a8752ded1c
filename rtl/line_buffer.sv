// ==========================================================================
// line_buffer.sv
// Rows above the tile row in LB0 to LB7
// ==========================================================================

module line_buffer (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    // Block four cycles ahead of its reconstruction
    input  logic               lookahead_valid,
    input  logic               lookahead_parity,
    input  logic [3:0]         lookahead_row,
    input  logic [3:0]         lookahead_column,

    // Reconstruction
    input  logic               recon_valid,
    input  logic               recon_parity,
    input  logic [3:0]         recon_row,
    input  logic [3:0]         recon_column,
    input  logic [3:0][9:0]    recon,

    input  logic [1:0][7:0]    context_column,
    input  logic [1:0]         context_first_row,
    input  logic [1:0]         context_last_column,

    // Rows -2 and -1 over the block's two columns, with its reconstruction
    output logic [3:0][9:0]    above
);

    // A word holds 8 samples of one row, and word k of row 14 or 15 of the
    // tile row lies in bank {k[1:0], row} at address k[8:2]. The six words
    // that a tile reads and the four that it writes are in different banks.

    // ----------------------------------------------------------------------
    // Read request, for blocks of block row 1
    // ----------------------------------------------------------------------

    logic       read;
    logic       read_next;
    logic [8:0] read_word;
    logic [8:0] read_word_next;
    logic [1:0] read_lanes;
    logic       landing;
    logic       arrival;

    assign read_next      = lookahead_valid
                          & (lookahead_row == 4'd1)
                          & ~context_first_row[lookahead_parity]
                          & ~((lookahead_column == 4'd8) & context_last_column[lookahead_parity]);
    assign read_word_next = {context_column[lookahead_parity], 1'b0} + 9'(lookahead_column[3:2]);

    always_ff @(posedge clk) begin
        if (reset) begin
            read <= 1'b0;
        end else begin
            read <= read_next;
        end
    end

    always_ff @(posedge clk) begin
        read_word  <= read_word_next;
        read_lanes <= lookahead_column[1:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            landing <= 1'b0;
            arrival <= 1'b0;
        end else begin
            landing <= read;
            arrival <= landing;
        end
    end

    // ----------------------------------------------------------------------
    // Write of rows 14 and 15, one word of each row for every four blocks
    // ----------------------------------------------------------------------

    logic [1:0][7:0][9:0] gather;
    logic                 gather_clk;
    logic                 write;
    logic                 write_next;
    logic [8:0]           write_word;
    logic [8:0]           write_word_next;

    clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (recon_valid & (recon_row == 4'd7) & ~recon_column[3]),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
        gather[0][{recon_column[1:0], 1'b0}] <= recon[0];
        gather[0][{recon_column[1:0], 1'b1}] <= recon[1];
        gather[1][{recon_column[1:0], 1'b0}] <= recon[2];
        gather[1][{recon_column[1:0], 1'b1}] <= recon[3];
    end

    assign write_next      = recon_valid & (recon_row == 4'd7) & ~recon_column[3]
                           & (recon_column[1:0] == 2'd3);
    assign write_word_next = {context_column[recon_parity], 1'b0} + 9'(recon_column[2]);

    always_ff @(posedge clk) begin
        if (reset) begin
            write <= 1'b0;
        end else begin
            write <= write_next;
        end
    end

    always_ff @(posedge clk) begin
        write_word <= write_word_next;
    end

    // ----------------------------------------------------------------------
    // LB0 to LB7
    // ----------------------------------------------------------------------

    // A read serves block row 1 and a write block row 7, at least 36 cycles
    // apart for any order of tiles, so one bank never sees both in a cycle.
    // This also orders the rows for DR-7: on a plane one tile wide, tile
    // (r+1, 0) reads word 0 at least 36 cycles after tile (r, 0) wrote it,
    // because block (7,7) comes 20 blocks ahead of block (1,0) of the next
    // tile and both steps run a fixed number of cycles after the take.
    //
    // The read data is landed next to each macro with its two lanes picked
    // and the other banks' registers cleared, so the bank select across the
    // row of macros is a plain OR one cycle later.
    logic [7:0][1:0][9:0] bank_landing;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic            bank_write;
        logic            bank_read;
        logic            bank_enable;
        logic            bank_pending;
        logic [1:0]      bank_lanes;
        logic [1:0][9:0] landed;
        logic [127:0]    write_data;
        logic [127:0]    read_data;

        assign bank_write = write & (write_word[1:0] == b[2:1]);
        assign bank_read  = read & (read_word[1:0] == b[2:1]);

        for (genvar n = 0; n < 8; n++) begin : g_lane
            assign write_data[16*n +: 16] = {6'd0, gather[b % 2][n]};
        end

        // The access enable is registered beside the bank's clock gate, from
        // the same terms as read, write and their words, because the gate
        // checks it about 70 ps ahead of the macro's clock pin.
        always_ff @(posedge clk) begin
            if (reset) begin
                bank_enable <= 1'b0;
            end else begin
                bank_enable <= (write_next & (write_word_next[1:0] == b[2:1]))
                             | (read_next & (read_word_next[1:0] == b[2:1]));
            end
        end

        assert property (@(posedge clk) disable iff (reset)
            bank_enable == (bank_write | bank_read));

        sram_256x128 u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_enable),
            .write      (bank_write),
            .address    ({1'b0, bank_write ? write_word[8:2] : read_word[8:2]}),
            .write_data (write_data),
            .read_data  (read_data)
        );

        always_ff @(posedge clk) begin
            if (reset) begin
                bank_pending <= 1'b0;
            end else begin
                bank_pending <= bank_read;
            end
        end

        always_ff @(posedge clk) begin
            if (bank_read) begin
                bank_lanes <= read_lanes;
            end
        end

        always_ff @(posedge clk) begin
            if (landing) begin
                if (bank_pending) begin
                    landed[0] <= read_data[32*bank_lanes +: 10];
                    landed[1] <= read_data[32*bank_lanes + 16 +: 10];
                end else begin
                    landed <= '0;
                end
            end
        end

        assign bank_landing[b] = landed;
    end

    // Bank select and register before the window
    logic [1:0][9:0] row_minus_2;
    logic [1:0][9:0] row_minus_1;

    assign row_minus_2 = bank_landing[0] | bank_landing[2] | bank_landing[4] | bank_landing[6];
    assign row_minus_1 = bank_landing[1] | bank_landing[3] | bank_landing[5] | bank_landing[7];

    logic above_clk;

    clock_gate u_above_gate (
        .clk         (clk),
        .enable      (arrival),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
    );

    always_ff @(posedge above_clk) begin
        above <= {row_minus_1, row_minus_2};
    end

endmodule
