// Base top, lines of up to 1,024 pixels
`define MAR_WIDE_SRAM mar_sram_256x128
`define MAR_HIST_SRAM mar_sram_256x32

module mar_top #(
  parameter int SOLVE_CYCLES = 8,
  parameter int LINE_PIXELS = 1024
)
`include "mar_top_body.svh"
endmodule

`undef MAR_WIDE_SRAM
`undef MAR_HIST_SRAM
