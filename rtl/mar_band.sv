// Uncertain band of the thresholded mask. Each slot reduces the new column of T (rows
// c-6..c) to its 7-row and 5-row OR and AND, shifts that into a window of seven columns,
// and one slot later forms band and edge for the pixel at row c-3, column x-3.
module mar_band #(
  parameter int SOLVE_CYCLES = 4
) (
  input  logic                    clk,
  input  logic                    scan_enable,
  input  logic                    run,
  input  logic [SOLVE_CYCLES-1:0] phase,
  input  logic [6:0]              col_t,
  input  logic                    col_first,
  output logic                    in_band,
  output logic                    on_edge
);

  localparam int S = SOLVE_CYCLES;
  localparam int REDUCE_PHASE = 2 % S;

  logic [3:0] reduce;
  logic [3:0] window [7];
  logic       dilate7;
  logic       erode7;
  logic       dilate5;
  logic       erode5;

  // column reduce: {or7, and7, or5, and5}, the 5-row pair over rows c-5..c-1
  assign reduce = {|col_t, &col_t, |col_t[5:1], &col_t[5:1]};

  // column window
  logic reduce_clk;

  mar_clock_gate u_reduce_gate (
    .clk     (clk),
    .enable  (run & phase[REDUCE_PHASE]),
    .test_se (scan_enable),
    .gclk    (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    for (int k = 0; k < 6; k++) begin
      window[k] <= col_first ? reduce : window[k+1];
    end
    window[6] <= reduce;
  end

  // 7x7 and 5x5 windows
  always_comb begin
    dilate7 = 1'b0;
    erode7  = 1'b1;
    dilate5 = 1'b0;
    erode5  = 1'b1;
    for (int k = 0; k < 7; k++) begin
      dilate7 = dilate7 | window[k][3];
      erode7  = erode7 & window[k][2];
      if (k >= 1 && k <= 5) begin
        dilate5 = dilate5 | window[k][1];
        erode5  = erode5 & window[k][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && phase[1]) begin
      in_band <= dilate7 & ~erode7;
      on_edge <= dilate7 & ~erode7 & (dilate5 == erode5);
    end
  end

endmodule
