// ==========================================================================
// ring_miter.sv
// Source delay ring against the entry 16 gate change
// ==========================================================================

module ring_miter (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,
    input  logic          write,
    input  logic [127:0]  write_data,
    input  logic          pop
);

    // ----------------------------------------------------------------------
    // Original and changed copies
    // ----------------------------------------------------------------------

    logic        gold_room,      gate_room;
    logic [79:0] gold_head_data, gate_head_data;

    source_delay gold (
        .clk, .reset, .scan_en, .write, .write_data, .pop,
        .room      (gold_room),
        .head_data (gold_head_data)
    );

    source_delay_changed gate (
        .clk, .reset, .scan_en, .write, .write_data, .pop,
        .room      (gate_room),
        .head_data (gate_head_data)
    );

    // ----------------------------------------------------------------------
    // Inputs and state at power-up
    // ----------------------------------------------------------------------

    // Both copies start from the same free state. Either the first clock
    // edge takes a reset, or the ring already holds an order that the
    // invariants below allow. The second start only widens the proof, and
    // it lets a fault at entry 16 show within a few cycles instead of after
    // 17 writes. The first edge comes after a low phase. plane_sequencer
    // takes a coded beat only with ring_room, so a write needs room. Scan
    // shift is left out.
    logic powered = 1'b0;
    logic ordered;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    `define SAME(name) \
        if (!powered) assume (gold.name == gate.name); \
        assert (gold.name == gate.name);

    `define SAME_WHEN(name, valid) \
        if (!powered) assume (gold.name == gate.name); \
        if (valid) assert (gold.name == gate.name);

    always_comb begin
        assume (!scan_en);
        if (write) assume (gold_room);
        if (!powered) begin
            assume (!clk);
            assume (reset | ordered);
        end
    end

    // ----------------------------------------------------------------------
    // Outputs as plane_sequencer and upsampler_filter read them
    // ----------------------------------------------------------------------

    // The lower 64 bits of head_data come from the SRAM banks, whose black
    // boxes return free data in each copy, so only the ring bits are
    // compared.
    always_comb begin
        assert (gold_room == gate_room);
        assert (gold_head_data[79:64] == gate_head_data[79:64]);
    end

    // ----------------------------------------------------------------------
    // SRC bank ports
    // ----------------------------------------------------------------------

    for (genvar b = 0; b < 2; b++) begin : g_bank
        always_comb begin
            assert (gold.g_bank[b].hold_hit == gate.g_bank[b].hold_hit);
            assert (gold.g_bank[b].stage_hit == gate.g_bank[b].stage_hit);
            assert (gold.g_bank[b].read_hit == gate.g_bank[b].read_hit);
            assert (gold.g_bank[b].address == gate.g_bank[b].address);
            assert (gold.g_bank[b].data == gate.g_bank[b].data);
        end
    end

    // ----------------------------------------------------------------------
    // Ring order
    // ----------------------------------------------------------------------

    // Entry 16 is live from the edge that loads it from the stage until the
    // read pointer passes it. Its offset from the read pointer is compared
    // with the loaded entries, which are the occupancy less a beat still in
    // the stage.
    logic [5:0] stage_index;
    logic [6:0] ring_end;
    logic [6:0] offset;
    logic       live;

    assign stage_index = {gold.stage_address, gold.stage_bank};
    assign ring_end    = 7'(gold.read_pointer) + 7'(gold.occupancy);
    assign offset      = (gold.read_pointer <= 6'd16) ? 7'd16 - 7'(gold.read_pointer)
                                                      : 7'd64 - 7'(gold.read_pointer);
    assign live        = (offset + 7'(gold.stage_valid)) < 7'(gold.occupancy);

    logic [7:0] conditions;

    assign conditions[0] = gold.read_pointer < 6'd48;
    assign conditions[1] = gold.write_pointer < 6'd48;
    assign conditions[2] = gold.occupancy <= 6'd48;
    assign conditions[3] = !gold.room | (gold.occupancy < 6'd48);
    assign conditions[4] = 7'(gold.write_pointer) == ((ring_end >= 7'd48) ? ring_end - 7'd48 : ring_end);
    assign conditions[5] = 7'(gold.occupancy)
                           == 7'(gold.readable) + 7'(gold.stage_valid) + 7'(gold.hold_valid);
    assign conditions[6] = !gold.stage_valid
                         | (stage_index == ((gold.write_pointer == 6'd0) ? 6'd47 : gold.write_pointer - 6'd1));

    // The original reloads nothing while the stage is empty, so a live entry
    // 16 with the stage index on it still holds the stage's beat.
    assign conditions[7] = !(live & !gold.stage_valid & (stage_index == 6'd16))
                         | (gold.g_upper[16].entry == gold.stage_upper);

    assign ordered = &conditions;

    for (genvar n = 0; n < 8; n++) begin : g_condition
        always_comb begin
            if (powered) assert (conditions[n]);
        end
    end

    // ----------------------------------------------------------------------
    // Invariants
    // ----------------------------------------------------------------------

    // Every register is equal in both copies, apart from entry 16 while it
    // is not live and the landing bits, which count only after a read
    for (genvar e = 0; e < 48; e++) begin : g_entry
        if (e != 16) begin : g_other
            always_comb begin
                `SAME(g_upper[e].entry)
                `SAME(g_upper[e].u_gate.u_icg.enabled)
            end
        end
    end

    for (genvar e = 0; e < 4; e++) begin : g_prefetch
        always_comb begin
            `SAME(prefetch[e][79:64])
        end
    end

    always_comb begin
        `SAME_WHEN(g_upper[16].entry, powered & live)
        if (!powered) assume (gold.g_upper[16].u_gate.u_icg.enabled == gate.g_upper[16].u_gate.u_icg.enabled);

        `SAME(stage_valid)
        `SAME(stage_bank)
        `SAME(stage_address)
        `SAME(stage_data)
        `SAME(stage_upper)
        `SAME(hold_valid)
        `SAME(hold_bank)
        `SAME(hold_address)
        `SAME(hold_data)
        `SAME(write_pointer)
        `SAME(read_pointer)
        `SAME(occupancy)
        `SAME(readable)
        `SAME(read_landing)
        `SAME(room)
        `SAME(prefetch_count)
        `SAME(landing_bank)
        `SAME_WHEN(landing_upper, gold.read_landing)
    end

endmodule
