// Ports and body of mar_top and mar2k_top, included after each top's parameters.
//
// Scallop-MAR matting alpha refiner: datapath units, line-buffer macros with their BIST
// collars, register port, TAP and reset synchronizers. Test mode holds every handshake
// output low so that no neighbour sees a transfer while the scan chains are in use; the
// units fold it into their port registers.
(
  input  logic         clk_isp,
  input  logic         isp_rst_n,
  input  logic         clk_cfg,
  input  logic         cfg_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  // pixel stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  // alpha stream
  output logic [7:0]   m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  // statistics pass-through
  input  logic [255:0] stats_in_data,
  input  logic         stats_in_valid,
  output logic [255:0] stats_out_data,
  output logic         stats_out_valid,
  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  // scan
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int S = SOLVE_CYCLES;
  localparam int XW = $clog2(LINE_PIXELS) + 1;
  localparam int GUIDE_BITS = LINE_PIXELS / 8;
  localparam int HIST_BITS = LINE_PIXELS / 32;
  localparam int COEF_BITS = LINE_PIXELS / 8;

  // ID and IDCODE codes and versions of the base and of the 2K derivative
  localparam bit WIDE = LINE_PIXELS > 1024;
  localparam logic [15:0] ID_CODE = WIDE ? 16'h4D32 : 16'h4D41;
  localparam logic [7:0]  ID_VERSION = WIDE ? 8'h01 : 8'h03;
  localparam logic [3:0]  IDCODE_VERSION = WIDE ? 4'h1 : 4'h2;
  localparam logic [27:0] IDCODE_PART = WIDE ? 28'h4D3_2001 : 28'h4D4_1001;

  // The window sums of the column bank loaded in slot x reach the solver in slot
  // x + MOMENT_SLOTS. The solver's results load at edge (solver_slots - 1) S after it takes
  // them, and the output unit reads them in the second cycle of that slot. Its counters
  // trail the slot engine by that, less the slot by which its column leads the centre.
  localparam int MOMENT_SLOTS = 1 + (6 + S - 1) / S;
  localparam int LAG_SLOTS = MOMENT_SLOTS + mar_pkg::solver_slots(S) - 2;

  // resets and modes
  logic         isp_rst;
  logic         cfg_rst;
  logic         test_mode;
  logic         scan_enable;

  // received set
  logic         set_valid;
  logic         set_new;
  logic [XW-1:0] set_width;
  logic [10:0]  set_height;
  logic [7:0]   set_threshold;
  logic [15:0]  set_epsilon;
  logic [6:0]   set_alpha_core;
  logic         set_bypass;
  logic [3:0]   isp_event;

  // BIST
  logic         bist_run;
  logic         bist_active;
  logic         bist_done;
  logic         bist_sel;
  logic         b_ce;
  logic         b_we;
  logic [7:0]   b_addr;
  logic         b_wbit;
  logic         collar_start;
  logic         cmp_en;
  logic [7:0]   cmp_addr;
  logic         cmp_expect;
  logic [7:0]   bist_fail;
  logic [63:0]  bist_fail_addr;
  logic         collar_clk;

  // slot engine and frame set
  logic         run;
  logic [S-1:0] phase;
  logic [S-1:0] phase_next;
  logic         frame_first;
  logic [XW-1:0] frame_width;
  logic [10:0]  frame_height;
  logic [15:0]  frame_epsilon;
  logic [6:0]   frame_alpha_core;
  logic         frame_bypass;
  logic         out_room;
  logic         out_busy;

  // memories
  logic         access_phase;
  logic [2:0]   guide_ce;
  logic         guide_we;
  logic [7:0]   guide_addr;
  logic [GUIDE_BITS-1:0] guide_wdata;
  logic [GUIDE_BITS-1:0] guide_rdata [3];
  logic         hist_ce;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [HIST_BITS-1:0] hist_wdata;
  logic [HIST_BITS-1:0] hist_rdata;
  logic [3:0]   coef_ce;
  logic         coef_we;
  logic [7:0]   coef_addr;
  logic [COEF_BITS-1:0] coef_wdata;
  logic [COEF_BITS-1:0] coef_rdata [4];

  // column bank
  logic [31:0]  col_top;
  logic [31:0]  col_mid;
  logic [31:0]  col_bottom;
  logic [6:0]   col_t;
  logic         col_first;
  logic         col_valid;
  logic         in_band;
  logic         on_edge;

  // window sums and coefficients
  logic [11:0]  sum_r;
  logic [11:0]  sum_g;
  logic [11:0]  sum_b;
  logic [11:0]  sum_p;
  logic [19:0]  sum_rr;
  logic [19:0]  sum_rg;
  logic [19:0]  sum_rb;
  logic [19:0]  sum_gg;
  logic [19:0]  sum_gb;
  logic [19:0]  sum_bb;
  logic [19:0]  sum_rp;
  logic [19:0]  sum_gp;
  logic [19:0]  sum_bp;
  logic         sum_valid;
  logic         coef_valid;
  logic signed [15:0] a_r;
  logic signed [15:0] a_g;
  logic signed [15:0] a_b;
  logic signed [15:0] b_coef;

  // alpha stream of the output unit
  logic [7:0]   out_tdata;
  logic         out_tvalid;
  logic         out_tuser;
  logic         out_tlast;
  logic         out_tready;

  // Read by nothing in RTL: scan_in until the chains are stitched, the set-arrival pulse
  // (the set is taken at each frame start) and the solver's own valid.
  logic         unused;

  assign unused = ^{scan_in, set_new, coef_valid};

  // Scan chains are stitched after placement.
  assign scan_out = 12'd0;

  assign scan_enable = scan_en & test_mode;

  // resets
  mar_reset_sync u_isp_reset_sync (
    .clk         (clk_isp),
    .rst_n_async (isp_rst_n),
    .rst         (isp_rst)
  );

  mar_reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // TAP
  mar_tap #(
    .IDCODE_VERSION (IDCODE_VERSION),
    .IDCODE_PART    (IDCODE_PART)
  ) u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_run       (bist_run),
    .test_mode      (test_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // registers
  mar_regs #(
    .SOLVE_CYCLES (S),
    .LINE_PIXELS  (LINE_PIXELS),
    .ID_CODE      (ID_CODE),
    .ID_VERSION   (ID_VERSION)
  ) u_regs (
    .clk_cfg       (clk_cfg),
    .cfg_rst       (cfg_rst),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .clk_isp       (clk_isp),
    .isp_rst       (isp_rst),
    .scan_enable   (scan_enable),
    .isp_set_valid (set_valid),
    .isp_set_new   (set_new),
    .isp_width     (set_width),
    .isp_height    (set_height),
    .isp_threshold (set_threshold),
    .isp_epsilon   (set_epsilon),
    .isp_alpha_core (set_alpha_core),
    .isp_bypass    (set_bypass),
    .isp_event     (isp_event)
  );

  // BIST
  mar_bist u_bist (
    .clk          (clk_isp),
    .rst          (isp_rst),
    .run_request  (bist_run),
    .bist_active  (bist_active),
    .done         (bist_done),
    .bist_sel     (bist_sel),
    .b_ce         (b_ce),
    .b_we         (b_we),
    .b_addr       (b_addr),
    .b_wbit       (b_wbit),
    .collar_start (collar_start),
    .cmp_en       (cmp_en),
    .cmp_addr     (cmp_addr),
    .cmp_expect   (cmp_expect)
  );

  // The collars' results change only in reset, at a BIST start and under a compare, so
  // all eight share one clock gate.
  mar_clock_gate u_collar_gate (
    .clk     (clk_isp),
    .enable  (isp_rst | collar_start | cmp_en),
    .test_se (scan_enable),
    .gclk    (collar_clk)
  );

  // input side
  mar_linebuf #(
    .SOLVE_CYCLES (S),
    .LINE_PIXELS  (LINE_PIXELS)
  ) u_linebuf (
    .clk           (clk_isp),
    .rst           (isp_rst),
    .scan_enable   (scan_enable),
    .port_block    (test_mode),
    .s_tdata       (s_axis_tdata),
    .s_tvalid      (s_axis_tvalid),
    .s_tuser       (s_axis_tuser),
    .s_tlast       (s_axis_tlast),
    .s_tready      (s_axis_tready),
    .set_valid     (set_valid),
    .set_width     (set_width),
    .set_height    (set_height),
    .set_threshold (set_threshold),
    .set_epsilon   (set_epsilon),
    .set_alpha_core (set_alpha_core),
    .set_bypass    (set_bypass),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .frame_epsilon (frame_epsilon),
    .frame_alpha_core (frame_alpha_core),
    .frame_bypass  (frame_bypass),
    .bist_active   (bist_active),
    .out_room      (out_room),
    .out_busy      (out_busy),
    .run           (run),
    .phase         (phase),
    .phase_next    (phase_next),
    .frame_first   (frame_first),
    .events        (isp_event),
    .guide_ce      (guide_ce),
    .guide_we      (guide_we),
    .guide_addr    (guide_addr),
    .guide_wdata   (guide_wdata),
    .guide_rdata0  (guide_rdata[0]),
    .guide_rdata1  (guide_rdata[1]),
    .guide_rdata2  (guide_rdata[2]),
    .hist_ce       (hist_ce),
    .hist_we       (hist_we),
    .hist_addr     (hist_addr),
    .hist_wdata    (hist_wdata),
    .hist_rdata    (hist_rdata),
    .col_top       (col_top),
    .col_mid       (col_mid),
    .col_bottom    (col_bottom),
    .col_t         (col_t),
    .col_first     (col_first),
    .col_valid     (col_valid)
  );

  mar_band #(
    .SOLVE_CYCLES (S)
  ) u_band (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .run         (run),
    .phase       (phase),
    .col_t       (col_t),
    .col_first   (col_first),
    .in_band     (in_band),
    .on_edge     (on_edge)
  );

  mar_moment #(
    .SOLVE_CYCLES (S)
  ) u_moment (
    .clk         (clk_isp),
    .rst         (isp_rst),
    .scan_enable (scan_enable),
    .run         (run),
    .phase       (phase),
    .phase_next  (phase_next),
    .col_top     (col_top),
    .col_mid     (col_mid),
    .col_bottom  (col_bottom),
    .col_first   (col_first),
    .col_valid   (col_valid),
    .sum_r       (sum_r),
    .sum_g       (sum_g),
    .sum_b       (sum_b),
    .sum_p       (sum_p),
    .sum_rr      (sum_rr),
    .sum_rg      (sum_rg),
    .sum_rb      (sum_rb),
    .sum_gg      (sum_gg),
    .sum_gb      (sum_gb),
    .sum_bb      (sum_bb),
    .sum_rp      (sum_rp),
    .sum_gp      (sum_gp),
    .sum_bp      (sum_bp),
    .sum_valid   (sum_valid)
  );

  mar_solver #(
    .SOLVE_CYCLES (S)
  ) u_solver (
    .clk         (clk_isp),
    .rst         (isp_rst),
    .scan_enable (scan_enable),
    .run         (run),
    .phase       (phase),
    .in_valid    (sum_valid),
    .in_sum_r    (sum_r),
    .in_sum_g    (sum_g),
    .in_sum_b    (sum_b),
    .in_sum_p    (sum_p),
    .in_sum_rr   (sum_rr),
    .in_sum_rg   (sum_rg),
    .in_sum_rb   (sum_rb),
    .in_sum_gg   (sum_gg),
    .in_sum_gb   (sum_gb),
    .in_sum_bb   (sum_bb),
    .in_sum_rp   (sum_rp),
    .in_sum_gp   (sum_gp),
    .in_sum_bp   (sum_bp),
    .epsilon     (frame_epsilon),
    .out_valid   (coef_valid),
    .out_a_r     (a_r),
    .out_a_g     (a_g),
    .out_a_b     (a_b),
    .out_b       (b_coef)
  );

  // output side
  mar_output #(
    .SOLVE_CYCLES (S),
    .LAG_SLOTS    (LAG_SLOTS),
    .LINE_PIXELS  (LINE_PIXELS)
  ) u_output (
    .clk          (clk_isp),
    .rst          (isp_rst),
    .scan_enable  (scan_enable),
    .port_block   (test_mode),
    .run          (run),
    .phase        (phase),
    .frame_first  (frame_first),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .alpha_core   (frame_alpha_core),
    .bypass       (frame_bypass),
    .bist_active  (bist_active),
    .pixel_in     (col_top),
    .band_in      (in_band),
    .edge_in      (on_edge),
    .a_r          (a_r),
    .a_g          (a_g),
    .a_b          (a_b),
    .b_in         (b_coef),
    .coef_ce      (coef_ce),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rdata0  (coef_rdata[0]),
    .coef_rdata1  (coef_rdata[1]),
    .coef_rdata2  (coef_rdata[2]),
    .coef_rdata3  (coef_rdata[3]),
    .m_tdata      (out_tdata),
    .m_tvalid     (out_tvalid),
    .m_tuser      (out_tuser),
    .m_tlast      (out_tlast),
    .m_tready     (out_tready),
    .room         (out_room),
    .busy         (out_busy)
  );

  // The derivative's output unit sits 150 to 180 um from the east pins, so a register
  // slice near the pins cuts both handshake paths across the die. Nothing waits for the
  // FIFO to empty (out_busy ends with the frame's last push), so a beat in the slice
  // needs no count of its own.
  if (WIDE) begin : g_alpha_slice
    mar_alpha_slice u_alpha_slice (
      .clk        (clk_isp),
      .rst        (isp_rst),
      .port_block (test_mode),
      .s_tdata    (out_tdata),
      .s_tvalid   (out_tvalid),
      .s_tuser    (out_tuser),
      .s_tlast    (out_tlast),
      .s_tready   (out_tready),
      .m_tdata    (m_axis_tdata),
      .m_tvalid   (m_axis_tvalid),
      .m_tuser    (m_axis_tuser),
      .m_tlast    (m_axis_tlast),
      .m_tready   (m_axis_tready)
    );
  end else begin : g_alpha_port
    assign m_axis_tdata  = out_tdata;
    assign m_axis_tvalid = out_tvalid;
    assign m_axis_tuser  = out_tuser;
    assign m_axis_tlast  = out_tlast;
    assign out_tready    = m_axis_tready;
  end

  // statistics pass-through
  mar_stats_pipe u_stats (
    .clk       (clk_isp),
    .rst       (isp_rst),
    .block     (test_mode),
    .in_data   (stats_in_data),
    .in_valid  (stats_in_valid),
    .out_data  (stats_out_data),
    .out_valid (stats_out_valid)
  );

  // line-buffer macros
  // Both memory users request only in the first two phases of a slot, which open the
  // wrappers' address and data gates.
  assign access_phase = run & (phase[0] | phase[1]);

  `MAR_HIST_SRAM u_band_hist (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (hist_ce),
    .f_load      (access_phase),
    .f_we        (hist_we),
    .f_addr      (hist_addr),
    .f_wdata     (hist_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({HIST_BITS{b_wbit}}),
    .rdata       (hist_rdata)
  );

  mar_bist_collar #(
    .WIDTH (HIST_BITS)
  ) u_collar_band_hist (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (hist_rdata),
    .fail       (bist_fail[0]),
    .fail_addr  (bist_fail_addr[7:0])
  );

  `MAR_WIDE_SRAM u_guide0 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (guide_ce[0]),
    .f_load      (access_phase),
    .f_we        (guide_we),
    .f_addr      (guide_addr),
    .f_wdata     (guide_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (guide_rdata[0])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_guide0 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (guide_rdata[0]),
    .fail       (bist_fail[1]),
    .fail_addr  (bist_fail_addr[15:8])
  );

  `MAR_WIDE_SRAM u_guide1 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (guide_ce[1]),
    .f_load      (access_phase),
    .f_we        (guide_we),
    .f_addr      (guide_addr),
    .f_wdata     (guide_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (guide_rdata[1])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_guide1 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (guide_rdata[1]),
    .fail       (bist_fail[2]),
    .fail_addr  (bist_fail_addr[23:16])
  );

  `MAR_WIDE_SRAM u_guide2 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (guide_ce[2]),
    .f_load      (access_phase),
    .f_we        (guide_we),
    .f_addr      (guide_addr),
    .f_wdata     (guide_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (guide_rdata[2])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_guide2 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (guide_rdata[2]),
    .fail       (bist_fail[3]),
    .fail_addr  (bist_fail_addr[31:24])
  );

  `MAR_WIDE_SRAM u_coef0 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (coef_ce[0]),
    .f_load      (access_phase),
    .f_we        (coef_we),
    .f_addr      (coef_addr),
    .f_wdata     (coef_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (coef_rdata[0])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_coef0 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (coef_rdata[0]),
    .fail       (bist_fail[4]),
    .fail_addr  (bist_fail_addr[39:32])
  );

  `MAR_WIDE_SRAM u_coef1 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (coef_ce[1]),
    .f_load      (access_phase),
    .f_we        (coef_we),
    .f_addr      (coef_addr),
    .f_wdata     (coef_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (coef_rdata[1])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_coef1 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (coef_rdata[1]),
    .fail       (bist_fail[5]),
    .fail_addr  (bist_fail_addr[47:40])
  );

  `MAR_WIDE_SRAM u_coef2 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (coef_ce[2]),
    .f_load      (access_phase),
    .f_we        (coef_we),
    .f_addr      (coef_addr),
    .f_wdata     (coef_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (coef_rdata[2])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_coef2 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (coef_rdata[2]),
    .fail       (bist_fail[6]),
    .fail_addr  (bist_fail_addr[55:48])
  );

  `MAR_WIDE_SRAM u_coef3 (
    .clk         (clk_isp),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (coef_ce[3]),
    .f_load      (access_phase),
    .f_we        (coef_we),
    .f_addr      (coef_addr),
    .f_wdata     (coef_wdata),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({GUIDE_BITS{b_wbit}}),
    .rdata       (coef_rdata[3])
  );

  mar_bist_collar #(
    .WIDTH (GUIDE_BITS)
  ) u_collar_coef3 (
    .clk        (collar_clk),
    .rst        (isp_rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (coef_rdata[3]),
    .fail       (bist_fail[7]),
    .fail_addr  (bist_fail_addr[63:56])
  );

