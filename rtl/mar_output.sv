// Output side of the datapath: the coefficient line buffers, the 3x3 sums of a and b'
// as sliding column sums, alpha, the blend, and the output FIFO behind the stream
// master. Each slot takes the solver's a and b' of row c-2 at one column, adds the two
// stored rows c-4 and c-3, and writes the new row over row c-4. The slot counters here
// run LAG_SLOTS slots behind the slot engine, so that they name the pixel whose
// coefficients arrive; its guide pixel and band flags reach it through a delay line.
// Each group of registers that loads in one phase of the slot runs on its own gated clock.
module mar_output #(
  parameter int SOLVE_CYCLES = 4,
  parameter int LAG_SLOTS = 14,
  parameter int LINE_PIXELS = 1024,
  parameter int LANES = LINE_PIXELS / 512
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_enable,
  input  logic                    port_block,
  input  logic                    run,
  input  logic [SOLVE_CYCLES-1:0] phase,
  input  logic                    frame_first,
  input  logic [$clog2(LINE_PIXELS):0] frame_width,
  input  logic [10:0]             frame_height,
  input  logic [6:0]              alpha_core,
  input  logic                    bypass,
  input  logic                    bist_active,
  // guide pixel at row c-3 and band flags
  input  logic [31:0]             pixel_in,
  input  logic                    band_in,
  input  logic                    edge_in,
  // solver
  input  logic signed [15:0]      a_r,
  input  logic signed [15:0]      a_g,
  input  logic signed [15:0]      a_b,
  input  logic signed [15:0]      b_in,
  // coefficient line buffer
  output logic [3:0]              coef_ce,
  output logic                    coef_we,
  output logic [7:0]              coef_addr,
  output logic [64*LANES-1:0]     coef_wdata,
  input  logic [64*LANES-1:0]     coef_rdata0,
  input  logic [64*LANES-1:0]     coef_rdata1,
  input  logic [64*LANES-1:0]     coef_rdata2,
  input  logic [64*LANES-1:0]     coef_rdata3,
  // alpha stream
  output logic [7:0]              m_tdata,
  output logic                    m_tvalid,
  output logic                    m_tuser,
  output logic                    m_tlast,
  input  logic                    m_tready,
  // to the slot engine
  output logic                    room,
  output logic                    busy
);

  localparam int S = SOLVE_CYCLES;
  localparam int LAST = S - 1;
  localparam int MULTIPLIERS = (3 + S - 1) / S;
  localparam int PRODUCT_CYCLES = (3 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int PIXEL_DELAY = LAG_SLOTS + 3;
  localparam int BAND_DELAY = LAG_SLOTS - 1;
  localparam int DEPTH = 4;
  localparam int XW = $clog2(LINE_PIXELS) + 1;
  localparam int LB = $clog2(LANES);

  // stage offsets in cycles from the start of the output slot
  localparam int OFF_SUM = 4 + PRODUCT_CYCLES;
  localparam int PH_COLUMN = 2 % S;
  localparam int PH_MEAN = 3 % S;
  localparam int PH_SB = 4 % S;
  localparam int PH_SUM = OFF_SUM % S;
  localparam int PH_NUM = (OFF_SUM + 1) % S;
  localparam int PH_LIMIT = (OFF_SUM + 2) % S;
  localparam int PH_TIMES7 = (OFF_SUM + 3) % S;
  localparam int PH_TIMES455 = (OFF_SUM + 4) % S;
  localparam int PH_ALPHA = (OFF_SUM + 5) % S;
  localparam int PH_PUSH = (OFF_SUM + 6) % S;

  // 9216 is half of 18432, the rounding term of num / 18432
  localparam logic signed [30:0] ROUND = 31'sd9216;
  localparam logic signed [30:0] LIMIT = 31'sd8388608 - 31'sd9216;

  // slot counters
  logic [7:0]   pre;
  logic         active;
  logic [XW-1:0] xo;
  logic [11:0]  co;
  logic [XW-1:0] j;
  logic         fill;
  logic         slot_clk;

  // coefficient memories
  logic         read_now;
  logic         write_now;
  logic [8:0]   read_word;
  logic [63:0]  live;
  logic [64*LANES-65:0] cbuf;
  logic [64*LANES-1:0] coef_rdata [4];
  logic [64*LANES-1:0] word4;
  logic [64*LANES-1:0] word3;
  logic [63:0]  stored4;
  logic [63:0]  stored3;
  logic [63:0]  stored4_used;
  logic [63:0]  live_used;
  logic         coef_clk;

  // column sums
  logic signed [16:0] pair_sum [4];
  logic signed [15:0] live_q [4];
  logic         fill_a;
  logic         shift_a;
  logic         hold_a;
  logic signed [18:0] column_pair [4];
  logic signed [17:0] column_b [4];
  logic signed [17:0] column_c [4];
  logic signed [17:0] fresh [4];
  logic         column_clk;
  logic         newest_clk;

  // delay line
  logic [31:0]  pixel_chain [PIXEL_DELAY];
  logic [1:0]   band_chain [BAND_DELAY];
  logic         delay_clk;

  // alpha pipeline
  logic signed [19:0] op_mean [3];
  logic signed [7:0]  op_pixel [3];
  logic signed [19:0] sb_mean;
  logic signed [19:0] sb_q;
  logic signed [27:0] product [3];
  logic signed [27:0] mult [MULTIPLIERS];
  logic signed [28:0] sum01;
  logic signed [29:0] sum2b;
  logic signed [30:0] num;
  logic         low;
  logic         high;
  logic [22:0]  t;
  logic [22:0]  t_u;
  logic [22:0]  t_v;
  logic [25:0]  u;
  logic [31:0]  v;
  logic [8:0]   a9_next;
  logic [8:0]   a9;
  logic [1:0]   limit_u;
  logic [1:0]   limit_v;
  logic [1:0]   limit_y;
  logic [7:0]   alpha;
  logic [7:0]   cored;
  logic [7:0]   blend_mean;
  logic [7:0]   blended;
  logic         shift_phase;
  logic         operand_clk;

  // control along the alpha pipeline: {band, edge, mask}
  localparam int CTL_STAGES = 8;
  localparam int CTL_OFFSET [CTL_STAGES] = '{3, 4, OFF_SUM, OFF_SUM + 1, OFF_SUM + 2,
                                             OFF_SUM + 3, OFF_SUM + 4, OFF_SUM + 5};
  logic [9:0]   ctl [CTL_STAGES];
  logic         valid_a;
  logic         valid_b;
  logic         valid [CTL_STAGES];
  logic [CTL_STAGES-1:0] stage_clk;

  // FIFO
  logic [9:0]   fifo [DEPTH];
  logic [1:0]   wr_ptr;
  logic [1:0]   rd_ptr;
  logic [2:0]   count;
  logic         push_pipe;
  logic         push_fill;
  logic         push;
  logic         pop;
  logic         ready;
  logic [XW-1:0] px;
  logic [10:0]  py;
  logic         last_pixel;
  logic         m_tvalid_q;
  logic         m_tvalid_next;
  logic         position_clk;

  // Slot counters. (xo, co) is the slot engine's (x, c) of LAG_SLOTS slots ago.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      fill   <= 1'b0;
      active <= 1'b0;
      pre    <= 8'd0;
    end else if (bist_active) begin
      active <= 1'b0;
      pre    <= 8'd0;
      if (busy) begin
        fill <= 1'b1;
      end
    end else begin
      if (run && phase[0] && frame_first) begin
        busy   <= 1'b1;
        active <= 1'b0;
        pre    <= 8'(LAG_SLOTS);
      end
      if (run && phase[LAST]) begin
        if (pre != 8'd0) begin
          pre <= pre - 8'd1;
          if (pre == 8'd1) begin
            active <= 1'b1;
          end
        end else if (active && xo == frame_width + XW'(2) && co == {1'b0, frame_height} + 12'd2) begin
          active <= 1'b0;
        end
      end
      if (push && last_pixel) begin
        busy <= 1'b0;
        fill <= 1'b0;
      end
    end
  end

  mar_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (run & phase[LAST]),
    .test_se (scan_enable),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (pre == 8'd1) begin
      xo <= XW'(0);
      co <= 12'd0;
    end else if (xo == frame_width + XW'(2)) begin
      xo <= XW'(0);
      co <= co + 12'd1;
    end else begin
      xo <= xo + XW'(1);
    end
  end

  assign j = xo - XW'(2);

  // Coefficient memories. Rows of even index live in u_coef0/1, odd ones in u_coef2/3,
  // and word w of a row sits in the macro w / 256 of its pair. A word holds LANES
  // pixels, and the last word of a line is written at pixel W-1 however full it is.
  assign coef_rdata[0] = coef_rdata0;
  assign coef_rdata[1] = coef_rdata1;
  assign coef_rdata[2] = coef_rdata2;
  assign coef_rdata[3] = coef_rdata3;

  assign read_now  = run & phase[0] & active &
                     (((xo[LB-1:0] == LB'(1)) & (xo >= XW'(LANES + 1)) & (xo <= frame_width)) |
                      (xo == frame_width + XW'(2)));
  assign write_now = run & phase[1] & active & (xo >= XW'(2)) & (xo <= frame_width + XW'(1)) &
                     ((j[LB-1:0] == LB'(LANES - 1)) | (j == frame_width - XW'(1)));
  assign read_word = (xo == frame_width + XW'(2)) ? 9'd0 : 9'((xo - XW'(1)) >> LB);
  assign live      = {a_r, a_g, a_b, b_in};

  always_comb begin
    coef_ce = 4'd0;
    if (read_now) begin
      coef_ce[{1'b0, read_word[8]}] = 1'b1;
      coef_ce[{1'b1, read_word[8]}] = 1'b1;
    end else if (write_now) begin
      coef_ce[{co[0], j[8+LB]}] = 1'b1;
    end
  end

  assign coef_we    = write_now;
  assign coef_addr  = phase[0] ? read_word[7:0] : j[7+LB:LB];

  always_comb begin
    coef_wdata = {live, {64*(LANES-1){1'b0}}};
    for (int k = 0; k < LANES - 1; k++) begin
      coef_wdata[64*k +: 64] = (j[LB-1:0] > LB'(k)) ? cbuf[64*k +: 64] : live;
    end
  end

  mar_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (run & phase[1]),
    .test_se (scan_enable),
    .gclk    (coef_clk)
  );

  // One buffer per lane below the last. With two lanes it loads in every slot, and
  // with more each lane loads only in its own slot.
  if (LANES == 2) begin : g_cbuf_every_slot
    always_ff @(posedge coef_clk) begin
      cbuf <= live;
    end
  end else begin : g_cbuf_lanes
    for (genvar k = 0; k < LANES - 1; k++) begin : g_lane
      logic        lane_clk;
      logic [63:0] buffer;

      mar_clock_gate u_gate (
        .clk     (clk),
        .enable  (run & phase[1] & (j[LB-1:0] == LB'(k))),
        .test_se (scan_enable),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        buffer <= live;
      end

      assign cbuf[64*k +: 64] = buffer;
    end
  end

  // stage A: stored rows, with the top and bottom replacements
  assign word4        = coef_rdata[{co[0], j[8+LB]}];
  assign word3        = coef_rdata[{~co[0], j[8+LB]}];

  // word selects, 2:1 in the base and 4:1 at 2,048 pixels
  if (LANES == 2) begin : g_two_lanes
    assign stored4 = j[0] ? word4[127:64] : word4[63:0];
    assign stored3 = j[0] ? word3[127:64] : word3[63:0];
  end else begin : g_lanes
    logic [63:0] lanes4 [LANES];
    logic [63:0] lanes3 [LANES];

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign lanes4[k] = word4[64*k +: 64];
      assign lanes3[k] = word3[64*k +: 64];
    end

    assign stored4 = lanes4[j[LB-1:0]];
    assign stored3 = lanes3[j[LB-1:0]];
  end

  assign stored4_used = (co == 12'd3) ? stored3 : stored4;
  assign live_used    = (co == {1'b0, frame_height} + 12'd2) ? stored3 : live;

  // The stored rows in use were written in this frame.
  always_ff @(posedge clk) begin
    if (!rst && run && phase[1] && active && co >= 12'd3 && xo >= XW'(2) && xo <= frame_width + XW'(1)) begin
      assert (!$isunknown(stored3));
    end
    if (!rst && run && phase[1] && active && co >= 12'd4 && xo >= XW'(2) && xo <= frame_width + XW'(1)) begin
      assert (!$isunknown(stored4));
    end
  end

  always_ff @(posedge coef_clk) begin
    for (int f = 0; f < 4; f++) begin
      pair_sum[f] <= 17'($signed(stored4_used[48-16*f +: 16])) + 17'($signed(stored3[48-16*f +: 16]));
      live_q[f]   <= $signed(live_used[48-16*f +: 16]);
    end
    fill_a  <= active & (xo == XW'(2));
    shift_a <= active & (xo >= XW'(3)) & (xo <= frame_width + XW'(1));
    hold_a  <= active & (xo == frame_width + XW'(2));
  end

  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      if (run && phase[1]) begin
        valid_a <= active & (co >= 12'd3) & (xo >= XW'(3));
      end
      if (run && phase[PH_COLUMN]) begin
        valid_b <= valid_a;
      end
    end
  end

  // stage B: column sums, the first column filling the window and column W repeating W-1.
  // The bank keeps the newest column and the sum of the two before it.
  mar_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (run & phase[PH_COLUMN] & (fill_a | shift_a | hold_a)),
    .test_se (scan_enable),
    .gclk    (column_clk)
  );

  // column_c keeps its value in the hold slot, so it has a gate of its own.
  mar_clock_gate u_newest_gate (
    .clk     (clk),
    .enable  (run & phase[PH_COLUMN] & (fill_a | shift_a)),
    .test_se (scan_enable),
    .gclk    (newest_clk)
  );

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      fresh[f] = 18'(pair_sum[f]) + 18'(live_q[f]);
    end
  end

  always_ff @(posedge column_clk) begin
    for (int f = 0; f < 4; f++) begin
      if (fill_a) begin
        column_pair[f] <= 19'(fresh[f]) <<< 1;
        column_b[f]    <= fresh[f];
      end else begin
        column_pair[f] <= 19'(column_b[f]) + 19'(column_c[f]);
        column_b[f]    <= column_c[f];
      end
    end
  end

  always_ff @(posedge newest_clk) begin
    for (int f = 0; f < 4; f++) begin
      column_c[f] <= fresh[f];
    end
  end

  // delay line for the guide pixel and the band flags
  mar_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (run & phase[1]),
    .test_se (scan_enable),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    pixel_chain[0] <= pixel_in;
    for (int k = 1; k < PIXEL_DELAY; k++) begin
      pixel_chain[k] <= pixel_chain[k-1];
    end
    band_chain[0] <= {band_in, edge_in};
    // Bypass clears band and edge together, since the blend tests edge before band. It
    // does so at the second stage, whose flags are the first stage's alone: no pixel of
    // the frame before is in the line when the frame copy changes.
    band_chain[1] <= band_chain[0] & {2{~bypass}};
    for (int k = 2; k < BAND_DELAY; k++) begin
      band_chain[k] <= band_chain[k-1];
    end
  end

  // Stage k of the alpha pipeline loads in the phase of control stage k, on its clock.
  for (genvar stage = 0; stage < CTL_STAGES; stage++) begin : g_stage_gate
    mar_clock_gate u_gate (
      .clk     (clk),
      .enable  (run & phase[CTL_OFFSET[stage] % S]),
      .test_se (scan_enable),
      .gclk    (stage_clk[stage])
    );
  end

  // stage C: window sums and the operand bank of the products
  always_comb begin
    shift_phase = 1'b0;
    for (int i = 0; i < PRODUCT_CYCLES - 1; i++) begin
      shift_phase = shift_phase | phase[(4 + i) % S];
    end
  end

  mar_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (run & (phase[PH_MEAN] | shift_phase)),
    .test_se (scan_enable),
    .gclk    (operand_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : g_operand
    logic signed [19:0] mean_q;
    logic signed [7:0]  pixel_q;

    if (k + MULTIPLIERS < 3) begin : g_shift
      always_ff @(posedge operand_clk) begin
        if (phase[PH_MEAN]) begin
          mean_q  <= 20'(column_pair[k]) + 20'(column_c[k]);
          pixel_q <= $signed(pixel_chain[PIXEL_DELAY-1][31-8*k -: 8] ^ 8'h80);
        end else begin
          mean_q  <= op_mean[k+MULTIPLIERS];
          pixel_q <= op_pixel[k+MULTIPLIERS];
        end
      end
    end else begin : g_load
      always_ff @(posedge stage_clk[0]) begin
        mean_q  <= 20'(column_pair[k]) + 20'(column_c[k]);
        pixel_q <= $signed(pixel_chain[PIXEL_DELAY-1][31-8*k -: 8] ^ 8'h80);
      end
    end

    assign op_mean[k]  = mean_q;
    assign op_pixel[k] = pixel_q;
  end

  always_ff @(posedge stage_clk[0]) begin
    sb_mean <= 20'(column_pair[3]) + 20'(column_c[3]);
  end

  // shared 20x8 multipliers, one product each per cycle
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_mult
    assign mult[m] = op_mean[m] * op_pixel[m];
  end

  // product n is taken from multiplier n % MULTIPLIERS in cycle n / MULTIPLIERS
  for (genvar n = 0; n < 3; n++) begin : g_product
    logic               product_clk;
    logic signed [27:0] product_q;

    mar_clock_gate u_gate (
      .clk     (clk),
      .enable  (run & phase[(4 + n / MULTIPLIERS) % S]),
      .test_se (scan_enable),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_q <= mult[n % MULTIPLIERS];
    end

    assign product[n] = product_q;
  end

  always_ff @(posedge stage_clk[1]) begin
    sb_q <= sb_mean;
  end

  // num = sum SA_i (I_i - 128) + SB' * 512, then alpha = ((num + 9216) * 3641) >> 26.
  // Outside 0 <= num + 9216 < 2^23 alpha is clamped, so the product needs only 23 bits
  // of num, and 3641 t is formed as 8 * 65 * 7 t + t.
  always_ff @(posedge stage_clk[2]) begin
    sum01 <= 29'(product[0]) + 29'(product[1]);
    sum2b <= 30'(product[2]) + (30'(sb_q) <<< 9);
  end

  always_ff @(posedge stage_clk[3]) begin
    num <= 31'(sum01) + 31'(sum2b);
  end

  always_ff @(posedge stage_clk[4]) begin
    low  <= num < -ROUND;
    high <= num >= LIMIT;
    t    <= 23'(num + ROUND);
  end

  always_ff @(posedge stage_clk[5]) begin
    u       <= (26'(t) << 3) - 26'(t);
    t_u     <= t;
    limit_u <= {low, high};
  end

  always_ff @(posedge stage_clk[6]) begin
    v       <= (32'(u) << 6) + 32'(u);
    t_v     <= t_u;
    limit_v <= limit_u;
  end

  always_ff @(posedge stage_clk[7]) begin
    a9      <= a9_next;
    limit_y <= limit_v;
  end

  assign a9_next = 9'((v + 32'(t_v >> 3)) >> 23);

  // control pipeline
  for (genvar stage = 0; stage < CTL_STAGES; stage++) begin : g_ctl
    localparam int PH = CTL_OFFSET[stage] % S;

    logic [9:0] ctl_in;
    logic [9:0] ctl_q;
    logic       valid_in;

    if (stage == 0) begin : g_head
      assign ctl_in   = {band_chain[BAND_DELAY-1], pixel_chain[PIXEL_DELAY-1][7:0]};
      assign valid_in = valid_b;
    end else begin : g_next
      assign ctl_in   = ctl[stage-1];
      assign valid_in = valid[stage-1];
    end

    always_ff @(posedge stage_clk[stage]) begin
      ctl_q <= ctl_in;
    end

    assign ctl[stage] = ctl_q;

    always_ff @(posedge clk) begin
      if (rst || bist_active) begin
        valid[stage] <= 1'b0;
      end else if (run && phase[PH]) begin
        valid[stage] <= valid_in;
      end
    end
  end

  // coring
  // alpha_core is at most 127, so the two ends never overlap.
  assign cored = (alpha <= {1'b0, alpha_core}) ? 8'd0 :
                 (alpha >= 8'd255 - {1'b0, alpha_core}) ? 8'd255 : alpha;

  // blend
  assign alpha     = limit_y[1] ? 8'd0 : (limit_y[0] | a9[8]) ? 8'd255 : a9[7:0];
  assign blend_mean = 8'((9'(cored) + 9'(ctl[CTL_STAGES-1][7:0]) + 9'd1) >> 1);
  assign blended   = ctl[CTL_STAGES-1][8] ? blend_mean :
                     ctl[CTL_STAGES-1][9] ? cored : ctl[CTL_STAGES-1][7:0];

  // FIFO and stream master. TUSER and TLAST follow from the frame's pushed-pixel count;
  // after a BIST abort the rest of the frame is pushed as alpha 0.
  assign ready      = m_tready & ~port_block;
  assign push_pipe  = run & phase[PH_PUSH] & valid[CTL_STAGES-1] & ~bist_active;
  assign push_fill  = fill & ~bist_active & (count < 3'(DEPTH));
  assign push       = push_pipe | push_fill;
  assign pop        = (count != 3'd0) & (~m_tvalid_q | ready);
  assign last_pixel = (px == frame_width - XW'(1)) & (py == frame_height - 11'd1);
  assign room       = count <= 3'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[wr_ptr] <= {(px == XW'(0)) & (py == 11'd0), px == frame_width - XW'(1),
                       push_fill ? 8'd0 : blended};
    end
    if (pop) begin
      m_tdata <= fifo[rd_ptr][7:0];
    end
  end

  mar_clock_gate u_position_gate (
    .clk     (clk),
    .enable  ((run & phase[0] & frame_first) | push),
    .test_se (scan_enable),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (run && phase[0] && frame_first) begin
      px <= XW'(0);
      py <= 11'd0;
    end else if (px == frame_width - XW'(1)) begin
      px <= XW'(0);
      py <= py + 11'd1;
    end else begin
      px <= px + XW'(1);
    end
  end

  // TUSER and TLAST are reset so that they are never unknown at the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tuser <= 1'b0;
      m_tlast <= 1'b0;
    end else if (pop) begin
      m_tuser <= fifo[rd_ptr][9];
      m_tlast <= fifo[rd_ptr][8];
    end
  end

  // The slot engine starts a slot only with room for its push.
  always_ff @(posedge clk) begin
    if (!rst && push && !pop) begin
      assert (count < 3'(DEPTH));
    end
  end

  // m_tvalid is a copy of m_tvalid_q held low in test mode, so that the port is a
  // register output.
  assign m_tvalid_next = pop | (m_tvalid_q & ~ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr     <= 2'd0;
      rd_ptr     <= 2'd0;
      count      <= 3'd0;
      m_tvalid_q <= 1'b0;
      m_tvalid   <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      m_tvalid_q <= m_tvalid_next;
      m_tvalid   <= m_tvalid_next & ~port_block;
      count      <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
