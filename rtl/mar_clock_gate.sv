// Clock gate of the kit, with a test enable that forces it on
module mar_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_se,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_se),
    .CLK  (clk)
  );

endmodule
