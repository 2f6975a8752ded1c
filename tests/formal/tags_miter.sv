// ==========================================================================
// tags_miter.sv
// L-1 stage and line buffer against the tag gate change
// ==========================================================================

module tags_miter (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               take,
    input  logic               beat_bottom,
    input  logic [127:0]       beat_data,
    input  logic [3:0]         block_row,
    input  logic [3:0]         block_column,
    input  logic               tile_parity,
    input  logic               block_coded,
    input  logic               block_l1_last,
    input  logic [39:0]        base_block,
    input  logic [1:0][15:0]   context_l1_recip,
    input  logic [1:0][15:0]   context_l1_round,
    input  logic [1:0][15:0]   context_l1_step,
    input  logic [1:0][7:0]    context_column,
    input  logic [1:0]         context_first_row,
    input  logic [1:0]         context_last_column,
    input  logic [3:0][9:0]    recon
);

    // ----------------------------------------------------------------------
    // Original and changed copies
    // ----------------------------------------------------------------------

    logic            gold_level_valid,     gate_level_valid;
    logic [63:0]     gold_level_data,      gate_level_data;
    logic            gold_level_last,      gate_level_last;
    logic            gold_lookahead_valid, gate_lookahead_valid;
    logic            gold_lookahead_parity, gate_lookahead_parity;
    logic [3:0]      gold_lookahead_row,   gate_lookahead_row;
    logic [3:0]      gold_lookahead_column, gate_lookahead_column;
    logic            gold_upcoming_valid,  gate_upcoming_valid;
    logic            gold_upcoming_parity, gate_upcoming_parity;
    logic [3:0]      gold_upcoming_row,    gate_upcoming_row;
    logic [3:0]      gold_upcoming_column, gate_upcoming_column;
    logic            gold_recon_valid,     gate_recon_valid;
    logic            gold_recon_parity,    gate_recon_parity;
    logic [3:0]      gold_recon_row,       gate_recon_row;
    logic [3:0]      gold_recon_column,    gate_recon_column;
    logic [3:0][9:0] gold_recon,           gate_recon;
    logic [3:0][9:0] gold_above,           gate_above;

    l1_stage gold (
        .clk, .reset, .scan_en, .take, .beat_bottom, .beat_data, .block_row,
        .block_column, .tile_parity, .block_coded, .block_l1_last, .base_block,
        .context_l1_recip, .context_l1_round, .context_l1_step,
        .level_valid      (gold_level_valid),
        .level_data       (gold_level_data),
        .level_last       (gold_level_last),
        .lookahead_valid  (gold_lookahead_valid),
        .lookahead_parity (gold_lookahead_parity),
        .lookahead_row    (gold_lookahead_row),
        .lookahead_column (gold_lookahead_column),
        .upcoming_valid   (gold_upcoming_valid),
        .upcoming_parity  (gold_upcoming_parity),
        .upcoming_row     (gold_upcoming_row),
        .upcoming_column  (gold_upcoming_column),
        .recon_valid      (gold_recon_valid),
        .recon_parity     (gold_recon_parity),
        .recon_row        (gold_recon_row),
        .recon_column     (gold_recon_column),
        .recon            (gold_recon)
    );

    l1_stage_changed gate (
        .clk, .reset, .scan_en, .take, .beat_bottom, .beat_data, .block_row,
        .block_column, .tile_parity, .block_coded, .block_l1_last, .base_block,
        .context_l1_recip, .context_l1_round, .context_l1_step,
        .level_valid      (gate_level_valid),
        .level_data       (gate_level_data),
        .level_last       (gate_level_last),
        .lookahead_valid  (gate_lookahead_valid),
        .lookahead_parity (gate_lookahead_parity),
        .lookahead_row    (gate_lookahead_row),
        .lookahead_column (gate_lookahead_column),
        .upcoming_valid   (gate_upcoming_valid),
        .upcoming_parity  (gate_upcoming_parity),
        .upcoming_row     (gate_upcoming_row),
        .upcoming_column  (gate_upcoming_column),
        .recon_valid      (gate_recon_valid),
        .recon_parity     (gate_recon_parity),
        .recon_row        (gate_recon_row),
        .recon_column     (gate_recon_column),
        .recon            (gate_recon)
    );

    line_buffer gold_lines (
        .clk, .reset, .scan_en, .context_column, .context_first_row, .context_last_column,
        .lookahead_valid  (gold_lookahead_valid),
        .lookahead_parity (gold_lookahead_parity),
        .lookahead_row    (gold_lookahead_row),
        .lookahead_column (gold_lookahead_column),
        .recon_valid      (gold_recon_valid),
        .recon_parity     (gold_recon_parity),
        .recon_row        (gold_recon_row),
        .recon_column     (gold_recon_column),
        .recon            (recon),
        .above            (gold_above)
    );

    line_buffer gate_lines (
        .clk, .reset, .scan_en, .context_column, .context_first_row, .context_last_column,
        .lookahead_valid  (gate_lookahead_valid),
        .lookahead_parity (gate_lookahead_parity),
        .lookahead_row    (gate_lookahead_row),
        .lookahead_column (gate_lookahead_column),
        .recon_valid      (gate_recon_valid),
        .recon_parity     (gate_recon_parity),
        .recon_row        (gate_recon_row),
        .recon_column     (gate_recon_column),
        .recon            (recon),
        .above            (gate_above)
    );

    // ----------------------------------------------------------------------
    // Equal state at power-up
    // ----------------------------------------------------------------------

    // Both copies start from the same state, which the proof leaves free
    // apart from the base store index of the tags. An index past the five
    // entries of base_store reads an unknown, which the proof could resolve
    // differently in each copy, so it starts in range. The first clock edge
    // comes after a low phase, so that no register of one copy sees an edge
    // that the other does not, and it takes a reset.
    logic powered = 1'b0;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    `define SAME(name) \
        if (!powered) assume (gold.name == gate.name); \
        assert (gold.name == gate.name);

    `define SAME_LINES(name) \
        if (!powered) assume (gold_lines.name == gate_lines.name); \
        assert (gold_lines.name == gate_lines.name);

    `define SAME_WHEN(name, valid) \
        if (!powered) assume (gold.name == gate.name); \
        if (valid) assert (gold.name == gate.name);

    `define SAME_LINES_WHEN(name, valid) \
        if (!powered) assume (gold_lines.name == gate_lines.name); \
        if (valid) assert (gold_lines.name == gate_lines.name);

    // Scan shift is left out, as in the testbench. It opens every clock
    // gate, and the gather registers of line_buffer then load at each
    // copy's reconstruction column, which the copies need not share while
    // recon_valid is low.
    always_comb begin
        assume (!scan_en);
        if (!powered) begin
            assume (!clk);
            assume (reset);
            assume (gold.base_index <= 3'd4);
            assume (gold.tag1.base <= 3'd4);
            assume (gold.tag2.base <= 3'd4);
            assume (gold.tag3.base <= 3'd4);
            assume (gold.tag4.base <= 3'd4);
            assume (gold.tag5.base <= 3'd4);
            assume (gold.tag6.base <= 3'd4);
        end
    end

    // ----------------------------------------------------------------------
    // Outputs as l1_output and upsampler_window read them
    // ----------------------------------------------------------------------

    // l1_output stores level data and last only with level_valid, and the
    // window reads the upcoming tags only with upcoming_valid. The level
    // and reconstruction datapath reads tags 4 to 9 only through step and
    // late_base, which the invariants compare, so it is left out of the
    // proof and both line buffers take one free reconstruction input.
    always_comb begin
        assert (gold_level_valid == gate_level_valid);
        if (gold_level_valid) begin
            assert (gold_level_last == gate_level_last);
        end
        assert (gold_upcoming_valid == gate_upcoming_valid);
        if (gold_upcoming_valid) begin
            assert (gold_upcoming_parity == gate_upcoming_parity);
            assert (gold_upcoming_row == gate_upcoming_row);
            assert (gold_upcoming_column == gate_upcoming_column);
        end
        assert (gold_recon_valid == gate_recon_valid);
        assert (gold_above == gate_above);
    end

    // ----------------------------------------------------------------------
    // Line buffer banks
    // ----------------------------------------------------------------------

    // A bank's address and write data count only while it is enabled. Both
    // copies read the same data, which holds as long as their port cycles
    // agree, and that is asserted here in the same step.
    for (genvar b = 0; b < 8; b++) begin : g_bank
        always_comb begin
            assume (gold_lines.g_bank[b].read_data == gate_lines.g_bank[b].read_data);

            assert (gold_lines.g_bank[b].bank_write == gate_lines.g_bank[b].bank_write);
            assert (gold_lines.g_bank[b].bank_read == gate_lines.g_bank[b].bank_read);
            // The RTL checks bank_enable at clock edges only, which leaves
            // it free in an induction step without an edge, so it is
            // restated here for every step.
            if (powered) begin
                assert (gold_lines.g_bank[b].bank_enable
                        == (gold_lines.g_bank[b].bank_write | gold_lines.g_bank[b].bank_read));
            end
            if (gold_lines.g_bank[b].bank_write) begin
                assert (gold_lines.write_word[8:2] == gate_lines.write_word[8:2]);
                assert (gold_lines.g_bank[b].write_data == gate_lines.g_bank[b].write_data);
            end else if (gold_lines.g_bank[b].bank_read) begin
                assert (gold_lines.read_word[8:2] == gate_lines.read_word[8:2]);
            end

            `SAME_LINES(g_bank[b].bank_enable)
            `SAME_LINES(g_bank[b].bank_pending)
            `SAME_LINES_WHEN(g_bank[b].bank_lanes, gold_lines.g_bank[b].bank_pending)
            `SAME_LINES(g_bank[b].landed)
        end
    end

    // ----------------------------------------------------------------------
    // Invariants
    // ----------------------------------------------------------------------

    // Every register is equal in both copies, apart from those that the
    // change lets load without a block, which are equal while a block needs
    // them
    for (genvar e = 0; e < 5; e++) begin : g_base_store
        always_comb begin
            `SAME(base_store[e])
        end
    end

    always_comb begin
        `SAME(valid)
        `SAME(base_index)
        `SAME(tag1)
        `SAME(tag2)
        `SAME(tag3)
        `SAME(step)
        `SAME(late_base)
        `SAME_WHEN(tag4, gold.valid[4])
        `SAME_WHEN(tag5, gold.valid[5])
        `SAME_WHEN(tag6, gold.valid[6])
        `SAME_WHEN(tag7, gold.valid[7])
        `SAME_WHEN(tag8, gold.valid[8])
        `SAME_WHEN(tag9, gold.valid[9])

        // Base store index in range
        if (powered) begin
            assert (gold.base_index <= 3'd4);
            if (gold.valid[1]) assert (gold.tag1.base <= 3'd4);
            if (gold.valid[2]) assert (gold.tag2.base <= 3'd4);
            if (gold.valid[3]) assert (gold.tag3.base <= 3'd4);
            if (gold.valid[4]) assert (gold.tag4.base <= 3'd4);
            if (gold.valid[5]) assert (gold.tag5.base <= 3'd4);
            if (gold.valid[6]) assert (gold.tag6.base <= 3'd4);
        end

        // Clock gate latches
        `SAME(u_gate_stage1.u_icg.enabled)
        `SAME(u_gate_stage2.u_icg.enabled)
        `SAME(u_gate_stage3.u_icg.enabled)
        `SAME(u_gate_operand.u_icg.enabled)
        `SAME(u_gate_quantize.u_icg.enabled)
        `SAME(u_gate_dequantize.u_icg.enabled)
        `SAME(u_gate_stage8.u_icg.enabled)
        `SAME(u_gate_stage9.u_icg.enabled)
        if (!powered) assume (gold.u_gate_tags.u_icg.enabled == gate.u_gate_tags.u_icg.enabled);

        `SAME_LINES(read)
        `SAME_LINES_WHEN(read_word, gold_lines.read)
        `SAME_LINES_WHEN(read_lanes, gold_lines.read)
        `SAME_LINES(write)
        `SAME_LINES_WHEN(write_word, gold_lines.write)
        `SAME_LINES(landing)
        `SAME_LINES(arrival)
        `SAME_LINES(gather)
        `SAME_LINES(above)
        `SAME_LINES(u_gather_gate.u_icg.enabled)
        `SAME_LINES(u_above_gate.u_icg.enabled)
    end

endmodule
