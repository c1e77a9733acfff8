// Behavioural clock gate for unit simulation, latch and AND as in the ICG cell
module mar_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_se,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_se;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
