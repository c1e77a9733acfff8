// Guided-filter solver: from the moment sums of one window to a and b'.
// Five multiplier steps (covariance, cofactors, determinant and numerators,
// coefficients, offset) and a reciprocal pipeline follow the arithmetic of the
// specification; each step shares its multipliers over the cycles of a slot.
// Values that outlive a slot move through holds that load once a slot, so the
// solver takes one window a slot and returns it solver_slots(S) slots later.
module mar_solver
  import mar_pkg::*;
#(
  parameter int SOLVE_CYCLES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_enable,
  input  logic                     run,
  input  logic [SOLVE_CYCLES-1:0]  phase,
  input  logic                     in_valid,
  input  logic [11:0]              in_sum_r,
  input  logic [11:0]              in_sum_g,
  input  logic [11:0]              in_sum_b,
  input  logic [11:0]              in_sum_p,
  input  logic [19:0]              in_sum_rr,
  input  logic [19:0]              in_sum_rg,
  input  logic [19:0]              in_sum_rb,
  input  logic [19:0]              in_sum_gg,
  input  logic [19:0]              in_sum_gb,
  input  logic [19:0]              in_sum_bb,
  input  logic [19:0]              in_sum_rp,
  input  logic [19:0]              in_sum_gp,
  input  logic [19:0]              in_sum_bp,
  input  logic [15:0]              epsilon,
  output logic                     out_valid,
  output logic signed [15:0]       out_a_r,
  output logic signed [15:0]       out_a_g,
  output logic signed [15:0]       out_a_b,
  output logic signed [15:0]       out_b
);

  localparam int S = SOLVE_CYCLES;
  localparam int SLOTS = solver_slots(S);
  localparam int LATENCY = SOLVER_MUL_LATENCY;

  // Schedule, in edges from the one that takes the sums
  localparam int COFACTOR_EDGE = solver_cofactor_edge(S);
  localparam int PRODUCT_EDGE = solver_product_edge(S);
  localparam int PRODUCT_DONE = PRODUCT_EDGE + solver_step_edges(S);
  localparam int RECIPROCAL_EDGE = solver_reciprocal_edge(S);
  localparam int COEFFICIENT_EDGE = solver_coefficient_edge(S);
  localparam int OFFSET_EDGE = solver_offset_edge(S);
  localparam int RESULT_EDGE = solver_result_edge(S);
  localparam int OUTPUT_EDGE = (SLOTS - 1) * S;

  localparam int SUMS_STAGES = hold_stage(S, 0, OFFSET_EDGE);
  localparam int CARRY_STAGES = hold_stage(S, COFACTOR_EDGE, PRODUCT_EDGE);
  localparam int SCALE_EDGE = COEFFICIENT_EDGE + LATENCY + 1;
  localparam int MANTISSA_EDGE = RECIPROCAL_EDGE + 1;
  localparam int FIRST_STEP_EDGE = RECIPROCAL_EDGE + LATENCY + 3;
  localparam int SECOND_ERROR_EDGE = RECIPROCAL_EDGE + 2 * LATENCY + 3;
  localparam int SECOND_STEP_EDGE = RECIPROCAL_EDGE + 3 * LATENCY + 4;

  localparam int EXPONENT_STAGES = hold_stage(S, RECIPROCAL_EDGE, SCALE_EDGE);
  localparam int MANTISSA_STAGES = hold_stage(S, MANTISSA_EDGE, SECOND_ERROR_EDGE);
  localparam int RECIPROCAL_STAGES = hold_stage(S, SECOND_ERROR_EDGE, SECOND_STEP_EDGE);
  localparam int NUMERATOR_STAGES = hold_stage(S, PRODUCT_DONE, COEFFICIENT_EDGE);
  localparam int ALPHA_STAGES = hold_stage(S, OFFSET_EDGE, OUTPUT_EDGE);

  function automatic logic [5:0] bit_length(logic [49:0] value);
    bit_length = '0;
    for (int position = 0; position < 50; position++) begin
      if (value[position]) begin
        bit_length = 6'(position + 1);
      end
    end
  endfunction

  function automatic logic signed [15:0] sat16(logic signed [49:0] value);
    if (value > 50'sd32767) begin
      return 16'sd32767;
    end
    if (value < -50'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Number of ones in a code whose ones sit at the bottom
  function automatic logic [4:0] thermometer_count(logic [23:0] code);
    thermometer_count = '0;
    for (int position = 0; position < 24; position++) begin
      if (code[position] && (position == 23 || !code[position+1])) begin
        thermometer_count = thermometer_count | 5'(position + 1);
      end
    end
  endfunction

  // Run clock; it also runs during reset so that control registers clear
  logic clk_run;

  mar_clock_gate u_run_gate (
    .clk     (clk),
    .enable  (run | rst),
    .test_se (scan_enable),
    .gclk    (clk_run)
  );

  // Input sums
  logic [47:0] sums_hold [SUMS_STAGES];
  logic [195:0] squares_hold [1];
  logic [11:0] sum_r;
  logic [11:0] sum_g;
  logic [11:0] sum_b;
  logic [11:0] sum_p;
  logic [19:0] sum_rr;
  logic [19:0] sum_rg;
  logic [19:0] sum_rb;
  logic [19:0] sum_gg;
  logic [19:0] sum_gb;
  logic [19:0] sum_bb;
  logic [19:0] sum_rp;
  logic [19:0] sum_gp;
  logic [19:0] sum_bp;
  logic [15:0] epsilon_taken;

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (0),
    .WIDTH        (48),
    .STAGES       (SUMS_STAGES)
  ) u_sums_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({in_sum_r, in_sum_g, in_sum_b, in_sum_p}),
    .q           (sums_hold)
  );

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (0),
    .WIDTH        (196),
    .STAGES       (1)
  ) u_squares_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({in_sum_rr, in_sum_rg, in_sum_rb, in_sum_gg, in_sum_gb, in_sum_bb,
                   in_sum_rp, in_sum_gp, in_sum_bp, epsilon}),
    .q           (squares_hold)
  );

  assign {sum_r, sum_g, sum_b, sum_p} = sums_hold[0];
  assign {sum_rr, sum_rg, sum_rb, sum_gg, sum_gb, sum_bb, sum_rp, sum_gp, sum_bp, epsilon_taken} = squares_hold[0];

  // Step 1, covariance: C00 C11 C22 C01 C02 C12 v0 v1 v2
  logic signed [12:0] covariance_a [9];
  logic signed [12:0] covariance_b [9];
  logic signed [23:0] covariance_bias [9];
  logic signed [23:0] covariance_sum [9];
  logic [S-1:0] covariance_phase;
  logic signed [23:0] covariance [9];
  logic [23:0] epsilon_scaled;

  assign covariance_a = '{13'(sum_r), 13'(sum_g), 13'(sum_b), 13'(sum_r), 13'(sum_r),
                          13'(sum_g), 13'(sum_r), 13'(sum_g), 13'(sum_b)};
  assign covariance_b = '{13'(sum_r), 13'(sum_g), 13'(sum_b), 13'(sum_g), 13'(sum_b),
                          13'(sum_b), 13'(sum_p), 13'(sum_p), 13'(sum_p)};

  assign epsilon_scaled = 24'(epsilon_taken) * 24'd81;
  assign covariance_bias[0] = 24'(sum_rr) * 24'd9 + epsilon_scaled;
  assign covariance_bias[1] = 24'(sum_gg) * 24'd9 + epsilon_scaled;
  assign covariance_bias[2] = 24'(sum_bb) * 24'd9 + epsilon_scaled;
  assign covariance_bias[3] = 24'(sum_rg) * 24'd9;
  assign covariance_bias[4] = 24'(sum_rb) * 24'd9;
  assign covariance_bias[5] = 24'(sum_gb) * 24'd9;
  assign covariance_bias[6] = 24'(sum_rp) * 24'd9;
  assign covariance_bias[7] = 24'(sum_gp) * 24'd9;
  assign covariance_bias[8] = 24'(sum_bp) * 24'd9;

  mar_solver_step #(
    .SOLVE_CYCLES (S),
    .LOAD         (0),
    .OUTPUTS      (9),
    .TERMS        (1),
    .WIDTH_A      (13),
    .WIDTH_B      (13),
    .WIDTH_SUM    (24),
    .WIDTH_RESULT (24),
    .SUBTRACT     (9'h1ff),
    .BIAS         (1'b1),
    .BANK         (1'b1)
  ) u_covariance (
    .clk         (clk),
    .clk_run     (clk_run),
    .rst         (rst),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .operand_a   (covariance_a),
    .operand_b   (covariance_b),
    .bias        (covariance_bias),
    .lane_sum    (covariance_sum),
    .lane_phase  (covariance_phase),
    .result      (covariance)
  );

  // Step 2 bank; C00, C01, C02 and v also wait for step 4
  logic [71:0] cofactor_bank [1];
  logic [137:0] carry_hold [CARRY_STAGES];
  logic signed [23:0] c00;
  logic signed [23:0] c11;
  logic signed [23:0] c22;
  logic signed [23:0] c01;
  logic signed [23:0] c02;
  logic signed [23:0] c12;

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (COFACTOR_EDGE % S),
    .WIDTH        (72),
    .STAGES       (1)
  ) u_cofactor_bank (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({covariance[1], covariance[2], covariance[5]}),
    .q           (cofactor_bank)
  );

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (COFACTOR_EDGE % S),
    .WIDTH        (138),
    .STAGES       (CARRY_STAGES)
  ) u_carry_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({covariance[0], covariance[3], covariance[4],
                   covariance[6][21:0], covariance[7][21:0], covariance[8][21:0]}),
    .q           (carry_hold)
  );

  assign {c11, c22, c12} = cofactor_bank[0];
  assign c00 = carry_hold[0][137:114];
  assign c01 = carry_hold[0][113:90];
  assign c02 = carry_hold[0][89:66];

  // Step 2, cofactors: A00 A11 A22 A01 A02 A12, each a difference of two products
  logic signed [23:0] cofactor_a [12];
  logic signed [23:0] cofactor_b [12];
  logic signed [47:0] cofactor_bias [6];
  logic signed [47:0] cofactor_sum [6];
  logic [S-1:0] cofactor_phase;
  logic signed [46:0] cofactor [6];

  assign cofactor_a = '{c11, c12, c00, c02, c00, c01, c02, c01, c01, c02, c01, c00};
  assign cofactor_b = '{c22, c12, c22, c02, c11, c01, c12, c22, c12, c11, c02, c12};
  assign cofactor_bias = '{default: '0};

  mar_solver_step #(
    .SOLVE_CYCLES (S),
    .LOAD         (COFACTOR_EDGE % S),
    .OUTPUTS      (6),
    .TERMS        (2),
    .WIDTH_A      (24),
    .WIDTH_B      (24),
    .WIDTH_SUM    (48),
    .PARTS        (3),
    .WIDTH_RESULT (47),
    .SUBTRACT     (12'haaa),
    .BIAS         (1'b0),
    .BANK         (1'b1)
  ) u_cofactor (
    .clk         (clk),
    .clk_run     (clk_run),
    .rst         (rst),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .operand_a   (cofactor_a),
    .operand_b   (cofactor_b),
    .bias        (cofactor_bias),
    .lane_sum    (cofactor_sum),
    .lane_phase  (cofactor_phase),
    .result      (cofactor)
  );

  // Step 3, normalization. The diagonal cofactors are positive, so the
  // leading one of their OR is that of the largest; a thermometer code of it
  // gathers as they finish and is complete when the bank is. The shift is
  // counted from the next code and registered beside it, so that the product
  // bank sees a shift straight from a register.
  logic [23:0] diagonal_high;
  logic [23:0] diagonal_next;
  logic [4:0] cofactor_shift;
  logic signed [23:0] scaled [6];

  logic [23:0] diagonal_level [3];

  for (genvar index = 0; index < 3; index++) begin : g_diagonal
    localparam int LANE = step_lane(S, 6, 2, index);
    localparam int LAST = step_last_cycle(S, 6, 2, index);

    logic [23:0] level;

    for (genvar position = 0; position < 24; position++) begin : g_level
      assign level[position] = |cofactor_sum[LANE][46:23+position];
    end

    assign diagonal_level[index] = level & {24{cofactor_phase[LAST]}};
  end

  assign diagonal_next = (cofactor_phase[0] ? '0 : diagonal_high) | diagonal_level[0] | diagonal_level[1] | diagonal_level[2];

  always_ff @(posedge clk_run) begin
    diagonal_high <= diagonal_next;
    cofactor_shift <= thermometer_count(diagonal_next);
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      scaled[index] = 24'(cofactor[index] >>> cofactor_shift);
    end
  end

  // Step 4 bank
  logic [281:0] product_bank [1];
  logic signed [23:0] scaled_bank [6];
  logic signed [23:0] c00_bank;
  logic signed [23:0] c01_bank;
  logic signed [23:0] c02_bank;
  logic signed [21:0] v0_bank;
  logic signed [21:0] v1_bank;
  logic signed [21:0] v2_bank;

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (PRODUCT_EDGE % S),
    .WIDTH        (282),
    .STAGES       (1)
  ) u_product_bank (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({scaled[0], scaled[1], scaled[2], scaled[3], scaled[4], scaled[5], carry_hold[CARRY_STAGES-1]}),
    .q           (product_bank)
  );

  assign {scaled_bank[0], scaled_bank[1], scaled_bank[2], scaled_bank[3], scaled_bank[4], scaled_bank[5],
          c00_bank, c01_bank, c02_bank, v0_bank, v1_bank, v2_bank} = product_bank[0];

  // Step 4, determinant and numerators: det' n0 n1 n2
  logic signed [23:0] product_a [12];
  logic signed [23:0] product_b [12];
  logic signed [49:0] product_bias [4];
  logic signed [49:0] product_sum [4];
  logic [S-1:0] product_phase;
  logic signed [49:0] product [4];

  // A' in the bank: 0 A'00, 1 A'11, 2 A'22, 3 A'01, 4 A'02, 5 A'12
  assign product_a = '{scaled_bank[0], scaled_bank[3], scaled_bank[4], scaled_bank[0], scaled_bank[3], scaled_bank[4],
                       scaled_bank[3], scaled_bank[1], scaled_bank[5], scaled_bank[4], scaled_bank[5], scaled_bank[2]};
  assign product_b = '{c00_bank, c01_bank, c02_bank,
                       24'(v0_bank), 24'(v1_bank), 24'(v2_bank),
                       24'(v0_bank), 24'(v1_bank), 24'(v2_bank),
                       24'(v0_bank), 24'(v1_bank), 24'(v2_bank)};
  assign product_bias = '{default: '0};

  mar_solver_step #(
    .SOLVE_CYCLES (S),
    .LOAD         (PRODUCT_EDGE % S),
    .OUTPUTS      (4),
    .TERMS        (3),
    .WIDTH_A      (24),
    .WIDTH_B      (24),
    .WIDTH_SUM    (50),
    .PARTS        (3),
    .WIDTH_RESULT (50),
    .SUBTRACT     (12'h000),
    .BIAS         (1'b0),
    .BANK         (1'b1)
  ) u_product (
    .clk         (clk),
    .clk_run     (clk_run),
    .rst         (rst),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .operand_a   (product_a),
    .operand_b   (product_b),
    .bias        (product_bias),
    .lane_sum    (product_sum),
    .lane_phase  (product_phase),
    .result      (product)
  );

  // Step 5, reciprocal of det'. The exponent is taken from the lane while
  // the bank loads, so it is ready for the numerator shift in the cycle in
  // which all numerators are banked.
  logic signed [49:0] determinant_sum;
  logic determinant_positive;
  logic [5:0] determinant_length;
  logic [6:0] exponent_hold [EXPONENT_STAGES];
  logic [73:0] determinant_wide;
  logic [23:0] mantissa;
  logic [8:0] seed;
  logic [32:0] mantissa_hold [MANTISSA_STAGES];
  logic signed [34:0] first_product;
  logic signed [17:0] first_error;
  logic signed [27:0] second_product;
  logic [15:0] first_reciprocal;
  logic [15:0] reciprocal_hold [RECIPROCAL_STAGES];
  logic signed [41:0] third_product;
  logic signed [25:0] second_error;
  logic signed [42:0] fourth_product;
  logic [23:0] reciprocal;

  assign determinant_sum = product_sum[step_lane(S, 4, 3, 0)];
  assign determinant_positive = determinant_sum > 0;
  assign determinant_length = determinant_positive ? bit_length(determinant_sum) : 6'd1;

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (RECIPROCAL_EDGE % S),
    .WIDTH        (7),
    .STAGES       (EXPONENT_STAGES)
  ) u_exponent_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({determinant_positive, determinant_length}),
    .q           (exponent_hold)
  );

  // Mantissa in [2^23, 2^24) and seed
  assign determinant_wide = {product[0], 24'd0} >> exponent_hold[0][5:0];
  assign mantissa = determinant_wide[23:0];
  assign seed = solver_seed(mantissa[22:17]);

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (MANTISSA_EDGE % S),
    .WIDTH        (33),
    .STAGES       (MANTISSA_STAGES)
  ) u_mantissa_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({mantissa, seed}),
    .q           (mantissa_hold)
  );

  // First step: d1 = (2^33 - md r0) >> 16, r1 = (r0 d1) >> 9
  mar_mul #(
    .WIDTH_A     (25),
    .WIDTH_B     (10),
    .PARTS       (2),
    .LATENCY     (LATENCY)
  ) u_first_error (
    .clk     (clk_run),
    .a       ({1'b0, mantissa_hold[0][32:9]}),
    .b       ({1'b0, mantissa_hold[0][8:0]}),
    .product (first_product)
  );

  always_ff @(posedge clk_run) begin
    first_error <= 18'((35'sh200000000 - first_product) >>> 16);
  end

  mar_mul #(
    .WIDTH_A     (10),
    .WIDTH_B     (18),
    .PARTS       (2),
    .LATENCY     (LATENCY)
  ) u_first_step (
    .clk     (clk_run),
    .a       ({1'b0, mantissa_hold[hold_stage(S, MANTISSA_EDGE, FIRST_STEP_EDGE) - 1][8:0]}),
    .b       (first_error),
    .product (second_product)
  );

  assign first_reciprocal = second_product[24:9];

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (SECOND_ERROR_EDGE % S),
    .WIDTH        (16),
    .STAGES       (RECIPROCAL_STAGES)
  ) u_reciprocal_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           (first_reciprocal),
    .q           (reciprocal_hold)
  );

  // Second step: d2 = (2^40 - md r1) >> 15, r2 = (r1 d2) >> 16
  mar_mul #(
    .WIDTH_A     (25),
    .WIDTH_B     (17),
    .PARTS       (2),
    .LATENCY     (LATENCY)
  ) u_second_error (
    .clk     (clk_run),
    .a       ({1'b0, mantissa_hold[MANTISSA_STAGES-1][32:9]}),
    .b       ({1'b0, first_reciprocal}),
    .product (third_product)
  );

  always_ff @(posedge clk_run) begin
    second_error <= 26'((42'sh10000000000 - third_product) >>> 15);
  end

  mar_mul #(
    .WIDTH_A     (17),
    .WIDTH_B     (26),
    .PARTS       (2),
    .LATENCY     (LATENCY)
  ) u_second_step (
    .clk     (clk_run),
    .a       ({1'b0, reciprocal_hold[RECIPROCAL_STAGES-1]}),
    .b       (second_error),
    .product (fourth_product)
  );

  always_comb begin
    if (!exponent_hold[hold_stage(S, RECIPROCAL_EDGE, COEFFICIENT_EDGE) - 1][6]) begin
      reciprocal = 24'hffffff;
    end else if (fourth_product[42:16] > 27'hffffff) begin
      reciprocal = 24'hffffff;
    end else begin
      reciprocal = fourth_product[39:16];
    end
  end

  // Numerators shifted and clamped to 24 bits once all are banked. Each
  // numerator has its own copy of the shift, max(length - 19, 0), taken from
  // the lane with the exponent, so that the shifters start at a register. A
  // numerator fits when the bits it drops above bit 23 are all sign bits.
  logic [4:0] numerator_length;
  logic signed [23:0] numerator [3];
  logic [71:0] numerator_hold [NUMERATOR_STAGES];

  assign numerator_length = determinant_positive ? 5'(bit_length(50'(determinant_sum[48:19]))) : 5'd0;

  for (genvar index = 0; index < 3; index++) begin : g_numerator
    logic [4:0] shift_hold [hold_stage(S, RECIPROCAL_EDGE, PRODUCT_DONE)];
    logic [4:0] shift;
    logic signed [49:0] value;
    logic signed [49:0] shifted;
    logic [31:0] fits;
    logic fit;

    mar_solver_hold #(
      .SOLVE_CYCLES (S),
      .LOAD         (RECIPROCAL_EDGE % S),
      .WIDTH        (5),
      .STAGES       (hold_stage(S, RECIPROCAL_EDGE, PRODUCT_DONE))
    ) u_shift_hold (
      .clk         (clk),
      .run         (run),
      .scan_enable (scan_enable),
      .phase       (phase),
      .d           (numerator_length),
      .q           (shift_hold)
    );

    assign shift = shift_hold[hold_stage(S, RECIPROCAL_EDGE, PRODUCT_DONE) - 1];
    assign value = product[index + 1];
    assign shifted = value >>> shift;

    for (genvar drop = 0; drop < 32; drop++) begin : g_fits
      if (drop < 27) begin : g_drop
        assign fits[drop] = (&value[49:23+drop]) | ~(|value[49:23+drop]);
      end else begin : g_none
        assign fits[drop] = 1'b1;
      end
    end

    assign fit = fits[shift];
    assign numerator[index] = fit ? shifted[23:0] : (value[49] ? 24'h800000 : 24'h7fffff);
  end

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (PRODUCT_DONE % S),
    .WIDTH        (72),
    .STAGES       (NUMERATOR_STAGES)
  ) u_numerator_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({numerator[0], numerator[1], numerator[2]}),
    .q           (numerator_hold)
  );

  // Step 6 bank
  logic [101:0] coefficient_bank [1];
  logic signed [23:0] n0;
  logic signed [23:0] n1;
  logic signed [23:0] n2;
  logic [23:0] reciprocal_bank;
  logic [5:0] coefficient_exponent;
  logic [4:0] coefficient_scale;

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (COEFFICIENT_EDGE % S),
    .WIDTH        (102),
    .STAGES       (1)
  ) u_coefficient_bank (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({numerator_hold[NUMERATOR_STAGES-1], reciprocal,
                   exponent_hold[hold_stage(S, RECIPROCAL_EDGE, COEFFICIENT_EDGE) - 1][5:0]}),
    .q           (coefficient_bank)
  );

  assign {n0, n1, n2, reciprocal_bank, coefficient_exponent} = coefficient_bank[0];
  assign coefficient_scale = (coefficient_exponent > 6'd19) ? 5'd31 : 5'(coefficient_exponent + 6'd12);

  // Step 6, coefficients: a_i = sat16((n'_i r2 + 2^(k-1)) >> k)
  logic signed [23:0] coefficient_a [3];
  logic signed [24:0] coefficient_b [3];
  logic signed [49:0] coefficient_bias [3];
  logic signed [49:0] coefficient_sum [3];
  logic [S-1:0] coefficient_phase;
  logic signed [49:0] coefficient_unused [3];
  logic signed [49:0] rounding;

  assign rounding = 50'sd1 <<< (coefficient_scale - 5'd1);
  assign coefficient_a = '{n0, n1, n2};
  assign coefficient_b = '{default: {1'b0, reciprocal_bank}};
  assign coefficient_bias = '{default: rounding};

  mar_solver_step #(
    .SOLVE_CYCLES (S),
    .LOAD         (COEFFICIENT_EDGE % S),
    .OUTPUTS      (3),
    .TERMS        (1),
    .WIDTH_A      (24),
    .WIDTH_B      (25),
    .WIDTH_SUM    (50),
    .PARTS        (3),
    .WIDTH_RESULT (50),
    .SUBTRACT     (3'b000),
    .BIAS         (1'b1),
    .BANK         (1'b0)
  ) u_coefficient (
    .clk         (clk),
    .clk_run     (clk_run),
    .rst         (rst),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .operand_a   (coefficient_a),
    .operand_b   (coefficient_b),
    .bias        (coefficient_bias),
    .lane_sum    (coefficient_sum),
    .lane_phase  (coefficient_phase),
    .result      (coefficient_unused)
  );

  // Coefficients rounded and banked as each lane finishes
  logic [5:0] scale_hold [1];
  logic [4:0] coefficient_round;
  logic [S-1:0] coefficient_clock;
  logic signed [15:0] coefficient [3];

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (SCALE_EDGE % S),
    .WIDTH        (6),
    .STAGES       (1)
  ) u_scale_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           (exponent_hold[EXPONENT_STAGES-1][5:0]),
    .q           (scale_hold)
  );

  assign coefficient_round = (scale_hold[0] > 6'd19) ? 5'd31 : 5'(scale_hold[0] + 6'd12);

  for (genvar cycle = 0; cycle < S; cycle++) begin : g_coefficient_gate
    if (step_cycle_ends(S, 3, 1, cycle)) begin : g_used
      mar_clock_gate u_gate (
        .clk     (clk),
        .enable  (run & coefficient_phase[cycle]),
        .test_se (scan_enable),
        .gclk    (coefficient_clock[cycle])
      );
    end else begin : g_idle
      assign coefficient_clock[cycle] = 1'b0;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_coefficient
    localparam int LANE = step_lane(S, 3, 1, index);
    localparam int LAST = step_last_cycle(S, 3, 1, index);

    logic signed [15:0] entry;

    always_ff @(posedge coefficient_clock[LAST]) begin
      entry <= sat16(coefficient_sum[LANE] >>> coefficient_round);
    end

    assign coefficient[index] = entry;
  end

  // Step 7 bank
  logic [50:0] offset_bank [1];
  logic [47:0] alpha_hold [ALPHA_STAGES];
  logic [11:0] offset_r;
  logic [11:0] offset_g;
  logic [11:0] offset_b;
  logic [11:0] offset_p;
  logic signed [12:0] centred_r;
  logic signed [12:0] centred_g;
  logic signed [12:0] centred_b;
  logic [11:0] mask_sum;

  assign {offset_r, offset_g, offset_b, offset_p} = sums_hold[SUMS_STAGES-1];

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (OFFSET_EDGE % S),
    .WIDTH        (51),
    .STAGES       (1)
  ) u_offset_bank (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({13'(offset_r) - 13'd1152, 13'(offset_g) - 13'd1152, 13'(offset_b) - 13'd1152, offset_p}),
    .q           (offset_bank)
  );

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (OFFSET_EDGE % S),
    .WIDTH        (48),
    .STAGES       (ALPHA_STAGES)
  ) u_alpha_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           ({coefficient[0], coefficient[1], coefficient[2]}),
    .q           (alpha_hold)
  );

  assign {centred_r, centred_g, centred_b, mask_sum} = offset_bank[0];

  // Step 7, offset: X + 2304 = (S_p + 1) 2^11 + 256 - sum_i a_i (S_i - 1152)
  logic signed [15:0] offset_a [3];
  logic signed [12:0] offset_b_operand [3];
  logic signed [29:0] offset_bias [1];
  logic signed [29:0] offset_sum [1];
  logic [S-1:0] offset_phase;
  logic signed [29:0] offset_unused [1];
  logic signed [15:0] a_r;
  logic signed [15:0] a_g;
  logic signed [15:0] a_b;

  assign {a_r, a_g, a_b} = alpha_hold[0];
  assign offset_a = '{a_r, a_g, a_b};
  assign offset_b_operand = '{centred_r, centred_g, centred_b};
  assign offset_bias[0] = {6'd0, 13'(mask_sum) + 13'd1, 11'h100};

  mar_solver_step #(
    .SOLVE_CYCLES (S),
    .LOAD         (OFFSET_EDGE % S),
    .OUTPUTS      (1),
    .TERMS        (3),
    .WIDTH_A      (16),
    .WIDTH_B      (13),
    .WIDTH_SUM    (30),
    .WIDTH_RESULT (30),
    .SUBTRACT     (3'b111),
    .BIAS         (1'b1),
    .BANK         (1'b0)
  ) u_offset (
    .clk         (clk),
    .clk_run     (clk_run),
    .rst         (rst),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .operand_a   (offset_a),
    .operand_b   (offset_b_operand),
    .bias        (offset_bias),
    .lane_sum    (offset_sum),
    .lane_phase  (offset_phase),
    .result      (offset_unused)
  );

  // b' = sat16(((X + 2304) 3641) >> 24)
  logic signed [42:0] offset_scaled;
  logic signed [15:0] offset;
  logic [15:0] offset_hold [1];

  mar_mul #(
    .WIDTH_A     (30),
    .WIDTH_B     (13),
    .PARTS       (2),
    .LATENCY     (LATENCY)
  ) u_offset_scale (
    .clk     (clk_run),
    .a       (offset_sum[0]),
    .b       (13'sd3641),
    .product (offset_scaled)
  );

  assign offset = sat16(50'(offset_scaled >>> 24));

  mar_solver_hold #(
    .SOLVE_CYCLES (S),
    .LOAD         (RESULT_EDGE % S),
    .WIDTH        (16),
    .STAGES       (1)
  ) u_offset_hold (
    .clk         (clk),
    .run         (run),
    .scan_enable (scan_enable),
    .phase       (phase),
    .d           (offset),
    .q           (offset_hold)
  );

  // Outputs and valid, loaded in the first cycle of a slot
  logic output_clock;
  logic valid_clock;
  logic [SLOTS-1:0] valid;

  mar_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (run & phase[0]),
    .test_se (scan_enable),
    .gclk    (output_clock)
  );

  mar_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  ((run & phase[0]) | rst),
    .test_se (scan_enable),
    .gclk    (valid_clock)
  );

  always_ff @(posedge output_clock) begin
    {out_a_r, out_a_g, out_a_b} <= alpha_hold[ALPHA_STAGES-1];
    out_b <= offset_hold[0];
  end

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[SLOTS-2:0], in_valid};
    end
  end

  assign out_valid = valid[SLOTS-1];

endmodule
