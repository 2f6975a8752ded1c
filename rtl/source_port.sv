// ==========================================================================
// source_port.sv
// Source stream skid buffer and per-tile settings capture
// ==========================================================================

module source_port (
    input  logic          clk,
    input  logic          reset,

    input  logic [127:0]  source_tdata,
    input  logic          source_tvalid,
    output logic          source_tready,
    input  logic          source_tlast,
    input  logic [2:0]    source_tuser,

    input  logic          ctrl_enable,
    input  logic          port_open,

    // Live register values
    input  logic          ctrl_force_refresh,
    input  logic [7:0]    luma_width_tiles,
    input  logic [10:0]   luma_height_blocks,
    input  logic [7:0]    chroma_width_tiles,
    input  logic [10:0]   chroma_height_blocks,
    input  logic [15:0]   l1_recip,
    input  logic [15:0]   l1_round,
    input  logic [15:0]   l1_step,
    input  logic [15:0]   l2_recip,
    input  logic [15:0]   l2_round,
    input  logic [15:0]   l2_step,

    // Head of the skid buffer
    output logic          head_valid,
    output logic [127:0]  head_data,
    output logic          head_last,
    output logic [2:0]    head_user,
    input  logic          take,

    // Port beat position
    output logic          port_accept,
    output logic          port_next_last,

    // Settings seen when the tile's first beat was accepted
    output logic          capture_force_refresh,
    output logic [7:0]    capture_luma_width,
    output logic [10:0]   capture_luma_height,
    output logic [7:0]    capture_chroma_width,
    output logic [10:0]   capture_chroma_height,
    output logic [15:0]   capture_l1_recip,
    output logic [15:0]   capture_l1_round,
    output logic [15:0]   capture_l1_step,
    output logic [15:0]   capture_l2_recip,
    output logic [15:0]   capture_l2_round,
    output logic [15:0]   capture_l2_step
);

    localparam int LAST_BEAT = 161;

    logic         skid_ready;
    logic         admit;
    logic [131:0] skid_out;

    // ENABLE stops acceptance at the port only. Beats already in the skid
    // buffer are still taken, so that a tile in flight completes.
    assign admit         = ctrl_enable & port_open;
    assign source_tready = skid_ready & admit;
    assign port_accept   = source_tvalid & source_tready;

    stream_skid #(
        .WIDTH (132)
    ) u_skid (
        .clk       (clk),
        .reset     (reset),
        .in_data   ({source_tuser, source_tlast, source_tdata}),
        .in_valid  (source_tvalid & admit),
        .in_ready  (skid_ready),
        .out_data  (skid_out),
        .out_valid (head_valid),
        .out_ready (take)
    );

    assign head_data = skid_out[127:0];
    assign head_last = skid_out[128];
    assign head_user = skid_out[131:129];

    // Port beat counter
    logic [7:0] port_beat;
    logic [7:0] port_beat_next;

    always_comb begin
        port_beat_next = port_beat;
        if (port_accept) begin
            port_beat_next = (port_beat == 8'(LAST_BEAT)) ? 8'd0 : port_beat + 8'd1;
        end
    end

    assign port_next_last = (port_beat_next == 8'(LAST_BEAT));

    always_ff @(posedge clk) begin
        if (reset) begin
            port_beat <= 8'd0;
        end else begin
            port_beat <= port_beat_next;
        end
    end

    // The settings follow the registers until the first beat is accepted,
    // so that the last capture is the one of the accepting cycle and the
    // enable does not depend on source_tvalid.
    always_ff @(posedge clk) begin
        if (port_beat == 8'd0) begin
            capture_force_refresh <= ctrl_force_refresh;
            capture_luma_width    <= luma_width_tiles;
            capture_luma_height   <= luma_height_blocks;
            capture_chroma_width  <= chroma_width_tiles;
            capture_chroma_height <= chroma_height_blocks;
            capture_l1_recip      <= l1_recip;
            capture_l1_round      <= l1_round;
            capture_l1_step       <= l1_step;
            capture_l2_recip      <= l2_recip;
            capture_l2_round      <= l2_round;
            capture_l2_step       <= l2_step;
        end
    end

endmodule
