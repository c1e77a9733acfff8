// mar_mul with MUL_LATENCY_OFFSET more register stages than its instance asks for
module mar_mul
  import mar_pkg::*;
#(
  parameter int WIDTH_A = 24,
  parameter int WIDTH_B = 24,
  parameter int PARTS = 2,
  parameter int LATENCY = SOLVER_MUL_LATENCY
) (
  input  logic                               clk,
  input  logic signed [WIDTH_A-1:0]          a,
  input  logic signed [WIDTH_B-1:0]          b,
  output logic signed [WIDTH_A+WIDTH_B-1:0]  product
);

  mar_mul_stages #(
    .WIDTH_A (WIDTH_A),
    .WIDTH_B (WIDTH_B),
    .PARTS   (PARTS),
    .LATENCY (LATENCY + `MUL_LATENCY_OFFSET)
  ) u_stages (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

endmodule
