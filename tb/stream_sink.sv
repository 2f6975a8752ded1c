// ==========================================================================
// stream_sink.sv
// Valid/ready stream checker against a case file
// ==========================================================================

`timescale 1ns/1ps

module stream_sink #(
    parameter int    WIDTH = 132,
    parameter string FILE  = "l2.hex",
    parameter string NAME  = "l2"
) (
    input  logic             clk,
    input  logic             flush,
    input  int               first,
    input  int               count,
    input  int               ready_percent,
    input  int               burst_max,
    input  int               stall_at,
    input  int               stall_length,
    input  logic             force_ready,
    input  logic             hold,
    input  logic             valid,
    input  logic [WIDTH-1:0] beat,
    output logic             ready,
    output int               received,
    output int               errors
);

    logic [WIDTH-1:0] beats [0:8191];
    logic             ready_pattern;
    logic             held;
    logic [WIDTH-1:0] held_beat;
    logic             burst_level;
    int               burst_left;
    int               stall_left;
    logic             stall_done;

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
        ready_pattern = 1'b0;
        received      = 0;
        errors        = 0;
        held          = 1'b0;
        held_beat     = '0;
        burst_level   = 1'b1;
        burst_left    = 0;
        stall_left    = 0;
        stall_done    = 1'b0;
    end

    task automatic report(input string text);
        errors <= errors + 1;
        if (errors < 8)
            $display("BENCH ERROR %s beat %0d at %0t: %s", NAME, received, $time, text);
    endtask

    // Beat checks
    always @(posedge clk) begin
        if (flush) begin
            received <= first;
            held     <= 1'b0;
        end else begin
            if (held && !valid)
                report("valid dropped before the beat was taken");
            else if (held && beat !== held_beat)
                report($sformatf("data changed while held: was %h, now %h", held_beat, beat));

            if (valid && ready) begin
                if (received >= count)
                    report($sformatf("extra beat %h", beat));
                else if (beat !== beats[received])
                    report($sformatf("expected %h got %h", beats[received], beat));
                received <= received + 1;
            end

            held      <= valid && !ready;
            held_beat <= beat;
        end
    end

    // Ready pattern
    // Bursts of random length and level, with one long stall at a given beat.
    // hold takes ready low at once, for beats that the bench keeps back.
    assign ready = ready_pattern & ~hold;

    always @(posedge clk) begin
        if (flush) begin
            stall_left <= 0;
            stall_done <= 1'b0;
        end

        if (force_ready) begin
            ready_pattern <= 1'b1;
        end else if (stall_left > 0) begin
            ready_pattern <= 1'b0;
            stall_left    <= stall_left - 1;
        end else if (!flush && !stall_done && stall_length > 0 && received >= stall_at) begin
            ready_pattern <= 1'b0;
            stall_left    <= stall_length - 1;
            stall_done    <= 1'b1;
        end else if (burst_left > 0) begin
            ready_pattern <= burst_level;
            burst_left    <= burst_left - 1;
        end else begin
            automatic logic level = $urandom_range(99) < ready_percent;
            ready_pattern <= level;
            burst_level   <= level;
            burst_left    <= $urandom_range(burst_max > 1 ? burst_max - 1 : 0);
        end
    end

endmodule
