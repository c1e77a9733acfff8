// Register port, register file and committed set in clk_cfg, and the set's crossing
// into clk_isp. COMMIT copies the register file into the committed set and sends it in
// one four-phase handshake of levels, with the data held in a send register from the
// rising request to the falling acknowledge. After a clk_isp reset the datapath asks
// for a set with a level of its own, and the committed set is sent again.
module mar_regs #(
  parameter int SOLVE_CYCLES = 4,
  parameter int LINE_PIXELS = 1024,
  // ID: the block's code, then the version byte from the metal-programmable revision field
  parameter logic [15:0] ID_CODE = 16'h4D41,
  parameter logic [7:0]  ID_VERSION = 8'h03
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        clk_isp,
  input  logic        isp_rst,
  input  logic        scan_enable,
  output logic        isp_set_valid,
  output logic        isp_set_new,
  output logic [$clog2(LINE_PIXELS):0] isp_width,
  output logic [10:0] isp_height,
  output logic [7:0]  isp_threshold,
  output logic [15:0] isp_epsilon,
  output logic [6:0]  isp_alpha_core,
  output logic        isp_bypass,
  input  logic [3:0]  isp_event
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_FRAME_WIDTH  = 8'h04;
  localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h05;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h06;
  localparam logic [7:0] ADDR_EPSILON      = 8'h07;
  localparam logic [7:0] ADDR_COMMIT       = 8'h08;
  localparam logic [7:0] ADDR_STATUS       = 8'h09;
  localparam logic [7:0] ADDR_COMMITTED    = 8'h0A;
  localparam logic [7:0] ADDR_ALPHA_CORE   = 8'h0B;
  localparam logic [7:0] ADDR_CONTROL      = 8'h0C;

  localparam int WIDTH_BITS = $clog2(LINE_PIXELS) + 1;
  localparam logic [WIDTH_BITS-1:0] WIDTH_DEFAULT = WIDTH_BITS'(LINE_PIXELS);
  localparam logic [10:0] HEIGHT_DEFAULT    = 11'd768;
  localparam logic [7:0]  THRESHOLD_DEFAULT = 8'd128;
  localparam logic [15:0] EPSILON_DEFAULT   = 16'd64;
  localparam logic [6:0]  CORE_DEFAULT      = 7'd0;

  // 8.3 ns at 833 ps (9.4 ns at 943 ps), against 8 ns for two clk_cfg periods
  localparam logic [3:0] EVENT_SPACING = 4'd10;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_QUEUED,
    COMMIT_SENDING
  } commit_state_t;

  // write clamps
  function automatic logic [WIDTH_BITS-1:0] clamp_width(input logic [31:0] value);
    if (value < 32'd8) begin
      return WIDTH_BITS'(8);
    end else if (value > 32'(LINE_PIXELS)) begin
      return WIDTH_BITS'(LINE_PIXELS);
    end else begin
      return value[WIDTH_BITS-1:0];
    end
  endfunction

  function automatic logic [10:0] clamp_height(input logic [31:0] value);
    if (value < 32'd8) begin
      return 11'd8;
    end else if (value > 32'd2047) begin
      return 11'd2047;
    end else begin
      return value[10:0];
    end
  endfunction

  function automatic logic [15:0] clamp_epsilon(input logic [31:0] value);
    if (value < 32'd16) begin
      return 16'd16;
    end else if (value > 32'hFFFF) begin
      return 16'hFFFF;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [6:0] clamp_alpha_core(input logic [31:0] value);
    if (value > 32'd127) begin
      return 7'd127;
    end else begin
      return value[6:0];
    end
  endfunction

  // clk_cfg side
  logic          ack_q;
  logic [31:0]   rdata_q;
  logic [31:0]   read_value;
  logic [7:0]    id_version;
  logic          accept;
  logic          write_accept;
  logic          commit_write;
  commit_state_t commit_state;

  // version byte of ID
  mar_revision #(
    .WIDTH (8),
    .VALUE (ID_VERSION)
  ) u_revision (
    .value (id_version)
  );

  logic [WIDTH_BITS-1:0] width_reg;
  logic [10:0] height_reg;
  logic [7:0]  threshold_reg;
  logic [15:0] epsilon_reg;
  logic [6:0]  alpha_core_reg;
  logic        bypass_reg;
  logic [3:0]  status;
  logic [3:0]  status_clear;

  logic [WIDTH_BITS-1:0] committed_width;
  logic [10:0] committed_height;
  logic [7:0]  committed_threshold;
  logic [15:0] committed_epsilon;
  logic [6:0]  committed_alpha_core;
  logic        committed_bypass;

  logic        send_req;
  logic        send_wait;
  logic [WIDTH_BITS+42:0] send_data;
  logic        send_start;
  logic        send_done;
  logic        request_level;
  logic        ack_sync;
  logic        want_sync;

  logic [3:0]  event_toggle_sync;
  logic [3:0]  event_toggle_seen;
  logic [3:0]  event_cfg;

  // clk_isp side
  logic        request_sync;
  logic        isp_ack;
  logic        isp_want;
  logic        capture;
  logic        capture_clk;
  logic        ack_level;
  logic        want_level;
  logic [3:0]  event_pending;
  logic [3:0]  event_waiting;
  logic [3:0]  event_holdoff;
  logic [3:0]  event_toggle;

  // register port
  // A request is taken in its first cycle and acknowledged in its second. A COMMIT
  // is acknowledged only when its crossing has completed, and no request is taken
  // meanwhile.
  assign accept       = cfg_req & ~ack_q & (commit_state == COMMIT_IDLE);
  assign write_accept = accept & cfg_write;
  assign commit_write = write_accept & (cfg_addr == ADDR_COMMIT);

  always_comb begin
    unique case (cfg_addr)
      ADDR_ID:           read_value = {ID_CODE, id_version, 4'd0, 4'(SOLVE_CYCLES)};
      ADDR_FRAME_WIDTH:  read_value = 32'(width_reg);
      ADDR_FRAME_HEIGHT: read_value = {21'd0, height_reg};
      ADDR_THRESHOLD:    read_value = {24'd0, threshold_reg};
      ADDR_EPSILON:      read_value = {16'd0, epsilon_reg};
      ADDR_STATUS:       read_value = {28'd0, status};
      ADDR_COMMITTED:    read_value = {committed_height, committed_width, (13 - WIDTH_BITS)'(0), committed_threshold};
      ADDR_ALPHA_CORE:   read_value = {25'd0, alpha_core_reg};
      ADDR_CONTROL:      read_value = {31'd0, bypass_reg};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q   <= (accept & ~commit_write) | ((commit_state == COMMIT_SENDING) & send_done);
      rdata_q <= (accept & ~cfg_write) ? read_value : 32'd0;
    end
  end

  assign cfg_ack   = ack_q & ~test_mode;
  assign cfg_rdata = rdata_q & {32{~test_mode}};

  // register file
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      width_reg     <= WIDTH_DEFAULT;
      height_reg    <= HEIGHT_DEFAULT;
      threshold_reg <= THRESHOLD_DEFAULT;
      epsilon_reg   <= EPSILON_DEFAULT;
      alpha_core_reg <= CORE_DEFAULT;
      bypass_reg     <= 1'b0;
    end else if (write_accept) begin
      if (cfg_addr == ADDR_FRAME_WIDTH) begin
        width_reg <= clamp_width(cfg_wdata);
      end
      if (cfg_addr == ADDR_FRAME_HEIGHT) begin
        height_reg <= clamp_height(cfg_wdata);
      end
      if (cfg_addr == ADDR_THRESHOLD) begin
        threshold_reg <= cfg_wdata[7:0];
      end
      if (cfg_addr == ADDR_EPSILON) begin
        epsilon_reg <= clamp_epsilon(cfg_wdata);
      end
      if (cfg_addr == ADDR_ALPHA_CORE) begin
        alpha_core_reg <= clamp_alpha_core(cfg_wdata);
      end
      if (cfg_addr == ADDR_CONTROL) begin
        bypass_reg <= cfg_wdata[0];
      end
    end
  end

  // status
  // Events arrive as toggles. The extra register and the mask hide the toggles'
  // return to zero in a clk_isp reset: the datapath raises its want level in the same
  // cycle, and it raises no event while it has no set.
  mar_sync #(
    .WIDTH (4)
  ) u_event_sync (
    .clk (clk_cfg),
    .d   (event_toggle),
    .q   (event_toggle_sync)
  );

  always_ff @(posedge clk_cfg) begin
    event_toggle_seen <= event_toggle_sync;
    event_cfg         <= event_toggle_sync ^ event_toggle_seen;
  end

  assign status_clear = (write_accept && cfg_addr == ADDR_STATUS) ? cfg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | (event_cfg & {4{~want_sync}});
    end
  end

  // committed set
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      committed_width     <= WIDTH_DEFAULT;
      committed_height    <= HEIGHT_DEFAULT;
      committed_threshold <= THRESHOLD_DEFAULT;
      committed_epsilon   <= EPSILON_DEFAULT;
      committed_alpha_core <= CORE_DEFAULT;
      committed_bypass    <= 1'b0;
    end else if (commit_write) begin
      committed_width     <= width_reg;
      committed_height    <= height_reg;
      committed_threshold <= threshold_reg;
      committed_epsilon   <= epsilon_reg;
      committed_alpha_core <= alpha_core_reg;
      committed_bypass    <= bypass_reg;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      unique case (commit_state)
        COMMIT_IDLE: begin
          if (commit_write) begin
            commit_state <= COMMIT_QUEUED;
          end
        end
        COMMIT_QUEUED: begin
          if (send_start) begin
            commit_state <= COMMIT_SENDING;
          end
        end
        COMMIT_SENDING: begin
          if (send_done) begin
            commit_state <= COMMIT_IDLE;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // sender
  // A transfer starts only once the acknowledge of the last one has fallen, which it
  // may not have after a clk_cfg reset cut a transfer short.
  mar_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_level),
    .q   (ack_sync)
  );

  mar_sync u_want_sync (
    .clk (clk_cfg),
    .d   (want_level),
    .q   (want_sync)
  );

  assign send_start = ~send_req & ~send_wait & ~ack_sync & ((commit_state == COMMIT_QUEUED) | want_sync);
  assign send_done  = send_wait & ~ack_sync;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      send_req  <= 1'b0;
      send_wait <= 1'b0;
    end else if (send_start) begin
      send_req <= 1'b1;
    end else if (send_req && ack_sync) begin
      send_req  <= 1'b0;
      send_wait <= 1'b1;
    end else if (send_done) begin
      send_wait <= 1'b0;
    end
  end

  // No reset: a clk_cfg reset must not change the data while clk_isp may capture it.
  always_ff @(posedge clk_cfg) begin
    if (send_start) begin
      send_data <= {committed_bypass, committed_alpha_core, committed_width, committed_height, committed_threshold, committed_epsilon};
    end
  end

  assign request_level = send_req & ~test_mode;

  // receiver
  // Capture is level-based (request high, own acknowledge low), so that a clk_isp
  // reset in the middle of a transfer makes it capture again rather than hang.
  mar_sync u_request_sync (
    .clk (clk_isp),
    .d   (request_level),
    .q   (request_sync)
  );

  assign capture = request_sync & ~isp_ack;

  always_ff @(posedge clk_isp) begin
    if (isp_rst) begin
      isp_ack       <= 1'b0;
      isp_want      <= 1'b1;
      isp_set_valid <= 1'b0;
      isp_set_new   <= 1'b0;
    end else begin
      isp_set_new <= capture;
      if (capture) begin
        isp_ack       <= 1'b1;
        isp_want      <= 1'b0;
        isp_set_valid <= 1'b1;
      end else if (!request_sync) begin
        isp_ack <= 1'b0;
      end
    end
  end

  mar_clock_gate u_capture_gate (
    .clk     (clk_isp),
    .enable  (capture),
    .test_se (scan_enable),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    {isp_bypass, isp_alpha_core, isp_width, isp_height, isp_threshold, isp_epsilon} <= send_data;
  end

  assign ack_level  = isp_ack & ~test_mode;
  assign want_level = isp_want & ~test_mode;

  // status events
  // Two toggles of one bit within a clk_cfg sample would cancel, so toggles are sent
  // at most every EVENT_SPACING cycles (over two clk_cfg periods), and the events
  // that arrive meanwhile wait and go out together.
  assign event_waiting = event_pending | isp_event;

  always_ff @(posedge clk_isp) begin
    if (isp_rst) begin
      event_toggle  <= 4'd0;
      event_pending <= 4'd0;
      event_holdoff <= 4'd0;
    end else if (event_holdoff != 4'd0) begin
      event_pending <= event_waiting;
      event_holdoff <= event_holdoff - 4'd1;
    end else if (event_waiting != 4'd0) begin
      event_toggle  <= event_toggle ^ event_waiting;
      event_pending <= 4'd0;
      event_holdoff <= EVENT_SPACING - 4'd1;
    end
  end

endmodule
