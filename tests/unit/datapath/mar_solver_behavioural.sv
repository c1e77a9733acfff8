// Behavioural model of the solver for debugging the datapath: the arithmetic of the
// specification (section Arithmetic, steps 1 to 7) with the latency of the solver
// RTL solver: results load at edge (solver_slots - 1) S after the sums are taken.
module mar_solver_behavioural #(
  parameter int SOLVE_CYCLES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_enable,
  input  logic                    run,
  input  logic [SOLVE_CYCLES-1:0] phase,
  input  logic                    in_valid,
  input  logic [11:0]             in_sum_r,
  input  logic [11:0]             in_sum_g,
  input  logic [11:0]             in_sum_b,
  input  logic [11:0]             in_sum_p,
  input  logic [19:0]             in_sum_rr,
  input  logic [19:0]             in_sum_rg,
  input  logic [19:0]             in_sum_rb,
  input  logic [19:0]             in_sum_gg,
  input  logic [19:0]             in_sum_gb,
  input  logic [19:0]             in_sum_bb,
  input  logic [19:0]             in_sum_rp,
  input  logic [19:0]             in_sum_gp,
  input  logic [19:0]             in_sum_bp,
  input  logic [15:0]             epsilon,
  output logic                    out_valid,
  output logic signed [15:0]      out_a_r,
  output logic signed [15:0]      out_a_g,
  output logic signed [15:0]      out_a_b,
  output logic signed [15:0]      out_b
);

  localparam int SLOTS = mar_pkg::solver_slots(SOLVE_CYCLES);

  logic [64:0] pipe [SLOTS];

  function automatic longint bitlen(longint value);
    longint n;
    n = 0;
    while (value > 0) begin
      value = value >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic longint clamp_signed(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic logic [63:0] solve_window(longint s [13], longint eps);
    longint c [3][3];
    longint v [3];
    longint si [3];
    longint sij [3][3];
    longint sip [3];
    longint adj [3][3];
    longint largest, shift_a, det, r0, d1, r1, d2, r2, e, md, shift_n, k, n_short, x;
    longint numer [3];
    longint a [3];
    longint b;
    logic [63:0] packed_out;
    si = '{s[0], s[1], s[2]};
    sij = '{'{s[4], s[5], s[6]}, '{s[5], s[7], s[8]}, '{s[6], s[8], s[9]}};
    sip = '{s[10], s[11], s[12]};
    for (int i = 0; i < 3; i++) begin
      for (int jj = 0; jj < 3; jj++) begin
        c[i][jj] = 9 * sij[i][jj] - si[i] * si[jj] + ((i == jj) ? 81 * eps : 0);
      end
      v[i] = 9 * sip[i] - si[i] * s[3];
    end
    adj[0][0] = c[1][1] * c[2][2] - c[1][2] * c[1][2];
    adj[1][1] = c[0][0] * c[2][2] - c[0][2] * c[0][2];
    adj[2][2] = c[0][0] * c[1][1] - c[0][1] * c[0][1];
    adj[0][1] = c[0][2] * c[1][2] - c[0][1] * c[2][2];
    adj[0][2] = c[0][1] * c[1][2] - c[0][2] * c[1][1];
    adj[1][2] = c[0][1] * c[0][2] - c[0][0] * c[1][2];
    adj[1][0] = adj[0][1];
    adj[2][0] = adj[0][2];
    adj[2][1] = adj[1][2];
    largest = adj[0][0];
    if (adj[1][1] > largest) begin
      largest = adj[1][1];
    end
    if (adj[2][2] > largest) begin
      largest = adj[2][2];
    end
    shift_a = bitlen(largest) - 23;
    if (shift_a < 0) begin
      shift_a = 0;
    end
    for (int i = 0; i < 3; i++) begin
      for (int jj = 0; jj < 3; jj++) begin
        adj[i][jj] = adj[i][jj] >>> shift_a;
      end
    end
    det = c[0][0] * adj[0][0] + c[0][1] * adj[0][1] + c[0][2] * adj[0][2];
    for (int i = 0; i < 3; i++) begin
      numer[i] = adj[i][0] * v[0] + adj[i][1] * v[1] + adj[i][2] * v[2];
    end
    if (det <= 0) begin
      r2 = (longint'(1) <<< 24) - 1;
      e = 1;
    end else begin
      e = bitlen(det);
      md = (e >= 24) ? (det >>> (e - 24)) : (det <<< (24 - e));
      r0 = longint'(mar_pkg::solver_seed(6'((md >>> 17) & 63)));
      d1 = ((longint'(1) <<< 33) - md * r0) >>> 16;
      r1 = (r0 * d1) >>> 9;
      d2 = ((longint'(1) <<< 40) - md * r1) >>> 15;
      r2 = (r1 * d2) >>> 16;
      if (r2 > (longint'(1) <<< 24) - 1) begin
        r2 = (longint'(1) <<< 24) - 1;
      end
    end
    shift_n = e - 19;
    if (shift_n < 0) begin
      shift_n = 0;
    end
    k = 12 + e - shift_n;
    for (int i = 0; i < 3; i++) begin
      n_short = clamp_signed(numer[i] >>> shift_n, 24);
      a[i] = clamp_signed((n_short * r2 + (longint'(1) <<< (k - 1))) >>> k, 16);
    end
    x = s[3] * 2048 - (a[0] * (si[0] - 1152) + a[1] * (si[1] - 1152) + a[2] * (si[2] - 1152));
    b = clamp_signed(((x + 2304) * 3641) >>> 24, 16);
    packed_out = {16'(a[0]), 16'(a[1]), 16'(a[2]), 16'(b)};
    return packed_out;
  endfunction

  always_ff @(posedge clk) begin
    if (run && phase[0]) begin
      longint sums [13];
      sums = '{longint'(in_sum_r), longint'(in_sum_g), longint'(in_sum_b), longint'(in_sum_p),
               longint'(in_sum_rr), longint'(in_sum_rg), longint'(in_sum_rb), longint'(in_sum_gg),
               longint'(in_sum_gb), longint'(in_sum_bb), longint'(in_sum_rp), longint'(in_sum_gp),
               longint'(in_sum_bp)};
      pipe[0] <= {in_valid, solve_window(sums, longint'(epsilon))};
      for (int i = 1; i < SLOTS; i++) begin
        pipe[i] <= pipe[i-1];
      end
    end
  end

  assign out_valid = pipe[SLOTS-1][64];
  assign out_a_r   = pipe[SLOTS-1][63:48];
  assign out_a_g   = pipe[SLOTS-1][47:32];
  assign out_a_b   = pipe[SLOTS-1][31:16];
  assign out_b     = pipe[SLOTS-1][15:0];

endmodule
