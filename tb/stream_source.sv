// ==========================================================================
// stream_source.sv
// Valid/ready stream driver fed from a case file
// ==========================================================================

`timescale 1ns/1ps

module stream_source #(
    parameter int    WIDTH = 132,
    parameter string FILE  = "source.hex"
) (
    input  logic             clk,
    input  logic             restart,
    input  int               first,
    input  int               count,
    input  int               limit,
    input  int               valid_percent,
    input  int               gap_per_mille,
    input  int               gap_max,
    input  logic             ready,
    output logic             valid,
    output logic [WIDTH-1:0] beat,
    output int               index
);

    logic [WIDTH-1:0] beats [0:8191];
    int               gap;

    // Case file
    initial begin
        string folder;
        string name;
        if (!$value$plusargs("case_dir=%s", folder))
            folder = "tests/cases";
        if (!$value$plusargs("case=%s", name))
            name = "workload";
        for (int i = 0; i < 8192; i++)
            beats[i] = '0;
        $readmemh({folder, "/", name, "/", FILE}, beats);
    end

    initial begin
        valid = 1'b0;
        beat  = '0;
        index = 0;
        gap   = 0;
    end

    // Offer and hold
    // A beat once offered stays valid and unchanged until it is taken.
    always @(posedge clk) begin
        if (restart) begin
            valid <= 1'b0;
            index <= first;
            gap   <= 0;
        end else begin
            automatic int next = index;
            automatic logic holding = valid && !ready;
            if (valid && ready)
                next = index + 1;
            index <= next;
            if (holding) begin
                valid <= 1'b1;
            end else if (gap > 0) begin
                valid <= 1'b0;
                gap   <= gap - 1;
            end else if (next < count && next < limit && $urandom_range(99) < valid_percent) begin
                valid <= 1'b1;
                beat  <= beats[next];
                if (gap_max > 0 && $urandom_range(999) < gap_per_mille)
                    gap <= $urandom_range(gap_max, 1);
            end else begin
                valid <= 1'b0;
            end
        end
    end

endmodule
