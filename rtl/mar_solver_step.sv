// One arithmetic step of the solver: OUTPUTS sums of TERMS signed products.
// The operand bank in front of the step loads at an edge of phase LOAD and
// holds for the slot. Each multiplier takes one product a cycle through an
// operand mux driven by its own registered one-hot phase and registers the
// chosen operands before it multiplies. The lanes add their products (and the
// bias or the accumulator) and the result bank takes each output in the cycle
// after its lane has finished it.
module mar_solver_step
  import mar_pkg::*;
#(
  parameter int SOLVE_CYCLES = 4,
  parameter int LOAD = 0,
  parameter int OUTPUTS = 1,
  parameter int TERMS = 1,
  parameter int WIDTH_A = 24,
  parameter int WIDTH_B = 24,
  parameter int WIDTH_SUM = 48,
  parameter int WIDTH_RESULT = 48,
  parameter int PARTS = 2,
  parameter logic [OUTPUTS*TERMS-1:0] SUBTRACT = '0,
  parameter bit BIAS = 1'b0,
  parameter bit BANK = 1'b1
) (
  input  logic                            clk,
  input  logic                            clk_run,
  input  logic                            rst,
  input  logic                            run,
  input  logic                            scan_enable,
  input  logic [SOLVE_CYCLES-1:0]         phase,
  input  logic signed [WIDTH_A-1:0]       operand_a [OUTPUTS*TERMS],
  input  logic signed [WIDTH_B-1:0]       operand_b [OUTPUTS*TERMS],
  input  logic signed [WIDTH_SUM-1:0]     bias [OUTPUTS],
  output logic signed [WIDTH_SUM-1:0]     lane_sum [OUTPUTS],
  output logic [SOLVE_CYCLES-1:0]         lane_phase,
  output logic signed [WIDTH_RESULT-1:0]  result [OUTPUTS]
);

  localparam int S = SOLVE_CYCLES;
  localparam int MULTIPLIERS = step_multipliers(S, OUTPUTS, TERMS);
  localparam int GROUP = step_group(S, OUTPUTS, TERMS);
  localparam int LANES = step_lanes(S, OUTPUTS, TERMS);
  localparam int SPAN = step_span(S, OUTPUTS, TERMS);
  localparam int WIDTH_PRODUCT = WIDTH_A + WIDTH_B;
  localparam int LATENCY = SOLVER_MUL_LATENCY;

  logic signed [WIDTH_SUM-1:0] term [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] negate;
  logic [S-1:0] sum_phase;

  // Phases of the sum and bank stages
  always_ff @(posedge clk_run) begin
    if (rst) begin
      sum_phase <= '0;
      lane_phase <= '0;
    end else begin
      for (int cycle = 0; cycle < S; cycle++) begin
        sum_phase[cycle] <= phase[(LOAD + LATENCY + cycle) % S];
        lane_phase[cycle] <= phase[(LOAD + LATENCY + 1 + cycle) % S];
      end
    end
  end

  // Multipliers
  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_mul
    logic [S-1:0] select;
    logic [S-1:0] subtract_cycle;
    logic signed [WIDTH_A-1:0] choice_a [S];
    logic signed [WIDTH_B-1:0] choice_b [S];
    logic signed [WIDTH_A-1:0] a;
    logic signed [WIDTH_B-1:0] b;
    logic signed [WIDTH_PRODUCT-1:0] product;

    always_ff @(posedge clk_run) begin
      if (rst) begin
        select <= '0;
      end else begin
        for (int cycle = 0; cycle < S; cycle++) begin
          select[cycle] <= phase[(LOAD + cycle) % S];
        end
      end
    end

    for (genvar cycle = 0; cycle < S; cycle++) begin : g_cycle
      localparam int TERM = step_term(S, OUTPUTS, TERMS, multiplier, cycle);

      if (TERM >= 0) begin : g_used
        assign choice_a[cycle] = operand_a[TERM] & {WIDTH_A{select[cycle]}};
        assign choice_b[cycle] = operand_b[TERM] & {WIDTH_B{select[cycle]}};
        assign subtract_cycle[cycle] = SUBTRACT[TERM];
      end else begin : g_idle
        assign choice_a[cycle] = '0;
        assign choice_b[cycle] = '0;
        assign subtract_cycle[cycle] = 1'b0;
      end
    end

    always_comb begin
      a = '0;
      b = '0;
      for (int cycle = 0; cycle < S; cycle++) begin
        a = a | choice_a[cycle];
        b = b | choice_b[cycle];
      end
    end

    mar_mul #(
      .WIDTH_A     (WIDTH_A),
      .WIDTH_B     (WIDTH_B),
      .PARTS       (PARTS),
      .LATENCY     (LATENCY)
    ) u_mul (
      .clk     (clk_run),
      .a       (a),
      .b       (b),
      .product (product)
    );

    // A subtracted product enters the sum inverted, with a carry of one
    assign negate[multiplier] = |(sum_phase & subtract_cycle);
    assign term[multiplier] = WIDTH_SUM'(product) ^ {WIDTH_SUM{negate[multiplier]}};
  end

  // Lanes
  for (genvar lane = 0; lane < OUTPUTS; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      logic signed [WIDTH_SUM-1:0] base;
      logic signed [WIDTH_SUM-1:0] sum;
      logic signed [WIDTH_SUM-1:0] bias_delayed;

      if (BIAS) begin : g_bias
        logic [S-1:0] select;
        logic signed [WIDTH_SUM-1:0] choice [S];
        logic signed [WIDTH_SUM-1:0] bias_chosen;
        logic signed [WIDTH_SUM-1:0] bias_stage [LATENCY];

        always_ff @(posedge clk_run) begin
          if (rst) begin
            select <= '0;
          end else begin
            for (int cycle = 0; cycle < S; cycle++) begin
              select[cycle] <= phase[(LOAD + cycle) % S];
            end
          end
        end

        for (genvar cycle = 0; cycle < S; cycle++) begin : g_cycle
          localparam int INDEX = (cycle / SPAN) * LANES + lane;

          if (INDEX < OUTPUTS) begin : g_used
            assign choice[cycle] = bias[INDEX] & {WIDTH_SUM{select[cycle]}};
          end else begin : g_idle
            assign choice[cycle] = '0;
          end
        end

        always_comb begin
          bias_chosen = '0;
          for (int cycle = 0; cycle < S; cycle++) begin
            bias_chosen = bias_chosen | choice[cycle];
          end
        end

        // Bias delayed to meet the products
        always_ff @(posedge clk_run) begin
          bias_stage[0] <= bias_chosen;
          for (int stage = 1; stage < LATENCY; stage++) begin
            bias_stage[stage] <= bias_stage[stage-1];
          end
        end

        assign bias_delayed = bias_stage[LATENCY-1];
      end else begin : g_plain
        assign bias_delayed = '0;
      end

      if (SPAN == 1) begin : g_single
        assign base = bias_delayed;
      end else begin : g_accumulate
        logic [S-1:0] first_cycle;
        logic first;

        for (genvar cycle = 0; cycle < S; cycle++) begin : g_cycle
          assign first_cycle[cycle] = (cycle % SPAN) == 0;
        end

        assign first = |(sum_phase & first_cycle);
        assign base = first ? bias_delayed : lane_sum[lane];
      end

      always_comb begin
        sum = base;
        for (int position = 0; position < GROUP; position++) begin
          sum = sum + term[lane * GROUP + position] + WIDTH_SUM'(negate[lane * GROUP + position]);
        end
      end

      always_ff @(posedge clk_run) begin
        lane_sum[lane] <= sum;
      end
    end else begin : g_idle
      assign lane_sum[lane] = '0;
    end
  end

  // Result bank, one clock gate for each cycle in which outputs finish
  if (BANK) begin : g_bank
    logic [S-1:0] bank_clock;

    for (genvar cycle = 0; cycle < S; cycle++) begin : g_gate
      if (step_cycle_ends(S, OUTPUTS, TERMS, cycle)) begin : g_used
        mar_clock_gate u_gate (
          .clk     (clk),
          .enable  (run & lane_phase[cycle]),
          .test_se (scan_enable),
          .gclk    (bank_clock[cycle])
        );
      end else begin : g_idle
        assign bank_clock[cycle] = 1'b0;
      end
    end

    for (genvar index = 0; index < OUTPUTS; index++) begin : g_entry
      localparam int LANE = step_lane(S, OUTPUTS, TERMS, index);
      localparam int LAST = step_last_cycle(S, OUTPUTS, TERMS, index);

      logic signed [WIDTH_RESULT-1:0] entry;

      always_ff @(posedge bank_clock[LAST]) begin
        entry <= lane_sum[LANE][WIDTH_RESULT-1:0];
      end

      assign result[index] = entry;
    end
  end else begin : g_no_bank
    for (genvar index = 0; index < OUTPUTS; index++) begin : g_entry
      assign result[index] = '0;
    end
  end

endmodule
