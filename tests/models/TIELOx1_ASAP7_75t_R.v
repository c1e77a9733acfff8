// Simulation model of the kit's tie-low cell, for the RTL's revision fields
module TIELOx1_ASAP7_75t_R (L);
   output L;
   assign L = 1'b0;
endmodule
