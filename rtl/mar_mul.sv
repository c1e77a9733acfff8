// Signed multiplier of LATENCY register stages, three or more.
// The operands are registered first. The next stage registers the products of a
// with PARTS slices of b (the top slice signed, the others unsigned) and the one
// after it their shifted sum. Stages beyond three delay the sum.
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

  localparam int SLICE = (WIDTH_B + PARTS - 1) / PARTS;
  localparam int WIDTH_PARTIAL = WIDTH_A + SLICE + 1;
  localparam int DELAY = LATENCY - 3;

  logic signed [WIDTH_A-1:0] a_taken;
  logic signed [WIDTH_B-1:0] b_taken;
  logic signed [WIDTH_PARTIAL-1:0] partial [PARTS];
  logic signed [WIDTH_A+WIDTH_B-1:0] sum;

  if (LATENCY < 3) begin : g_latency_check
    $error("mar_mul: LATENCY %0d, three stages at least", LATENCY);
  end

  always_ff @(posedge clk) begin
    a_taken <= a;
    b_taken <= b;
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LOW = part * SLICE;
    localparam int HIGH = (part == PARTS - 1) ? WIDTH_B - 1 : LOW + SLICE - 1;

    logic signed [SLICE:0] slice;

    if (part == PARTS - 1) begin : g_top
      assign slice = (SLICE + 1)'($signed(b_taken[HIGH:LOW]));
    end else begin : g_low
      assign slice = $signed({1'b0, b_taken[HIGH:LOW]});
    end

    always_ff @(posedge clk) begin
      partial[part] <= a_taken * slice;
    end
  end

  always_comb begin
    sum = '0;
    for (int part = 0; part < PARTS; part++) begin
      sum = sum + ((WIDTH_A + WIDTH_B)'(partial[part]) <<< (part * SLICE));
    end
  end

  if (DELAY > 0) begin : g_delay
    logic signed [WIDTH_A+WIDTH_B-1:0] delayed [DELAY];

    always_ff @(posedge clk) begin
      delayed[0] <= sum;
      for (int stage = 1; stage < DELAY; stage++) begin
        delayed[stage] <= delayed[stage-1];
      end
      product <= delayed[DELAY-1];
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      product <= sum;
    end
  end

endmodule
