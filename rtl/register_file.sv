// ==========================================================================
// register_file.sv
// Control, status and counter registers on clk
// ==========================================================================

module register_file (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Crossing from reg_clk
    input  logic        request,
    input  logic        hold_write,
    input  logic [5:0]  hold_address,
    input  logic [31:0] hold_write_data,
    output logic        acknowledge,
    output logic [31:0] read_hold,

    // Events
    input  logic        event_order_error,
    input  logic        event_source_framing,
    input  logic        event_base_framing,
    input  logic        tile_done,
    input  logic        tile_done_refresh,

    // Live register values
    output logic        ctrl_enable,
    output logic        ctrl_force_refresh,
    output logic [7:0]  luma_width_tiles,
    output logic [10:0] luma_height_blocks,
    output logic [7:0]  chroma_width_tiles,
    output logic [10:0] chroma_height_blocks,
    output logic [15:0] l1_recip,
    output logic [15:0] l1_round,
    output logic [15:0] l1_step,
    output logic [15:0] l2_recip,
    output logic [15:0] l2_round,
    output logic [15:0] l2_step
);

    // --------------------------------------------------------------------------
    // Register map
    // --------------------------------------------------------------------------

    localparam logic [5:0]  ADDRESS_ID            = 6'h00;
    localparam logic [5:0]  ADDRESS_CTRL          = 6'h01;
    localparam logic [5:0]  ADDRESS_STATUS        = 6'h02;
    localparam logic [5:0]  ADDRESS_LUMA_SIZE     = 6'h03;
    localparam logic [5:0]  ADDRESS_CHROMA_SIZE   = 6'h04;
    localparam logic [5:0]  ADDRESS_L1_QUANT      = 6'h05;
    localparam logic [5:0]  ADDRESS_L1_STEP       = 6'h06;
    localparam logic [5:0]  ADDRESS_L2_QUANT      = 6'h07;
    localparam logic [5:0]  ADDRESS_L2_STEP       = 6'h08;
    localparam logic [5:0]  ADDRESS_TILE_COUNT    = 6'h09;
    localparam logic [5:0]  ADDRESS_REFRESH_COUNT = 6'h0A;

    localparam logic [31:0] IDENTIFICATION        = 32'h4744_5201;

    logic        request_sync;
    logic        access;
    logic        write;

    logic [2:0]  status;
    logic [7:0]  luma_width;
    logic [10:0] luma_height;
    logic [7:0]  chroma_width;
    logic [10:0] chroma_height;
    logic [31:0] tile_count;
    logic [31:0] refresh_count;
    logic [31:0] read_value;

    logic        order_error_q;
    logic        source_framing_q;
    logic        base_framing_q;
    logic        tile_done_q;
    logic        tile_done_refresh_q;

    // --------------------------------------------------------------------------
    // Handshake
    // --------------------------------------------------------------------------

    sync_cell u_request_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Address and data from reg_clk are stable while the request is high
    assign access = request_sync & ~acknowledge & ~reset;
    assign write  = access & hold_write;

    // A reg_clk reset must not move the payload either, because the request
    // already synchronized here stays high for two more cycles.
    assert property (@(posedge clk) disable iff (reset)
        !request_sync || {hold_write, hold_address, hold_write_data}
                         == $past({hold_write, hold_address, hold_write_data}));

    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (~request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // No reset, so that a read taken just before a clk-domain reset is
    // still returned intact while the reset is applied.
    logic read_hold_clk;

    clock_gate u_read_hold_gate (
        .clk         (clk),
        .enable      (access & ~hold_write),
        .test_enable (scan_en),
        .gated_clk   (read_hold_clk)
    );

    always_ff @(posedge read_hold_clk) begin
        read_hold <= read_value;
    end

    // --------------------------------------------------------------------------
    // Event inputs
    // --------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            order_error_q       <= 1'b0;
            source_framing_q    <= 1'b0;
            base_framing_q      <= 1'b0;
            tile_done_q         <= 1'b0;
            tile_done_refresh_q <= 1'b0;
        end else begin
            order_error_q       <= event_order_error;
            source_framing_q    <= event_source_framing;
            base_framing_q      <= event_base_framing;
            tile_done_q         <= tile_done;
            tile_done_refresh_q <= tile_done & tile_done_refresh;
        end
    end

    // --------------------------------------------------------------------------
    // Control and quantizer registers
    // --------------------------------------------------------------------------

    // Each gate also opens on reset, because the registers behind it reset
    // synchronously and would otherwise see no clock edge while it is held
    logic ctrl_clk;

    clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_CTRL))),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
        if (reset) begin
            ctrl_enable        <= 1'b0;
            ctrl_force_refresh <= 1'b0;
        end else begin
            ctrl_enable        <= hold_write_data[0];
            ctrl_force_refresh <= hold_write_data[1];
        end
    end

    logic luma_size_clk;

    clock_gate u_luma_size_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_LUMA_SIZE))),
        .test_enable (scan_en),
        .gated_clk   (luma_size_clk)
    );

    always_ff @(posedge luma_size_clk) begin
        if (reset) begin
            luma_width  <= 8'd240;
            luma_height <= 11'd1080;
        end else begin
            luma_width  <= hold_write_data[12:5];
            luma_height <= hold_write_data[28:18];
        end
    end

    logic chroma_size_clk;

    clock_gate u_chroma_size_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_CHROMA_SIZE))),
        .test_enable (scan_en),
        .gated_clk   (chroma_size_clk)
    );

    always_ff @(posedge chroma_size_clk) begin
        if (reset) begin
            chroma_width  <= 8'd120;
            chroma_height <= 11'd540;
        end else begin
            chroma_width  <= hold_write_data[12:5];
            chroma_height <= hold_write_data[28:18];
        end
    end

    logic l1_quant_clk;

    clock_gate u_l1_quant_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_L1_QUANT))),
        .test_enable (scan_en),
        .gated_clk   (l1_quant_clk)
    );

    always_ff @(posedge l1_quant_clk) begin
        if (reset) begin
            l1_recip <= 16'h1000;
            l1_round <= 16'h4000;
        end else begin
            l1_recip <= hold_write_data[15:0];
            l1_round <= hold_write_data[31:16];
        end
    end

    logic l1_step_clk;

    clock_gate u_l1_step_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_L1_STEP))),
        .test_enable (scan_en),
        .gated_clk   (l1_step_clk)
    );

    always_ff @(posedge l1_step_clk) begin
        if (reset) begin
            l1_step <= 16'h0010;
        end else begin
            l1_step <= hold_write_data[15:0];
        end
    end

    logic l2_quant_clk;

    clock_gate u_l2_quant_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_L2_QUANT))),
        .test_enable (scan_en),
        .gated_clk   (l2_quant_clk)
    );

    always_ff @(posedge l2_quant_clk) begin
        if (reset) begin
            l2_recip <= 16'h1000;
            l2_round <= 16'h4000;
        end else begin
            l2_recip <= hold_write_data[15:0];
            l2_round <= hold_write_data[31:16];
        end
    end

    logic l2_step_clk;

    clock_gate u_l2_step_gate (
        .clk         (clk),
        .enable      (reset | (write & (hold_address == ADDRESS_L2_STEP))),
        .test_enable (scan_en),
        .gated_clk   (l2_step_clk)
    );

    always_ff @(posedge l2_step_clk) begin
        if (reset) begin
            l2_step <= 16'h0010;
        end else begin
            l2_step <= hold_write_data[15:0];
        end
    end

    // Size fields of 0 mean 1
    assign luma_width_tiles     = (luma_width == 8'd0) ? 8'd1 : luma_width;
    assign luma_height_blocks   = (luma_height == 11'd0) ? 11'd1 : luma_height;
    assign chroma_width_tiles   = (chroma_width == 8'd0) ? 8'd1 : chroma_width;
    assign chroma_height_blocks = (chroma_height == 11'd0) ? 11'd1 : chroma_height;

    // --------------------------------------------------------------------------
    // Status and counters
    // --------------------------------------------------------------------------

    // An event in the cycle of a clearing write leaves its bit set
    always_ff @(posedge clk) begin
        if (reset) begin
            status <= 3'b000;
        end else if (write && hold_address == ADDRESS_STATUS) begin
            status <= (status & ~hold_write_data[2:0]) | {base_framing_q, source_framing_q, order_error_q};
        end else begin
            status <= status | {base_framing_q, source_framing_q, order_error_q};
        end
    end

    logic tile_count_clk;

    clock_gate u_tile_count_gate (
        .clk         (clk),
        .enable      (reset | tile_done_q),
        .test_enable (scan_en),
        .gated_clk   (tile_count_clk)
    );

    always_ff @(posedge tile_count_clk) begin
        if (reset) begin
            tile_count <= '0;
        end else begin
            tile_count <= tile_count + 32'd1;
        end
    end

    logic refresh_count_clk;

    clock_gate u_refresh_count_gate (
        .clk         (clk),
        .enable      (reset | tile_done_refresh_q),
        .test_enable (scan_en),
        .gated_clk   (refresh_count_clk)
    );

    always_ff @(posedge refresh_count_clk) begin
        if (reset) begin
            refresh_count <= '0;
        end else begin
            refresh_count <= refresh_count + 32'd1;
        end
    end

    // --------------------------------------------------------------------------
    // Read multiplexer
    // --------------------------------------------------------------------------

    always_comb begin
        read_value = '0;
        case (hold_address)
            ADDRESS_ID:            read_value = IDENTIFICATION;
            ADDRESS_CTRL:          read_value = {30'd0, ctrl_force_refresh, ctrl_enable};
            ADDRESS_STATUS:        read_value = {29'd0, status};
            ADDRESS_LUMA_SIZE:     read_value = {3'd0, luma_height, 5'd0, luma_width, 5'd0};
            ADDRESS_CHROMA_SIZE:   read_value = {3'd0, chroma_height, 5'd0, chroma_width, 5'd0};
            ADDRESS_L1_QUANT:      read_value = {l1_round, l1_recip};
            ADDRESS_L1_STEP:       read_value = {16'd0, l1_step};
            ADDRESS_L2_QUANT:      read_value = {l2_round, l2_recip};
            ADDRESS_L2_STEP:       read_value = {16'd0, l2_step};
            ADDRESS_TILE_COUNT:    read_value = tile_count;
            ADDRESS_REFRESH_COUNT: read_value = refresh_count;
            default:               read_value = '0;
        endcase
    end

endmodule
