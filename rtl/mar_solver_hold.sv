// Chain of registers that load once a slot, in the phase LOAD
module mar_solver_hold #(
  parameter int SOLVE_CYCLES = 4,
  parameter int LOAD = 0,
  parameter int WIDTH = 8,
  parameter int STAGES = 1
) (
  input  logic                     clk,
  input  logic                     run,
  input  logic                     scan_enable,
  input  logic [SOLVE_CYCLES-1:0]  phase,
  input  logic [WIDTH-1:0]         d,
  output logic [WIDTH-1:0]         q [STAGES]
);

  logic gclk;

  mar_clock_gate u_gate (
    .clk     (clk),
    .enable  (run & phase[LOAD]),
    .test_se (scan_enable),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    q[0] <= d;
    for (int stage = 1; stage < STAGES; stage++) begin
      q[stage] <= q[stage-1];
    end
  end

endmodule
