// 2K derivative top, lines of up to 2,048 pixels, with the ports and instance paths of mar_top
`define MAR_WIDE_SRAM mar_sram_256x256
`define MAR_HIST_SRAM mar_sram_256x64

module mar2k_top #(
  parameter int SOLVE_CYCLES = 8,
  parameter int LINE_PIXELS = 2048
)
`include "mar_top_body.svh"
endmodule

`undef MAR_WIDE_SRAM
`undef MAR_HIST_SRAM
