// ==========================================================================
// temporal_out_port.sv
// TOUT buffer and temporal output stream
// ==========================================================================

module temporal_out_port (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // TOUT word write
    input  logic          write_valid,
    input  logic          write_parity,
    input  logic [5:0]    write_address,
    input  logic          write_last,
    input  logic [255:0]  write_word,

    // Temporal out stream
    output logic [127:0]  temporal_out_tdata,
    output logic          temporal_out_tvalid,
    input  logic          temporal_out_tready,
    output logic          temporal_out_tlast,

    // Tile slot credit
    output logic          tile_slot_release
);

    // --------------------------------------------------------------------
    // Words written per tile
    // --------------------------------------------------------------------

    logic [6:0] written_q [2];
    logic [6:0] total_q [2];
    logic [1:0] complete_q;
    logic       read_parity_q;
    logic [6:0] read_address_q;
    logic       read_issue;
    logic       read_last;

    assign read_last = complete_q[read_parity_q] & (read_address_q == total_q[read_parity_q] - 7'd1);

    always_ff @(posedge clk) begin
        if (reset) begin
            written_q[0] <= '0;
            written_q[1] <= '0;
            complete_q   <= '0;
        end else begin
            if (write_valid) begin
                written_q[write_parity] <= written_q[write_parity] + 7'd1;
                if (write_last) begin
                    complete_q[write_parity] <= 1'b1;
                end
            end
            if (read_issue & read_last) begin
                written_q[read_parity_q]  <= '0;
                complete_q[read_parity_q] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid & write_last) begin
            total_q[write_parity] <= 7'(write_address) + 7'd1;
        end
    end

    // --------------------------------------------------------------------
    // Reads
    // --------------------------------------------------------------------

    // One word entry, refilled in the cycle in which its second beat
    // leaves, which keeps up with one TOUT word every four cycles. A write
    // has priority, and a read that meets it on one bank waits a cycle.
    logic         entry_valid_q;
    logic         entry_last_q;
    logic [255:0] entry_q;
    logic         drain_upper_q;
    logic         pending_q;
    logic         pending_bank_q;
    logic         pending_last_q;
    logic         skid_in_ready;
    logic         skid_accept;
    logic         entry_done;
    logic [255:0] read_data [2];

    assign skid_accept = entry_valid_q & skid_in_ready;
    assign entry_done  = skid_accept & drain_upper_q;
    assign read_issue  = (~entry_valid_q | entry_done) & ~pending_q
                         & (read_address_q < written_q[read_parity_q])
                         & ~(write_valid & (write_parity == read_parity_q));

    always_ff @(posedge clk) begin
        if (reset) begin
            read_parity_q  <= 1'b0;
            read_address_q <= '0;
            drain_upper_q  <= 1'b0;
            pending_q      <= 1'b0;
            entry_valid_q  <= 1'b0;
        end else begin
            pending_q <= read_issue;
            if (read_issue) begin
                if (read_last) begin
                    read_parity_q  <= ~read_parity_q;
                    read_address_q <= '0;
                end else begin
                    read_address_q <= read_address_q + 7'd1;
                end
            end

            if (skid_accept) begin
                drain_upper_q <= ~drain_upper_q;
            end

            if (pending_q) begin
                entry_valid_q <= 1'b1;
            end else if (entry_done) begin
                entry_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            pending_bank_q <= read_parity_q;
            pending_last_q <= read_last;
        end
    end

    logic entry_clk;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pending_q),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_q      <= read_data[pending_bank_q];
        entry_last_q <= pending_last_q;
    end

    // Macros, TOUT0 for even tiles and TOUT1 for odd tiles
    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic bank_write;
        logic bank_read;

        assign bank_write = write_valid & (write_parity == b[0]);
        assign bank_read  = read_issue & (read_parity_q == b[0]);

        sram_64x256 u_tout (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_write | bank_read),
            .write      (bank_write),
            .address    (bank_write ? write_address : read_address_q[5:0]),
            .write_data (write_word),
            .read_data  (read_data[b])
        );
    end

    // --------------------------------------------------------------------
    // Stream port
    // --------------------------------------------------------------------

    logic [128:0] skid_in_data;
    logic [128:0] skid_out_data;

    assign skid_in_data = drain_upper_q ? {entry_last_q, entry_q[255:128]} : {1'b0, entry_q[127:0]};

    stream_skid #(
        .WIDTH (129)
    ) u_port (
        .clk       (clk),
        .reset     (reset),
        .in_data   (skid_in_data),
        .in_valid  (entry_valid_q),
        .in_ready  (skid_in_ready),
        .out_data  (skid_out_data),
        .out_valid (temporal_out_tvalid),
        .out_ready (temporal_out_tready)
    );

    // The flag is gated with valid, because the skid data has no reset
    assign temporal_out_tdata = skid_out_data[127:0];
    assign temporal_out_tlast = temporal_out_tvalid & skid_out_data[128];

    always_ff @(posedge clk) begin
        if (reset) begin
            tile_slot_release <= 1'b0;
        end else begin
            tile_slot_release <= temporal_out_tvalid & temporal_out_tready & skid_out_data[128];
        end
    end

endmodule
