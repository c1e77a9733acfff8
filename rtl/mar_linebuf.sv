// Input side of the datapath: the pixel stream slave with its framing rules, the slot
// engine that paces every unit, and the guide and band-history line buffers. At the end
// of each slot the engine starts the next one when its pixel has arrived (or it needs
// none) and the output FIFO has room; otherwise run stays low until it can. In the second
// cycle of every slot the column bank takes the guide of rows c-3..c-1 and the threshold
// history of rows c-6..c at the slot's column, which feed the moment and band units.
module mar_linebuf #(
  parameter int SOLVE_CYCLES = 4,
  parameter int LINE_PIXELS = 1024,
  parameter int LANES = LINE_PIXELS / 256
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_enable,
  input  logic                    port_block,
  // pixel stream
  input  logic [31:0]             s_tdata,
  input  logic                    s_tvalid,
  input  logic                    s_tuser,
  input  logic                    s_tlast,
  output logic                    s_tready,
  // received set
  input  logic                    set_valid,
  input  logic [$clog2(LINE_PIXELS):0] set_width,
  input  logic [10:0]             set_height,
  input  logic [7:0]              set_threshold,
  input  logic [15:0]             set_epsilon,
  input  logic [6:0]              set_alpha_core,
  input  logic                    set_bypass,
  output logic [$clog2(LINE_PIXELS):0] frame_width,
  output logic [10:0]             frame_height,
  output logic [15:0]             frame_epsilon,
  output logic [6:0]              frame_alpha_core,
  output logic                    frame_bypass,
  // slot engine
  input  logic                    bist_active,
  input  logic                    out_room,
  input  logic                    out_busy,
  output logic                    run,
  output logic [SOLVE_CYCLES-1:0] phase,
  output logic [SOLVE_CYCLES-1:0] phase_next,
  output logic                    frame_first,
  output logic [3:0]              events,
  // guide line buffer
  output logic [2:0]              guide_ce,
  output logic                    guide_we,
  output logic [7:0]              guide_addr,
  output logic [32*LANES-1:0]     guide_wdata,
  input  logic [32*LANES-1:0]     guide_rdata0,
  input  logic [32*LANES-1:0]     guide_rdata1,
  input  logic [32*LANES-1:0]     guide_rdata2,
  // band history
  output logic                    hist_ce,
  output logic                    hist_we,
  output logic [7:0]              hist_addr,
  output logic [8*LANES-1:0]      hist_wdata,
  input  logic [8*LANES-1:0]      hist_rdata,
  // column bank
  output logic [31:0]             col_top,
  output logic [31:0]             col_mid,
  output logic [31:0]             col_bottom,
  output logic [6:0]              col_t,
  output logic                    col_first,
  output logic                    col_valid
);

  localparam int S = SOLVE_CYCLES;
  localparam int LAST = S - 1;
  localparam int BEFORE_LAST = S - 2;
  localparam int XW = $clog2(LINE_PIXELS) + 1;
  localparam int LB = $clog2(LANES);

  // frame set
  logic [XW-1:0] width_q;
  logic [10:0]  height_q;
  logic [7:0]   threshold_q;
  logic [15:0]  epsilon_q;
  logic [6:0]   alpha_core_q;
  logic         bypass_q;

  // engine state
  logic         tready_q;
  logic         busy;
  logic         in_frame;
  logic         draining;
  logic         pending_sof;
  logic         pending_last;
  logic [31:0]  pending_q;
  logic         flush_rest;
  logic         repl_line;
  logic         dropping;
  logic         line_flush;
  logic [31:0]  pixel_q;
  logic [XW-1:0] x;
  logic [11:0]  c;
  logic [1:0]   rot;
  logic [LB-1:0] lane;
  logic         bist_q;

  // next slot
  logic         handshake;
  logic         decide;
  logic         idle;
  logic         line_end;
  logic         frame_end;
  logic [XW-1:0] next_x;
  logic [11:0]  next_c;
  logic         next_repl;
  logic         next_flush_line;
  logic         next_pixel;
  logic         want_pixel;
  logic         can_start;
  logic [XW-1:0] width_less1;
  logic [LB-1:0] next_lane;

  // decision
  logic         start_slot;
  logic         start_frame;
  logic         drop;
  logic         take;
  logic         early;
  logic         short_line;
  logic         to_drain;
  logic         leave_drain;
  logic         tready_next;
  logic         first_last;

  // memories
  logic         read_slot;
  logic         write_slot;
  logic         read_now;
  logic         write_now;
  logic [7:0]   read_addr;
  logic [32*LANES-1:0] top_word;
  logic [32*LANES-1:0] mid_word;
  logic [32*LANES-1:0] bottom_word;
  logic [32*LANES-1:0] line_word;
  logic [5:0]   hist_lane;
  logic         t_live;
  logic         last_word;
  logic [31:0]  wbuf [LANES-1];
  logic [LANES-2:0] tbuf;

  assign s_tready  = tready_q;
  assign handshake = tready_q & s_tvalid;
  assign decide    = phase[LAST];
  assign idle      = ~in_frame & ~draining;

  assign frame_width   = width_q;
  assign frame_height  = height_q;
  assign frame_epsilon = epsilon_q;
  assign frame_alpha_core = alpha_core_q;
  assign frame_bypass     = bypass_q;

  // next slot
  assign width_less1     = width_q - XW'(1);
  assign line_end        = (x == width_q + XW'(2));
  assign frame_end       = line_end & (c == {1'b0, height_q} + 12'd2);
  assign next_x          = line_end ? XW'(0) : x + XW'(1);
  assign next_c          = line_end ? c + 12'd1 : c;
  assign next_repl       = repl_line & ~line_end;
  assign next_flush_line = line_end ? ((next_c >= {1'b0, height_q}) | flush_rest) : line_flush;
  assign next_pixel      = in_frame & ~frame_end & ~next_flush_line & ~next_repl & (next_x < width_q);
  assign want_pixel      = idle ? (~pending_sof & set_valid & ~out_busy) : next_pixel;
  assign can_start       = out_room & ~bist_active;
  assign next_lane       = (next_x < width_q) ? next_x[LB-1:0] : width_less1[LB-1:0];

  // decision at the end of a slot, or while waiting
  always_comb begin
    start_slot  = 1'b0;
    start_frame = 1'b0;
    drop        = 1'b0;
    take        = 1'b0;
    early       = 1'b0;
    to_drain    = 1'b0;
    leave_drain = 1'b0;
    if (decide && !bist_active) begin
      if (idle) begin
        if (pending_sof) begin
          start_frame = can_start & set_valid & ~out_busy;
        end else if (handshake) begin
          start_frame = s_tuser;
          drop        = ~s_tuser;
        end
      end else if (draining) begin
        leave_drain = ~out_busy;
        start_slot  = out_busy & can_start;
      end else if (frame_end) begin
        to_drain = 1'b1;
      end else if (next_pixel) begin
        if (handshake) begin
          early      = s_tuser;
          drop       = ~s_tuser & dropping;
          take       = ~s_tuser & ~dropping;
          start_slot = s_tuser | ~dropping;
        end
      end else begin
        start_slot = can_start;
      end
    end
  end

  assign first_last  = pending_sof ? pending_last : s_tlast;
  assign short_line  = (take & s_tlast & (next_x != width_less1)) | (start_frame & first_last);
  assign tready_next = ~handshake & want_pixel & can_start &
                       (decide ? ~(start_slot | start_frame | drop | to_drain | leave_drain)
                               : (busy & phase[BEFORE_LAST]));

  // Next phase, for the copies of the phase register in the other units
  always_comb begin
    if (rst || bist_active) begin
      phase_next = S'(1) << LAST;
    end else if (!decide) begin
      phase_next = phase << 1;
    end else if (start_slot || start_frame || drop) begin
      phase_next = S'(1);
    end else begin
      phase_next = phase;
    end
  end

  // slot engine
  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      run         <= 1'b0;
      busy        <= 1'b0;
      tready_q    <= 1'b0;
      in_frame    <= 1'b0;
      draining    <= 1'b0;
      pending_sof <= 1'b0;
      dropping    <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      tready_q <= tready_next & ~port_block;
      if (decide) begin
        if (start_slot || start_frame || drop) begin
          busy <= 1'b1;
          run  <= start_slot | start_frame;
        end else begin
          busy <= 1'b0;
          run  <= 1'b0;
        end
        frame_first <= start_frame;
      end

      if (start_frame) begin
        in_frame    <= 1'b1;
        pending_sof <= 1'b0;
        dropping    <= 1'b0;
      end
      if (to_drain) begin
        in_frame <= 1'b0;
        draining <= 1'b1;
      end
      if (leave_drain) begin
        draining <= 1'b0;
      end
      if (early) begin
        pending_sof <= 1'b1;
        dropping    <= 1'b0;
      end
      if (drop && s_tlast) begin
        dropping <= 1'b0;
      end
      if (take && !s_tlast && next_x == width_less1) begin
        dropping <= 1'b1;
      end
    end
  end

  // frame and line state
  // The counters and sizes are reset although the frame state already masks them, so that
  // a four-state netlist simulation leaves s_axis_tready defined after reset. They load
  // only in a slot's last phase, so their gate opens in that phase and in reset. The
  // slot decision itself settles too late in the cycle to enable a gate.
  logic slot_clk;

  mar_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (rst | decide),
    .test_se (scan_enable),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      width_q    <= XW'(0);
      height_q   <= 11'd0;
      x          <= XW'(0);
      c          <= 12'd0;
      rot        <= 2'd0;
      lane       <= LB'(0);
      line_flush <= 1'b0;
      flush_rest <= 1'b0;
      repl_line  <= 1'b0;
    end else if (start_frame) begin
      width_q    <= set_width;
      height_q   <= set_height;
      x          <= XW'(0);
      c          <= 12'd0;
      rot        <= 2'd0;
      lane       <= LB'(0);
      line_flush <= 1'b0;
      flush_rest <= 1'b0;
      repl_line  <= first_last;
    end else if (start_slot && in_frame) begin
      x         <= next_x;
      c         <= next_c;
      lane      <= next_lane;
      repl_line <= next_repl | (early & ~line_end) | short_line;
      if (line_end) begin
        rot        <= (rot == 2'd2) ? 2'd0 : rot + 2'd1;
        line_flush <= next_flush_line | early;
      end
      if (early) begin
        flush_rest <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      threshold_q <= set_threshold;
      epsilon_q   <= set_epsilon;
      alpha_core_q <= set_alpha_core;
      bypass_q     <= set_bypass;
      pixel_q     <= pending_sof ? pending_q : s_tdata;
    end else if (start_slot && in_frame && take) begin
      pixel_q <= s_tdata;
    end
    if (early) begin
      pending_q    <= s_tdata;
      pending_last <= s_tlast;
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 4'd0;
      bist_q <= 1'b0;
    end else begin
      bist_q    <= bist_active;
      events[0] <= early;
      events[1] <= short_line;
      events[2] <= drop;
      events[3] <= bist_active & ~bist_q & (in_frame | draining);
    end
  end

  // Line buffer access. Reads fetch the next word in the first cycle of the slot before
  // it is needed, so the read register changes only after this slot's column is taken.
  assign read_slot  = in_frame & (((x[LB-1:0] == LB'(LANES - 1)) & (x + XW'(1) < width_q)) | line_end);
  assign write_slot = in_frame & ((x[LB-1:0] == LB'(LANES - 1)) | last_word);
  assign read_now   = run & phase[0] & read_slot;
  assign write_now  = run & phase[1] & write_slot;
  assign read_addr  = line_end ? 8'd0 : 8'((x + XW'(1)) >> LB);

  // The three padding slots after a line reach the last lane of its last word only when
  // that word holds at least LANES - 3 pixels. With eight lanes a shorter last word is
  // written in the slot of pixel W-1, and its lanes from there on take that pixel.
  if (LANES > 4) begin : g_last_word
    assign last_word = (x == width_less1) & (width_less1[LB-1:0] < LB'(LANES - 4));
  end else begin : g_no_last_word
    assign last_word = 1'b0;
  end

  always_comb begin
    case (rot)
      2'd0: begin
        top_word    = guide_rdata0;
        mid_word    = guide_rdata1;
        bottom_word = guide_rdata2;
      end
      2'd1: begin
        top_word    = guide_rdata1;
        mid_word    = guide_rdata2;
        bottom_word = guide_rdata0;
      end
      default: begin
        top_word    = guide_rdata2;
        mid_word    = guide_rdata0;
        bottom_word = guide_rdata1;
      end
    endcase
  end

  // guide
  always_comb begin
    guide_ce = 3'b000;
    if (read_now) begin
      guide_ce = 3'b111;
    end else if (write_now) begin
      guide_ce[rot] = 1'b1;
    end
  end

  assign guide_we    = write_now;
  assign guide_addr  = phase[0] ? read_addr : 8'(x >> LB);

  always_comb begin
    line_word = {pixel_q, {32*(LANES-1){1'b0}}};
    for (int k = 0; k < LANES - 1; k++) begin
      line_word[32*k +: 32] = (k < LANES - 4 && x[LB-1:0] <= LB'(k)) ? pixel_q : wbuf[k];
    end
  end

  assign guide_wdata = line_flush ? bottom_word : line_word;

  // band history: bit 0 of a pixel is row c-1, bit 5 row c-6
  assign hist_lane = hist_rdata[6*lane +: 6];
  assign t_live    = line_flush ? hist_lane[0] : (pixel_q[7:0] >= threshold_q);
  assign hist_ce   = read_now | write_now;
  assign hist_we   = write_now;
  assign hist_addr = guide_addr;

  always_comb begin
    hist_wdata = '0;
    for (int k = 0; k < LANES; k++) begin
      logic t_k;
      t_k = (k == LANES - 1 || (k < LANES - 4 && x[LB-1:0] <= LB'(k))) ? t_live : tbuf[k];
      if (c == 12'd0) begin
        hist_wdata[6*k +: 6] = {6{t_k}};
      end else begin
        hist_wdata[6*k +: 6] = {hist_rdata[6*k +: 5], t_k};
      end
    end
  end

  // column bank
  logic column_clk;

  mar_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (run & phase[1]),
    .test_se (scan_enable),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_top    <= (c == 12'd2) ? mid_word[32*lane +: 32] : top_word[32*lane +: 32];
    col_mid    <= mid_word[32*lane +: 32];
    col_bottom <= bottom_word[32*lane +: 32];
    col_t      <= {hist_lane, t_live};
    col_first  <= (x == XW'(0));
  end

  // write buffers, one per lane of the word
  for (genvar k = 0; k < LANES - 1; k++) begin : g_write_buffer
    logic        buffer_clk;
    logic [31:0] pixel;
    logic        t;

    mar_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (run & phase[1] & (x[LB-1:0] == LB'(k))),
      .test_se (scan_enable),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      pixel <= pixel_q;
      t     <= t_live;
    end

    assign wbuf[k] = pixel;
    assign tbuf[k] = t;
  end

  // Every word in use has been written in this frame: rows c-3..c-1 from line 3 on, the
  // history from line 1 on.
  always_ff @(posedge clk) begin
    if (!rst && run && phase[1] && in_frame && c >= 12'd3) begin
      assert (!$isunknown({top_word[32*lane +: 32], mid_word[32*lane +: 32], bottom_word[32*lane +: 32]}));
    end
    if (!rst && run && phase[1] && in_frame && c >= 12'd1) begin
      assert (!$isunknown(hist_lane));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
    end else if (run && phase[1]) begin
      col_valid <= in_frame;
    end
  end

endmodule
