// ==========================================================================
// duty_probe.sv
// Enable cycle counter bound into the SRAM wrappers
// ==========================================================================

/* verilator coverage_off */

module duty_probe (
    input logic clk,
    input logic enable
);

    longint cycles  = 0;
    longint enabled = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable === 1'b1) begin
            enabled <= enabled + 1;
        end
    end

    final begin
        $display("DUTY %m cycles %0d enabled %0d", cycles, enabled);
    end

endmodule

// Clock edges of one module instance
module clock_probe #(
    parameter string MODULE = "",
    parameter string CLOCK  = ""
) (
    input logic clock
);

    longint edges = 0;

    always @(posedge clock) begin
        edges <= edges + 1;
    end

    final begin
        $display("EDGES %s %s %0d %m", MODULE, CLOCK, edges);
    end

endmodule

// Parameter value of one module instance
module parameter_probe #(
    parameter string MODULE = "",
    parameter string NAME   = "",
    parameter int    VALUE  = 0
) ();

    final begin
        $display("PARAMETER %s %s %0d %m", MODULE, NAME, VALUE);
    end

endmodule

// SRAM wrappers
bind sram_256x128 duty_probe u_duty_probe (.clk(clk), .enable(enable));
bind sram_64x256  duty_probe u_duty_probe (.clk(clk), .enable(enable));
bind sram_256x64  duty_probe u_duty_probe (.clk(clk), .enable(enable));
bind sram_128x64  duty_probe u_duty_probe (.clk(clk), .enable(enable));

// Total clk cycles, and reg_clk edges to tell the clock of a clk port
bind geoduck_res  duty_probe u_duty_probe (.clk(clk), .enable(1'b1));
bind geoduck_res  clock_probe #(.MODULE("geoduck_res"), .CLOCK("reg_clk")) u_clock_probe_reg_clk (.clock(reg_clk));

/* verilator coverage_on */
