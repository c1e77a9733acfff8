// Simulation model of the kit's clock gate: a latch open while CLK is low, then an AND
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg enable_latched;

   /* verilator lint_off LATCH */
   always @(CLK or ENA or SE)
      if (!CLK)
         enable_latched = ENA | SE;
   /* verilator lint_on LATCH */

   assign GCLK = CLK & enable_latched;

endmodule
