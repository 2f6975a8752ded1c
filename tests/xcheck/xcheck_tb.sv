// ==========================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module xcheck_tb;

    logic          clk = 1'b0;
    logic          reg_clk = 1'b0;
    logic          rst_n = 1'b1;
    logic          reg_rst_n = 1'b1;

    logic [127:0]  source_tdata = '0;
    logic          source_tvalid = 1'b0;
    logic          source_tready;
    logic          source_tlast = 1'b0;
    logic [2:0]    source_tuser = '0;
    logic [63:0]   base_tdata = '0;
    logic          base_tvalid = 1'b0;
    logic          base_tready;
    logic          base_tlast = 1'b0;
    logic [127:0]  temporal_in_tdata = '0;
    logic          temporal_in_tvalid = 1'b0;
    logic          temporal_in_tready;
    logic          temporal_in_tlast = 1'b0;
    logic [127:0]  temporal_out_tdata;
    logic          temporal_out_tvalid;
    logic          temporal_out_tready = 1'b1;
    logic          temporal_out_tlast;
    logic [127:0]  l2_data;
    logic          l2_valid;
    logic          l2_ready = 1'b1;
    logic          l2_last;
    logic          l2_refresh;
    logic [63:0]   l1_data;
    logic          l1_valid;
    logic          l1_ready = 1'b1;
    logic          l1_last;
    logic          reg_req = 1'b0;
    logic          reg_we = 1'b0;
    logic [7:0]    reg_addr = '0;
    logic [31:0]   reg_wdata = '0;
    logic          reg_ack;
    logic [31:0]   reg_rdata;
    logic          test_mode = 1'b0;
    logic          scan_en = 1'b0;
    logic [15:0]   scan_in = '0;
    logic [15:0]   scan_out;

    geoduck_res dut (.*);

    // Clocks at their functional periods
    always #0.4444 clk = ~clk;
    always #2.5 reg_clk = ~reg_clk;

    // --------------------------------------------------------------------------
    // Control outputs
    // --------------------------------------------------------------------------

    bit core_checked = 1'b0;
    bit reg_checked = 1'b0;
    int failures = 0;

    task automatic report(input string name, input logic value);
        if (value !== 1'b0 && value !== 1'b1) begin
            $display("XCHECK FAIL %s is %b at %0.3f ns", name, value, $realtime);
            failures++;
        end
    endtask

    // Sampled at the falling edge, away from updates
    always @(negedge clk) begin
        if (core_checked) begin
            report("source_tready", source_tready);
            report("base_tready", base_tready);
            report("temporal_in_tready", temporal_in_tready);
            report("temporal_out_tvalid", temporal_out_tvalid);
            report("temporal_out_tlast", temporal_out_tlast);
            report("l2_valid", l2_valid);
            report("l2_last", l2_last);
            report("l2_refresh", l2_refresh);
            report("l1_valid", l1_valid);
            report("l1_last", l1_last);
        end
    end

    always @(negedge reg_clk) begin
        if (reg_checked) begin
            report("reg_ack", reg_ack);
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
                $display("XCHECK FAIL reg_rdata is %h with reg_ack at %0.3f ns", reg_rdata, $realtime);
                failures++;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Sequence
    // --------------------------------------------------------------------------

    initial begin
        int waited;
        logic [31:0] identification;

        // Both resets at their minimum lengths: 32 clk and 4 reg_clk cycles
        #3.1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;

        // Streams are quiet from the fifth clk edge, reg_ack from the fourth reg_clk edge
        fork
            begin
                repeat (5) @(posedge clk);
                core_checked = 1'b1;
                repeat (27) @(posedge clk);
                #0.2;
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge reg_clk);
                reg_checked = 1'b1;
                #0.5;
                reg_rst_n = 1'b1;
            end
        join

        // Idle streams
        repeat (300) @(posedge clk);

        // One register read
        @(posedge reg_clk);
        #0.5;
        reg_addr = 8'h00;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 40) begin
            @(posedge reg_clk);
            #0.5;
            waited++;
        end
        identification = reg_rdata;
        reg_req = 1'b0;
        if (reg_ack !== 1'b1) begin
            $display("XCHECK FAIL reg_ack never rose for a read of ID");
            failures++;
        end else if (identification !== 32'h4744_5201) begin
            $display("XCHECK FAIL ID read as %h", identification);
            failures++;
        end
        repeat (10) @(posedge reg_clk);

        // More idle cycles after the access
        repeat (200) @(posedge clk);

        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d failures", failures);
        end
        $finish;
    end

endmodule
