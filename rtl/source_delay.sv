// ==========================================================================
// source_delay.sv
// Core source beats held for the L-2 residual
// ==========================================================================

module source_delay (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    input  logic          write,
    input  logic [127:0]  write_data,
    output logic          room,

    output logic [79:0]   head_data,
    input  logic          pop
);

    localparam int DEPTH    = 48;
    localparam int PREFETCH = 4;

    // ----------------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------------

    logic [79:0] packed_data;

    for (genvar n = 0; n < 8; n++) begin : g_pack
        assign packed_data[10*n +: 10] = write_data[16*n +: 10];
    end

    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [5:0]  occupancy;
    logic [5:0]  occupancy_next;
    logic [5:0]  readable;
    logic        read;
    logic        read_landing;
    logic [2:0]  prefetch_count;

    // Staged SRAM write, and one held write when the read took its bank
    logic        stage_valid;
    logic        stage_bank;
    logic [4:0]  stage_address;
    logic [63:0] stage_data;
    logic [15:0] stage_upper;
    logic        hold_valid;
    logic        hold_bank;
    logic [4:0]  hold_address;
    logic [63:0] hold_data;
    logic        stage_blocked;
    logic [1:0]  commits;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= write;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            stage_bank    <= write_pointer[0];
            stage_address <= write_pointer[5:1];
            stage_data    <= packed_data[63:0];
            stage_upper   <= packed_data[79:64];
        end
    end

    // Upper 16 bits of each beat, written from the stage with one clock gate
    // an entry. An entry is read two cycles after its stage at the earliest,
    // once the SRAM write has committed.
    logic [15:0] upper_ring [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_upper
        logic        entry_clk;
        logic [15:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid & ({stage_address, stage_bank} == 6'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= stage_upper;
        end

        assign upper_ring[e] = entry;
    end

    // Beats alternate between banks, so a held write never meets the next
    // read on its bank: the read yields to it, and it always drains at once.
    assign read = (readable != 6'd0)
                & ((3'(prefetch_count) + 3'(read_landing)) < 3'(PREFETCH))
                & ~(hold_valid & (hold_bank == read_pointer[0]));

    assign stage_blocked = stage_valid & read & (stage_bank == read_pointer[0]);
    assign commits       = 2'(hold_valid) + 2'(stage_valid & !stage_blocked);

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= stage_blocked;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_blocked) begin
            hold_bank    <= stage_bank;
            hold_address <= stage_address;
            hold_data    <= stage_data;
        end
    end

    // ----------------------------------------------------------------------
    // SRC0 and SRC1
    // ----------------------------------------------------------------------

    logic [63:0] bank_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic        hold_hit;
        logic        stage_hit;
        logic        read_hit;
        logic [4:0]  address;
        logic [63:0] data;

        assign hold_hit  = hold_valid & (hold_bank == b[0]);
        assign stage_hit = stage_valid & ~stage_blocked & (stage_bank == b[0]);
        assign read_hit  = read & (read_pointer[0] == b[0]);

        always_comb begin
            if (hold_hit) begin
                address = hold_address;
                data    = hold_data;
            end else if (stage_hit) begin
                address = stage_address;
                data    = stage_data;
            end else begin
                address = read_pointer[5:1];
                data    = stage_data;
            end
        end

        sram_256x64 u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (hold_hit | stage_hit | read_hit),
            .write      (hold_hit | stage_hit),
            .address    ({3'd0, address}),
            .write_data (data),
            .read_data  (bank_data[b])
        );
    end

    // ----------------------------------------------------------------------
    // Pointers and room
    // ----------------------------------------------------------------------

    logic        landing_bank;
    logic [15:0] landing_upper;

    assign occupancy_next = occupancy + 6'(write) - 6'(read);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            occupancy     <= 6'd0;
            readable      <= 6'd0;
            read_landing  <= 1'b0;
            room          <= 1'b0;
        end else begin
            occupancy    <= occupancy_next;
            readable     <= readable + 6'(commits) - 6'(read);
            read_landing <= read;
            room         <= (occupancy_next < 6'(DEPTH));
            if (write) begin
                write_pointer <= (write_pointer == 6'(DEPTH - 1)) ? 6'd0 : write_pointer + 6'd1;
            end
            if (read) begin
                read_pointer <= (read_pointer == 6'(DEPTH - 1)) ? 6'd0 : read_pointer + 6'd1;
            end
        end
    end

    // Captured every cycle, and used only in the cycle after a read
    always_ff @(posedge clk) begin
        landing_bank  <= read_pointer[0];
        landing_upper <= upper_ring[read_pointer];
    end

    // ----------------------------------------------------------------------
    // Prefetch
    // ----------------------------------------------------------------------

    logic [PREFETCH-1:0][79:0] prefetch;
    logic [79:0]               landing_data;

    assign landing_data = {landing_upper, bank_data[landing_bank]};
    assign head_data    = prefetch[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            prefetch_count <= 3'd0;
        end else begin
            prefetch_count <= prefetch_count + 3'(read_landing) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < PREFETCH; e++) begin
            if (pop) begin
                if (read_landing & (3'(e) == prefetch_count - 3'd1)) begin
                    prefetch[e] <= landing_data;
                end else if (e < PREFETCH - 1) begin
                    prefetch[e] <= prefetch[e + 1];
                end
            end else if (read_landing & (3'(e) == prefetch_count)) begin
                prefetch[e] <= landing_data;
            end
        end
    end

endmodule
