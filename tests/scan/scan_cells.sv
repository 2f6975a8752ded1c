// ==========================================================================
// scan_cells.sv
// Scan flop and clock gate models without UDPs
// ==========================================================================

`timescale 1ns/1ps

// Scan flops
// QN changes 50 ps after the edge. Every flop of a zero-delay clock tree
// then samples SI before any upstream QN moves, whatever its clock depth.
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input      D, SE, SI, CLK; \
    always @(posedge CLK) QN <= #0.05 ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// Clock gates
// The enable latch is open while CLK is low
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input  ENA, SE, CLK; \
    reg    open; \
    always_latch if (!CLK) open = ENA | SE; \
    assign GCLK = CLK & open; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
