// ==========================================================================
// register_master.sv
// Register port requester and handshake checker
// ==========================================================================

`timescale 1ns/1ps

module register_master (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        armed,
    input  int          ack_bound,
    output logic        reg_req,
    output logic        reg_we,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    output int          errors,
    output int          acks,
    output int          worst_latency,
    output int          last_latency,
    output time         ack_time
);

    localparam int DONE      = 0;
    localparam int ABANDONED = 1;
    localparam int TIMEOUT   = 2;

    logic        ack_before;
    logic [31:0] rdata_before;
    int          request_acks;
    int          since_fall;
    int          since_rise;

    initial begin
        reg_req       = 1'b0;
        reg_we        = 1'b0;
        reg_addr      = '0;
        reg_wdata     = '0;
        errors        = 0;
        acks          = 0;
        worst_latency = 0;
        last_latency  = 0;
        ack_time      = 0;
        ack_before    = 1'b0;
        rdata_before  = '0;
        request_acks  = 0;
        since_fall    = 0;
        since_rise    = 1000;
    end

    task automatic report(input string text);
        errors++;
        if (errors < 8)
            $display("BENCH ERROR register port at %0t: %s", $time, text);
    endtask

    // Requester
    // The access runs in a clocked process, so that reg_ack and reg_rdata
    // are sampled at the reg_clk edge like any flop would sample them.
    logic        command;
    logic        command_write;
    logic [7:0]  command_address;
    logic [31:0] command_data;
    logic        finished;
    logic [31:0] finished_data;
    int          finished_status;
    int          phase;
    int          cycles;

    initial begin
        command  = 1'b0;
        finished = 1'b0;
        phase    = 0;
        cycles   = 0;
    end

    always @(posedge reg_clk) begin
        case (phase)
            0: if (command && !finished) begin
                reg_req      <= 1'b1;
                reg_we       <= command_write;
                reg_addr     <= command_address;
                reg_wdata    <= command_data;
                request_acks = 0;
                cycles       = 0;
                phase        = 1;
            end
            1: begin
                cycles++;
                if (!reg_rst_n) begin
                    reg_req         <= 1'b0;
                    finished_status = ABANDONED;
                    finished        = 1'b1;
                    phase           = 0;
                end else if (reg_ack) begin
                    finished_data = reg_rdata;
                    last_latency  = cycles;
                    if (cycles > worst_latency)
                        worst_latency = cycles;
                    reg_req <= 1'b0;
                    cycles  = 0;
                    phase   = 2;
                end else if (cycles > ack_bound) begin
                    report($sformatf("no reg_ack within %0d cycles (address %h)", ack_bound, command_address));
                    reg_req         <= 1'b0;
                    finished_status = TIMEOUT;
                    finished        = 1'b1;
                    phase           = 0;
                end
            end
            2: begin
                cycles++;
                if (!reg_ack || !reg_rst_n) begin
                    finished_status = DONE;
                    finished        = 1'b1;
                    phase           = 0;
                end else if (cycles > ack_bound) begin
                    report($sformatf("reg_ack stays high %0d cycles after reg_req fell", cycles));
                    finished_status = TIMEOUT;
                    finished        = 1'b1;
                    phase           = 0;
                end
            end
            default: phase = 0;
        endcase
    end

    // One access
    // The request rises at the first reg_clk edge after the call.
    task automatic access(
        input  logic        write,
        input  logic [7:0]  address,
        input  logic [31:0] data,
        output logic [31:0] read_data,
        output int          status
    );
        command_write   = write;
        command_address = address;
        command_data    = data;
        finished        = 1'b0;
        command         = 1'b1;
        while (!finished)
            @(posedge reg_clk);
        command   = 1'b0;
        finished  = 1'b0;
        read_data = finished_data;
        status    = finished_status;
    endtask

    task automatic write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int          status;
        access(1'b1, address, data, unused, status);
        if (status != DONE)
            report($sformatf("write to %h not completed", address));
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data);
        int status;
        access(1'b0, address, '0, data, status);
        if (status != DONE)
            report($sformatf("read of %h not completed", address));
    endtask

    // Handshake rules
    // An acknowledge already crossing may still rise in the first three
    // cycles after reg_rst_n falls. From the fourth cycle until the rise
    // reg_ack must be low, which the edges from the fifth on sample.
    always @(negedge reg_rst_n) begin
        since_fall = 0;
        since_rise = 1000;
    end

    always @(posedge reg_rst_n) begin
        since_rise = 0;
    end

    always @(posedge reg_clk) begin
        automatic int  fall_edge = since_fall + 1;
        automatic int  rise_edge = since_rise + 1;
        automatic logic blocked = fall_edge >= 5 && (!reg_rst_n || rise_edge <= 1);
        automatic logic settling = fall_edge <= 4;

        if (since_fall < 1000)
            since_fall <= fall_edge;
        if (reg_rst_n && since_rise < 1000)
            since_rise <= rise_edge;

        if (armed) begin
            if (reg_ack && blocked)
                report("reg_ack high while the port is in reset");
            if (reg_ack && !ack_before) begin
                acks     <= acks + 1;
                ack_time <= $time;
                if (!reg_req && !settling)
                    report("reg_ack rose without reg_req");
                else if (request_acks > 0)
                    report("second reg_ack for one request");
                request_acks = request_acks + 1;
            end
            if (reg_ack && ack_before && reg_rdata !== rdata_before)
                report($sformatf("reg_rdata changed while reg_ack high: %h to %h", rdata_before, reg_rdata));
        end
        ack_before   <= reg_ack;
        rdata_before <= reg_rdata;
    end

endmodule
