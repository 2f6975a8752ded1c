// ==========================================================================
// register_block.sv
// Register port, clock crossing and register file
// ==========================================================================

module register_block (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        reg_clk,
    input  logic        reg_reset,

    // Register port
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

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

    logic        core_reset_q;
    logic        reg_reset_q;
    logic        request;
    logic        hold_write;
    logic [5:0]  hold_address;
    logic [31:0] hold_write_data;
    logic        acknowledge;
    logic [31:0] read_hold;

    // Local reset roots
    always_ff @(posedge clk) begin
        core_reset_q <= core_reset;
    end

    always_ff @(posedge reg_clk) begin
        reg_reset_q <= reg_reset;
    end

    // Byte address bits 1:0 are ignored
    register_port u_port (
        .reg_clk         (reg_clk),
        .reset           (reg_reset_q),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr[7:2]),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .hold_write      (hold_write),
        .hold_address    (hold_address),
        .hold_write_data (hold_write_data),
        .acknowledge     (acknowledge),
        .read_hold       (read_hold)
    );

    register_file u_file (
        .clk                  (clk),
        .reset                (core_reset_q),
        .scan_en              (scan_en),
        .request              (request),
        .hold_write           (hold_write),
        .hold_address         (hold_address),
        .hold_write_data      (hold_write_data),
        .acknowledge          (acknowledge),
        .read_hold            (read_hold),
        .event_order_error    (event_order_error),
        .event_source_framing (event_source_framing),
        .event_base_framing   (event_base_framing),
        .tile_done            (tile_done),
        .tile_done_refresh    (tile_done_refresh),
        .ctrl_enable          (ctrl_enable),
        .ctrl_force_refresh   (ctrl_force_refresh),
        .luma_width_tiles     (luma_width_tiles),
        .luma_height_blocks   (luma_height_blocks),
        .chroma_width_tiles   (chroma_width_tiles),
        .chroma_height_blocks (chroma_height_blocks),
        .l1_recip             (l1_recip),
        .l1_round             (l1_round),
        .l1_step              (l1_step),
        .l2_recip             (l2_recip),
        .l2_round             (l2_round),
        .l2_step              (l2_step)
    );

endmodule
