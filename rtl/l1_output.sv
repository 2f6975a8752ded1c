// ==========================================================================
// l1_output.sv
// L-1 level buffer and coefficient link
// ==========================================================================

module l1_output (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    input  logic          level_valid,
    input  logic [63:0]   level_data,
    input  logic          level_last,

    // One credit for every beat that the buffer and skid can hold
    input  logic          consume,
    output logic          room,

    output logic [63:0]   l1_data,
    output logic          l1_valid,
    input  logic          l1_ready,
    output logic          l1_last
);

    localparam int DEPTH   = 4;
    localparam int CREDITS = DEPTH + 2;

    // ----------------------------------------------------------------------
    // Buffer
    // ----------------------------------------------------------------------

    logic [64:0]            entry [DEPTH];
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic                   skid_ready;
    logic                   pop;

    assign pop = (count != 3'd0) & skid_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            count <= count + 3'(level_valid) - 3'(pop);
            if (level_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    // One clock gate an entry
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [64:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (level_valid & (write_pointer == 2'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= {level_last, level_data};
        end

        assign entry[e] = value;
    end

    // ----------------------------------------------------------------------
    // Link
    // ----------------------------------------------------------------------

    logic [64:0] link_data;

    stream_skid #(
        .WIDTH (65)
    ) u_skid (
        .clk       (clk),
        .reset     (reset),
        .in_data   (entry[read_pointer]),
        .in_valid  (count != 3'd0),
        .in_ready  (skid_ready),
        .out_data  (link_data),
        .out_valid (l1_valid),
        .out_ready (l1_ready)
    );

    // The skid data has no reset, so the last flag is qualified to stay
    // known while the link is idle
    assign l1_data = link_data[63:0];
    assign l1_last = link_data[64] & l1_valid;

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    logic [2:0] credits;
    logic [2:0] credits_next;

    assign credits_next = credits - 3'(consume) + 3'(l1_valid & l1_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= 3'(CREDITS);
            room    <= 1'b0;
        end else begin
            credits <= credits_next;
            room    <= (credits_next != 3'd0);
        end
    end

endmodule
