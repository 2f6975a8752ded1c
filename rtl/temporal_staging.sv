// ==========================================================================
// temporal_staging.sv
// Temporal input port, TIN buffer and word prefetch
// ==========================================================================

module temporal_staging (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,
    input  logic          ctrl_enable,

    // Temporal in stream
    input  logic [127:0]  temporal_in_tdata,
    input  logic          temporal_in_tvalid,
    output logic          temporal_in_tready,

    // Credits to the front end
    output logic [1:0]    tin_beats_written,

    // Head beat for the L-2 stage, a cycle after it is taken
    output logic [127:0]  head_beat,
    input  logic          head_take
);

    // --------------------------------------------------------------------
    // Port and occupancy
    // --------------------------------------------------------------------

    // Beats accepted at the port and not yet taken by the L-2 stage. The
    // count includes the port register and the pair register.
    logic [8:0]   occupancy_q;
    logic [8:0]   occupancy_next;
    logic         room_q;
    logic         port_ready_q;
    logic         port_accept;
    logic [127:0] beat_data;
    logic         beat_valid;

    // No beat is taken while CTRL.ENABLE is 0, as at the source and base
    // ports
    assign temporal_in_tready = port_ready_q & room_q & ctrl_enable;
    assign port_accept        = temporal_in_tvalid & temporal_in_tready;
    assign occupancy_next     = occupancy_q + 9'(port_accept) - 9'(head_take);

    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy_q <= '0;
            room_q      <= 1'b1;
        end else begin
            occupancy_q <= occupancy_next;
            room_q      <= occupancy_next < 9'd256;
        end
    end

    // Port register. The beats are taken as they come, so the port needs
    // no skid entry: it is ready from the first cycle after reset while
    // CTRL.ENABLE is 1, and each accepted beat is valid a cycle later.
    logic         beat_valid_q;
    logic [127:0] beat_data_q;

    assign beat_valid    = beat_valid_q;
    assign beat_data     = beat_data_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_ready_q <= 1'b0;
            beat_valid_q <= 1'b0;
        end else begin
            port_ready_q <= 1'b1;
            beat_valid_q <= temporal_in_tvalid & temporal_in_tready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data_q <= temporal_in_tdata;
    end

    // Input clamp
    logic [127:0] clamped;

    for (genvar n = 0; n < 8; n++) begin : g_clamp
        logic signed [15:0] lane;
        assign lane = beat_data[16*n +: 16];
        always_comb begin
            if (lane > 16'sd16383) begin
                clamped[16*n +: 16] = 16'sd16383;
            end else if (lane < -16'sd16384) begin
                clamped[16*n +: 16] = -16'sd16384;
            end else begin
                clamped[16*n +: 16] = lane;
            end
        end
    end

    // --------------------------------------------------------------------
    // Pairing and write
    // --------------------------------------------------------------------

    // Word m holds beats 2m and 2m+1 and goes to bank m mod 2
    logic         odd_beat_q;
    logic [127:0] low_half_q;
    logic         write;
    logic [255:0] write_word;
    logic [7:0]   write_pointer_q;
    logic         written_q;

    assign write      = beat_valid & odd_beat_q;
    assign write_word = {clamped, low_half_q};

    always_ff @(posedge clk) begin
        if (reset) begin
            odd_beat_q      <= 1'b0;
            write_pointer_q <= '0;
            written_q       <= 1'b0;
        end else begin
            if (beat_valid) begin
                odd_beat_q <= ~odd_beat_q;
            end
            if (write) begin
                write_pointer_q <= write_pointer_q + 8'd1;
            end
            written_q <= write;
        end
    end

    logic low_half_clk;

    clock_gate u_low_half_gate (
        .clk         (clk),
        .enable      (beat_valid & ~odd_beat_q),
        .test_enable (scan_en),
        .gated_clk   (low_half_clk)
    );

    always_ff @(posedge low_half_clk) begin
        low_half_q <= clamped;
    end

    assign tin_beats_written = {written_q, 1'b0};

    // --------------------------------------------------------------------
    // Prefetch
    // --------------------------------------------------------------------

    // Two word entries, entry e holding the words of bank e. A write has
    // priority, and a read that meets it on one bank waits a cycle.
    logic [7:0]   read_pointer_q;
    logic [1:0]   entry_valid_q;
    logic [255:0] entry_q [2];
    logic         head_entry_q;
    logic         head_upper_q;
    logic         read_issue;
    logic         read_bank;
    logic         read_pending_q;
    logic         read_pending_bank_q;
    logic         words_ready;
    logic         entry_free;
    logic         word_done;

    assign read_bank   = read_pointer_q[0];
    assign words_ready = write_pointer_q != read_pointer_q;
    assign word_done   = head_take & head_upper_q;
    assign entry_free  = ~entry_valid_q[read_bank] | (word_done & (head_entry_q == read_bank));
    assign read_issue  = words_ready & entry_free & ~(write & (write_pointer_q[0] == read_bank));

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer_q      <= '0;
            read_pending_q      <= 1'b0;
            read_pending_bank_q <= 1'b0;
            entry_valid_q       <= '0;
            head_entry_q        <= 1'b0;
            head_upper_q        <= 1'b0;
        end else begin
            read_pending_q      <= read_issue;
            read_pending_bank_q <= read_bank;
            if (read_issue) begin
                read_pointer_q <= read_pointer_q + 8'd1;
            end

            if (head_take) begin
                head_upper_q <= ~head_upper_q;
            end
            if (word_done) begin
                head_entry_q <= ~head_entry_q;
            end

            for (int e = 0; e < 2; e++) begin
                if (read_pending_q & (read_pending_bank_q == e[0])) begin
                    entry_valid_q[e] <= 1'b1;
                end else if (word_done & (head_entry_q == e[0])) begin
                    entry_valid_q[e] <= 1'b0;
                end
            end
        end
    end

    // Macros
    logic [255:0] read_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic       bank_write;
        logic       bank_read;
        logic [5:0] bank_address;

        assign bank_write   = write & (write_pointer_q[0] == b[0]);
        assign bank_read    = read_issue & (read_bank == b[0]);
        assign bank_address = bank_write ? write_pointer_q[6:1] : read_pointer_q[6:1];

        sram_64x256 u_tin (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_write | bank_read),
            .write      (bank_write),
            .address    (bank_address),
            .write_data (write_word),
            .read_data  (read_data[b])
        );
    end

    // Word entries, one clock gate each
    for (genvar e = 0; e < 2; e++) begin : g_entry
        logic         entry_clk;
        logic [255:0] word_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (read_pending_q & (read_pending_bank_q == e[0])),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= read_data[e];
        end

        assign entry_q[e] = word_q;
    end

    // Head beat register
    // The beat is registered as it is taken, and the L-2 stage uses it in
    // the next cycle. This keeps the wide select, driven by two flops with
    // a fanout of 384, out of the temporal subtraction.
    logic [127:0] head_beat_q;

    always_ff @(posedge clk) begin
        if (head_take) begin
            head_beat_q <= head_upper_q ? entry_q[head_entry_q][255:128] : entry_q[head_entry_q][127:0];
        end
    end

    assign head_beat = head_beat_q;

endmodule
