// ==========================================================================
// sram_128x64.sv
// Wrapper for one fakeram7_128x64 macro
// ==========================================================================

module sram_128x64 (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          enable,
    input  logic          write,
    input  logic [6:0]    address,
    input  logic [63:0]   write_data,
    output logic [63:0]   read_data
);

    logic macro_clk;

    // The macro is clocked only in access cycles, since its view charges
    // every clock edge. Shift clocks it freely, as before.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    // Read data is valid in the cycle after a read access and only then
    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
