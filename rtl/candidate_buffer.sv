// ==========================================================================
// candidate_buffer.sv
// CAND0 to CAND3 candidate words of two tiles
// ==========================================================================

module candidate_buffer (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // Write from the L-2 stage
    input  logic          write_valid,
    input  logic          write_last,
    input  logic          write_parity,
    input  logic [6:0]    write_index,
    input  logic [255:0]  write_word,

    // Word in the macro, one cycle after the write
    output logic          written,
    output logic          written_last,
    output logic          written_parity,

    // Read from the output engine, data in the next cycle
    input  logic          read_valid,
    input  logic          read_parity,
    input  logic [6:0]    read_index,
    output logic          read_blocked,
    output logic [255:0]  read_word
);

    // Bank = 2 * parity + index[6]
    logic         write_q;
    logic         last_q;
    logic [1:0]   write_bank_q;
    logic [5:0]   write_address_q;
    logic [255:0] write_word_q;

    // Write registers next to the macros
    always_ff @(posedge clk) begin
        if (reset) begin
            write_q        <= 1'b0;
            written        <= 1'b0;
            written_last   <= 1'b0;
            written_parity <= 1'b0;
        end else begin
            write_q        <= write_valid;
            written        <= write_q;
            written_last   <= write_q & last_q;
            written_parity <= write_bank_q[1];
        end
    end

    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        last_q          <= write_last;
        write_bank_q    <= {write_parity, write_index[6]};
        write_address_q <= write_index[5:0];
        write_word_q    <= write_word;
    end

    // Macros
    logic [1:0]   read_bank;
    logic [1:0]   read_bank_q;
    logic [255:0] read_data [4];

    assign read_bank = {read_parity, read_index[6]};

    // A read must not meet a write on its bank, which only the first word
    // of a tile can, because it is read while the tile is being written
    assign read_blocked = write_q & (write_bank_q == read_bank);

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_bank_q <= read_bank;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic bank_write;
        logic bank_read;

        assign bank_write = write_q & (write_bank_q == b[1:0]);
        assign bank_read  = read_valid & (read_bank == b[1:0]);

        sram_64x256 u_cand (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_write | bank_read),
            .write      (bank_write),
            .address    (bank_write ? write_address_q : read_index[5:0]),
            .write_data (write_word_q),
            .read_data  (read_data[b])
        );
    end

    assign read_word = read_data[read_bank_q];

endmodule
