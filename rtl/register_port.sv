// ==========================================================================
// register_port.sv
// Register port handshake on reg_clk
// ==========================================================================

module register_port (
    input  logic        reg_clk,
    input  logic        reset,

    // Register port
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Crossing into clk
    output logic        request,
    output logic        hold_write,
    output logic [5:0]  hold_address,
    output logic [31:0] hold_write_data,
    input  logic        acknowledge,
    input  logic [31:0] read_hold
);

    logic        req_q;
    logic        we_q;
    logic [5:0]  address_q;
    logic [31:0] write_data_q;
    logic        acknowledge_sync;
    logic        start;
    logic        done;

    // Pin registers
    always_ff @(posedge reg_clk) begin
        if (reset) begin
            req_q <= 1'b0;
        end else begin
            req_q <= reg_req;
        end
    end

    always_ff @(posedge reg_clk) begin
        we_q         <= reg_we;
        address_q    <= reg_addr;
        write_data_q <= reg_wdata;
    end

    // Acknowledge from clk
    sync_cell u_acknowledge_sync (
        .clk      (reg_clk),
        .reset    (reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // Internal handshake
    assign start = req_q & ~request & ~reg_ack & ~acknowledge_sync;
    assign done  = request & acknowledge_sync;

    // The internal request drops as soon as the acknowledge is seen, not when
    // reg_req falls, so that a clk-domain reset cannot repeat an access that
    // has already been acknowledged.
    always_ff @(posedge reg_clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (done) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (reset) begin
            reg_ack <= 1'b0;
        end else if (done) begin
            reg_ack <= 1'b1;
        end else if (~req_q) begin
            reg_ack <= 1'b0;
        end
    end

    // Read hold is stable while the synchronized acknowledge is high
    always_ff @(posedge reg_clk) begin
        if (reset) begin
            reg_rdata <= '0;
        end else if (done) begin
            reg_rdata <= read_hold;
        end
    end

    // Hold registers have no reset because the clk side can still be reading
    // them when this domain is reset in the middle of an access.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            hold_write      <= we_q;
            hold_address    <= address_q;
            hold_write_data <= write_data_q;
        end
    end

endmodule
