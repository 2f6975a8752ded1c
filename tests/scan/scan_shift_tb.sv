// ==========================================================================
// scan_shift_tb.sv
// Scan shift test of the gate-level netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int PATTERN  = LONGEST + 64;
    localparam int REPORTED = 5;

    logic                clk = 1'b0;
    logic                reg_clk = 1'b0;
    logic [CHAINS-1:0]   scan_in = '0;
    logic [CHAINS-1:0]   scan_out;

    logic [CHAINS-1:0]   pattern [PATTERN];
    int                  compared [CHAINS];
    int                  wrong [CHAINS];
    logic [31:0]         state = 32'h1d87_2b41;
    int                  length;
    logic                expected;
    int                  failures;

    `include "scan_dut.svh"

    // Both clocks at 100 MHz, in phase
    always #5 clk = ~clk;
    always #5 reg_clk = ~reg_clk;

    // Pattern from a 32-bit xorshift
    initial begin
        for (int n = 0; n < PATTERN; n++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            pattern[n] = state[CHAINS-1:0];
        end
    end

    // Shift and compare
    // scan_out is sampled at each falling edge before the next bit goes in,
    // so sample n of a chain of length L holds bit n - L of the pattern.
    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            compared[c] = 0;
            wrong[c] = 0;
        end
        for (int n = 0; n <= PATTERN; n++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                length = LENGTH[16*c +: 16];
                if (n >= length) begin
                    expected = pattern[n - length][c] ^ POLARITY[c];
                    compared[c]++;
                    if (scan_out[c] !== expected) begin
                        wrong[c]++;
                        if (wrong[c] <= REPORTED) begin
                            $display("SHIFT MISMATCH chain %0d bit %0d cycle %0d: expected %b, scan_out %b",
                                     c, n - length, n, expected, scan_out[c]);
                        end
                    end
                end
            end
            if (n < PATTERN) begin
                scan_in = pattern[n];
            end
        end

        // Summary
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("SHIFT chain %2d length %4d polarity %0d: %4d bits compared, %0d wrong",
                     c, LENGTH[16*c +: 16], POLARITY[c], compared[c], wrong[c]);
            if (wrong[c] > 0 || compared[c] < 64) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SHIFT PASS");
        end else begin
            $display("SHIFT FAIL %0d chains", failures);
        end
        $finish;
    end

endmodule
