// Window sums for the solver, built from sliding column sums. Each slot the column bank
// brings the guide of rows c-3..c-1 at one column, and ceil(9 / S) dot-product units,
// each with three 8x8 multipliers, form the nine product sums of that column over the
// phases of the slot. Every column sum shifts into a bank that keeps the newest column
// and the sum of the two before it, and once all are in, the 13 window sums load
// together for the solver.
module mar_moment #(
  parameter int SOLVE_CYCLES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_enable,
  input  logic                    run,
  input  logic [SOLVE_CYCLES-1:0] phase,
  input  logic [SOLVE_CYCLES-1:0] phase_next,
  input  logic [31:0]             col_top,
  input  logic [31:0]             col_mid,
  input  logic [31:0]             col_bottom,
  input  logic                    col_first,
  input  logic                    col_valid,
  output logic [11:0]             sum_r,
  output logic [11:0]             sum_g,
  output logic [11:0]             sum_b,
  output logic [11:0]             sum_p,
  output logic [19:0]             sum_rr,
  output logic [19:0]             sum_rg,
  output logic [19:0]             sum_rb,
  output logic [19:0]             sum_gg,
  output logic [19:0]             sum_gb,
  output logic [19:0]             sum_bb,
  output logic [19:0]             sum_rp,
  output logic [19:0]             sum_gp,
  output logic [19:0]             sum_bp,
  output logic                    sum_valid
);

  localparam int S = SOLVE_CYCLES;
  localparam int UNITS = (9 + S - 1) / S;
  localparam int TAKE_PHASE = 3 % S;
  localparam int FIRST_PHASE = 4 % S;
  localparam int SUM_PHASE = 5 % S;

  // Products in the order rr, rg, rb, gg, gb, bb, rp, gp, bp; channels 0 R, 1 G, 2 B, 3 mask
  function automatic int first_channel(int product_index);
    case (product_index)
      0, 1, 2, 6: return 0;
      3, 4, 7: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int second_channel(int product_index);
    case (product_index)
      0: return 0;
      1, 3: return 1;
      2, 4, 5: return 2;
      default: return 3;
    endcase
  endfunction

  logic [31:0] column [3];
  logic [7:0]  channel [3][4];
  logic [15:0] product [UNITS][3];
  logic        first_q;
  logic        first_w;
  logic [39:0] linear_fresh;
  logic        valid_q;
  logic        valid_w;
  logic [10:0] linear_pair [4];
  logic [9:0]  linear_b [4];
  logic [9:0]  linear_c [4];
  logic [19:0] window [9];
  logic [11:0] linear_window [4];

  assign column[0] = col_top;
  assign column[1] = col_mid;
  assign column[2] = col_bottom;

  for (genvar row = 0; row < 3; row++) begin : g_channel
    for (genvar ch = 0; ch < 4; ch++) begin : g_byte
      assign channel[row][ch] = column[row][31-8*ch -: 8];
    end
  end

  // Shared multipliers. Unit u takes product k * UNITS + u: its operands load in cycle k
  // after the column, through a mux driven by the unit's own copy of the phase register.
  // The 8x8 product is two 8x4 products one cycle later and their sum the cycle after.
  // This pipeline runs on a clock gated by run, so a stall freezes every stage at once.
  logic run_clk;

  mar_clock_gate u_run_gate (
    .clk     (clk),
    .enable  (run),
    .test_se (scan_enable),
    .gclk    (run_clk)
  );

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [S-1:0] select;

    always_ff @(posedge clk) begin
      select <= phase_next;
    end

    for (genvar row = 0; row < 3; row++) begin : g_row
      logic [7:0]  operand_a;
      logic [7:0]  operand_b;
      logic [7:0]  operand_a_q;
      logic [7:0]  operand_b_q;
      logic [11:0] partial_low;
      logic [11:0] partial_high;

      always_comb begin
        operand_a = 8'd0;
        operand_b = 8'd0;
        for (int k = 0; k < S; k++) begin
          if (k * UNITS + unit < 9 && select[(2 + k) % S]) begin
            operand_a = operand_a | channel[row][first_channel(k * UNITS + unit)];
            operand_b = operand_b | channel[row][second_channel(k * UNITS + unit)];
          end
        end
      end

      always_ff @(posedge run_clk) begin
        operand_a_q  <= operand_a;
        operand_b_q  <= operand_b;
        partial_low  <= operand_a_q * operand_b_q[3:0];
        partial_high <= operand_a_q * operand_b_q[7:4];
        product[unit][row] <= 16'(partial_low) + (16'(partial_high) << 4);
      end
    end
  end

  // column take
  logic take_clk;

  mar_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (run & phase[TAKE_PHASE]),
    .test_se (scan_enable),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    first_q      <= col_first;
    linear_fresh <= {10'(channel[0][0]) + 10'(channel[1][0]) + 10'(channel[2][0]),
                     10'(channel[0][1]) + 10'(channel[1][1]) + 10'(channel[2][1]),
                     10'(channel[0][2]) + 10'(channel[1][2]) + 10'(channel[2][2]),
                     10'(channel[0][3]) + 10'(channel[1][3]) + 10'(channel[2][3])};
  end

  always_ff @(posedge clk) begin
    if (run && phase[FIRST_PHASE]) begin
      first_w <= first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      valid_w <= 1'b0;
    end else begin
      if (run && phase[TAKE_PHASE]) begin
        valid_q <= col_valid;
      end
      if (run && phase[SUM_PHASE]) begin
        valid_w <= valid_q;
      end
    end
  end

  // product column sums, each written three cycles after its operands
  for (genvar index = 0; index < 9; index++) begin : g_sum
    localparam int UNIT = index % UNITS;
    localparam int WRITE_PHASE = (5 + index / UNITS) % S;

    logic [17:0] fresh;
    logic        write_clk;
    logic [18:0] column_pair;
    logic [17:0] column_b;
    logic [17:0] column_c;

    assign fresh = 18'(product[UNIT][0]) + 18'(product[UNIT][1]) + 18'(product[UNIT][2]);

    mar_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (run & phase[WRITE_PHASE]),
      .test_se (scan_enable),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      column_pair <= first_w ? 19'(fresh) << 1 : 19'(column_b) + 19'(column_c);
      column_b    <= first_w ? fresh : column_c;
      column_c    <= fresh;
    end

    assign window[index] = 20'(column_pair) + 20'(column_c);
  end

  // sum phase
  logic sum_clk;

  mar_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (run & phase[SUM_PHASE]),
    .test_se (scan_enable),
    .gclk    (sum_clk)
  );

  // plain column sums
  for (genvar ch = 0; ch < 4; ch++) begin : g_linear
    logic [9:0] fresh;

    assign fresh = linear_fresh[30-10*ch +: 10];

    always_ff @(posedge sum_clk) begin
      linear_pair[ch] <= first_w ? 11'(fresh) << 1 : 11'(linear_b[ch]) + 11'(linear_c[ch]);
      linear_b[ch]    <= first_w ? fresh : linear_c[ch];
      linear_c[ch]    <= fresh;
    end

    assign linear_window[ch] = 12'(linear_pair[ch]) + 12'(linear_c[ch]);
  end

  // The window loads in the same cycle as the next column's first sums, so it still
  // sees the complete previous column.
  always_ff @(posedge sum_clk) begin
    sum_r  <= linear_window[0];
    sum_g  <= linear_window[1];
    sum_b  <= linear_window[2];
    sum_p  <= linear_window[3];
    sum_rr <= window[0];
    sum_rg <= window[1];
    sum_rb <= window[2];
    sum_gg <= window[3];
    sum_gb <= window[4];
    sum_bb <= window[5];
    sum_rp <= window[6];
    sum_gp <= window[7];
    sum_bp <= window[8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (run && phase[SUM_PHASE]) begin
      sum_valid <= valid_w;
    end
  end

endmodule
