// ==========================================================================
// sram_box.v
// SRAM wrappers as black boxes for proofs
// ==========================================================================

(* blackbox *)
module sram_256x128 (
    input          clk,
    input          scan_en,
    input          enable,
    input          write,
    input  [7:0]   address,
    input  [127:0] write_data,
    output [127:0] read_data
);
endmodule

(* blackbox *)
module sram_256x64 (
    input          clk,
    input          scan_en,
    input          enable,
    input          write,
    input  [7:0]   address,
    input  [63:0]  write_data,
    output [63:0]  read_data
);
endmodule
