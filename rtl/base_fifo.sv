// ==========================================================================
// base_fifo.sv
// Base stream port, BASE0/BASE1 ring and prefetch
// ==========================================================================

module base_fifo (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    input  logic [63:0]   base_tdata,
    input  logic          base_tvalid,
    output logic          base_tready,
    input  logic          base_tlast,
    input  logic          ctrl_enable,

    // Prefetched head block, four samples of 10 bits
    output logic          head_valid,
    output logic          head_valid_next,
    output logic [39:0]   head_data,
    input  logic          pop,

    output logic          event_base_framing
);

    localparam int PREFETCH = 3;

    // ----------------------------------------------------------------------
    // Port
    // ----------------------------------------------------------------------

    logic        skid_ready;
    logic        port_valid;
    logic [64:0] port_data;
    logic        write;

    assign base_tready = skid_ready & ctrl_enable;

    stream_skid #(
        .WIDTH (65)
    ) u_skid (
        .clk       (clk),
        .reset     (reset),
        .in_data   ({base_tlast, base_tdata}),
        .in_valid  (base_tvalid & ctrl_enable),
        .in_ready  (skid_ready),
        .out_data  (port_data),
        .out_valid (port_valid),
        .out_ready (write)
    );

    // Framing check
    logic [6:0] port_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_beat          <= 7'd0;
            event_base_framing <= 1'b0;
        end else begin
            event_base_framing <= write & (port_data[64] ^ (port_beat == 7'd80));
            if (write) begin
                port_beat <= (port_beat == 7'd80) ? 7'd0 : port_beat + 7'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Ring of 256 beats, beat k in bank k mod 2
    // ----------------------------------------------------------------------

    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [8:0]  stored;
    logic        read;
    logic        read_landing;
    logic        landing_bank;
    logic [1:0]  prefetch_count;
    logic [39:0] packed_data;

    assign stored = write_pointer - read_pointer;

    // A read has the bank to itself, and the write waits in the skid buffer
    assign read  = (stored != 9'd0) & ((prefetch_count + 2'(read_landing)) < 2'(PREFETCH));
    assign write = port_valid & ~stored[8]
                 & ~(read & (read_pointer[0] == write_pointer[0]));

    for (genvar n = 0; n < 4; n++) begin : g_pack
        assign packed_data[10*n +: 10] = port_data[16*n +: 10];
    end

    logic [63:0] bank_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic bank_write;
        logic bank_read;

        assign bank_write = write & (write_pointer[0] == b[0]);
        assign bank_read  = read & (read_pointer[0] == b[0]);

        sram_128x64 u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_write | bank_read),
            .write      (bank_write),
            .address    (bank_write ? write_pointer[7:1] : read_pointer[7:1]),
            .write_data ({24'd0, packed_data}),
            .read_data  (bank_data[b])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            read_landing  <= 1'b0;
        end else begin
            read_landing <= read;
            if (write) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        landing_bank <= read_pointer[0];
    end

    // ----------------------------------------------------------------------
    // Prefetch
    // ----------------------------------------------------------------------

    logic [PREFETCH-1:0][39:0] prefetch;
    logic [1:0]                prefetch_count_next;

    assign prefetch_count_next = prefetch_count + 2'(read_landing) - 2'(pop);
    assign head_valid          = (prefetch_count != 2'd0);
    assign head_valid_next     = (prefetch_count_next != 2'd0);
    assign head_data           = prefetch[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            prefetch_count <= 2'd0;
        end else begin
            prefetch_count <= prefetch_count_next;
        end
    end

    // Shift register with the head in entry 0
    always_ff @(posedge clk) begin
        for (int e = 0; e < PREFETCH; e++) begin
            if (pop) begin
                if (read_landing & (2'(e) == prefetch_count - 2'd1)) begin
                    prefetch[e] <= bank_data[landing_bank][39:0];
                end else if (e < PREFETCH - 1) begin
                    prefetch[e] <= prefetch[e + 1];
                end
            end else if (read_landing & (2'(e) == prefetch_count)) begin
                prefetch[e] <= bank_data[landing_bank][39:0];
            end
        end
    end

endmodule
