// Metal-programmable revision field. Each bit has a tie-high and a tie-low cell of the
// kit side by side, and the bit's net is on the cell that gives VALUE's bit. A change of
// metal alone moves a bit's net to the other cell. Synthesis and layout keep both cells
// and the bit's net (dont_touch), so that no constant is folded into the logic that
// reads the field.
module mar_revision #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;
    TIEHIx1_ASAP7_75t_R u_high (.H (high));
    TIELOx1_ASAP7_75t_R u_low  (.L (low));
    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
