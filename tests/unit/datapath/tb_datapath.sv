// Smoke testbench of mar_top: streams one case of tests/cases and compares the alpha stream
`timescale 1ps / 1ps

module tb_datapath;

  parameter int SOLVE_CYCLES = 4;
  localparam int MAX_BEATS = 1 << 16;

  logic         clk_isp = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         tck = 1'b0;
  logic         isp_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [7:0]   m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [255:0] stats_in_data = '0;
  logic         stats_in_valid = 1'b0;
  logic [255:0] stats_out_data;
  logic         stats_out_valid;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tdo;
  logic         tdo_en;
  logic [11:0]  scan_out;

  always #472 clk_isp = ~clk_isp;
  always #2000 clk_cfg = ~clk_cfg;
  always #10000 tck = ~tck;

  mar_top #(
    .SOLVE_CYCLES (SOLVE_CYCLES)
  ) dut (
    .clk_isp         (clk_isp),
    .isp_rst_n       (isp_rst_n),
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (cfg_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .stats_in_data   (stats_in_data),
    .stats_in_valid  (stats_in_valid),
    .stats_out_data  (stats_out_data),
    .stats_out_valid (stats_out_valid),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .tms             (1'b1),
    .tdi             (1'b0),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  logic [33:0] in_beats [MAX_BEATS];
  logic [9:0]  out_beats [MAX_BEATS];
  logic [31:0] cfg_words [4];
  logic [31:0] counts [2];
  int          in_count;
  int          out_count;
  int          received = 0;
  int          errors = 0;
  int          gaps = 0;
  int          stalls = 0;
  longint      cycle = 0;
  longint      accept_cycle [MAX_BEATS];
  int          accepted = 0;

  always @(posedge clk_isp) begin
    cycle <= cycle + 1;
  end

  // Stimulus changes and handshakes are sampled on falling edges, so that no read
  // races the registers updated on the rising edge.
  task automatic cfg_access(input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
  endtask

  // internal checks
  always @(posedge clk_isp) begin
    if (dut.u_output.push && dut.u_output.count == 3'd4 && !dut.u_output.pop) begin
      $display("ERROR output FIFO overflow at cycle %0d", cycle);
      errors++;
    end
  end

  // unit boundary trace, one line a slot, for comparing runs with different timing
  int trace = 0;

  always @(posedge clk_isp) begin
    if (trace != 0 && dut.run && dut.phase[0]) begin
      $fdisplay(trace, "M %0d %0d %h %h %h %h %h %h %h %h %h", dut.u_linebuf.x, dut.u_linebuf.c, dut.u_linebuf.pixel_q, dut.col_top, dut.col_mid, dut.col_bottom, dut.col_t,
                dut.sum_r, dut.sum_rr, dut.sum_bp, dut.sum_valid);
    end
    if (trace != 0 && dut.run && dut.phase[1]) begin
      $fdisplay(trace, "O %h %h %h %h %h %h %h", dut.a_r, dut.b_coef, dut.u_output.xo, dut.u_output.co,
                dut.u_output.pixel_chain[dut.u_output.PIXEL_DELAY-1], dut.in_band, dut.u_output.coef_rdata[0]);
    end
  end

  always @(posedge clk_isp) begin
    if (trace != 0) begin
      $fdisplay(trace, "C %0d ph %b run %b busy %b rdy %b vld %b take %b start %b drop %b np %b x %0d c %0d room %b cnt %0d data %h mv %b mr %b md %h push %b",
                cycle, dut.phase, dut.run, dut.u_linebuf.busy, dut.u_linebuf.tready_q, s_axis_tvalid,
                dut.u_linebuf.take, dut.u_linebuf.start_slot, dut.u_linebuf.drop, dut.u_linebuf.next_pixel,
                dut.u_linebuf.x, dut.u_linebuf.c, dut.out_room, dut.u_output.count, s_axis_tdata,
                m_axis_tvalid, m_axis_tready, {m_axis_tuser, m_axis_tlast, m_axis_tdata}, dut.u_output.push);
    end
  end

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = addr;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
    end
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  // BIST abort: the datapath is held as by a BIST run, the case is then sent again, and
  // the interrupted output frame must end in alpha 0 with its framing intact.
  int bist_at = 0;
  int frame_beats = 0;
  bit filling = 1'b0;
  logic [31:0] status;

  initial begin
    if ($value$plusargs("bist_at=%d", bist_at)) begin
      wait (cycle == longint'(bist_at));
      force dut.bist_active = 1'b1;
      repeat (300) @(posedge clk_isp);
      release dut.bist_active;
    end
  end

  int fill_frame = -1;

  function automatic logic [9:0] expected_beat(int index);
    if (bist_at != 0) begin
      return out_beats[index % frame_beats];
    end
    return out_beats[index];
  endfunction

  // output checker: a beat seen with TVALID and TREADY at a falling edge transfers at the next rising one
  always @(negedge clk_isp) begin
    if (stalls != 0) begin
      m_axis_tready = ($urandom_range(1, 100) > stalls);
    end else begin
      m_axis_tready = 1'b1;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (received >= out_count) begin
        $display("ERROR extra output beat %0d: %03h", received, {m_axis_tuser, m_axis_tlast, m_axis_tdata});
        errors++;
      end else if (bist_at != 0 && (fill_frame == received / frame_beats ||
                   (fill_frame < 0 && {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== expected_beat(received)))) begin
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== {expected_beat(received)[9:8], 8'd0}) begin
          $display("ERROR beat %0d after the BIST abort: got %03h, expected alpha 0 with framing %03h",
                   received, {m_axis_tuser, m_axis_tlast, m_axis_tdata}, expected_beat(received));
          errors++;
        end
        filling = 1'b1;
        fill_frame = received / frame_beats;
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== expected_beat(received)) begin
        if (errors < 20) begin
          $display("ERROR beat %0d (x %0d, y %0d): got %03h expected %03h", received,
                   received % cfg_words[0], received / cfg_words[0],
                   {m_axis_tuser, m_axis_tlast, m_axis_tdata}, expected_beat(received));
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    string case_name;
    string case_dir;
    longint timeout;
    real per_pixel;
    int width;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "natural_a";
    end
    if (!$value$plusargs("casedir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if ($test$plusargs("gaps")) begin
      gaps = 1;
    end
    if ($test$plusargs("trace")) begin
      trace = $fopen("trace.txt", "w");
    end
    if (!$value$plusargs("stall=%d", stalls)) begin
      stalls = 0;
    end
    foreach (counts[k]) begin
      counts[k] = 0;
    end
    $readmemh({case_dir, "/", case_name, ".cfg.hex"}, cfg_words);
    $readmemh({case_dir, "/", case_name, ".count.hex"}, counts);
    $readmemh({case_dir, "/", case_name, ".in.hex"}, in_beats, 0, counts[0] - 1);
    $readmemh({case_dir, "/", case_name, ".out.hex"}, out_beats, 0, counts[1] - 1);
    in_count = counts[0];
    out_count = counts[1];
    if (in_count <= 0 || out_count <= 0 || in_count > MAX_BEATS || out_count > MAX_BEATS) begin
      $display("FAIL %s: case files missing or unreadable in %s", case_name, case_dir);
      $finish;
    end
    width = cfg_words[0];
    frame_beats = out_count;
    if (bist_at != 0) begin
      out_count = 2 * frame_beats;
    end
    $display("case %s: %0d x %0d, threshold %0d, epsilon %0d, %0d beats in, %0d out",
             case_name, cfg_words[0], cfg_words[1], cfg_words[2], cfg_words[3], in_count, out_count);

    repeat (10) @(posedge clk_cfg);
    isp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    cfg_access(8'h04, cfg_words[0]);
    cfg_access(8'h05, cfg_words[1]);
    cfg_access(8'h06, cfg_words[2]);
    cfg_access(8'h07, cfg_words[3]);
    cfg_access(8'h08, 32'd1);

    @(negedge clk_isp);
    for (int k = 0; k < in_count; k++) begin
      if (gaps != 0) begin
        while ($urandom_range(0, 3) == 0) begin
          s_axis_tvalid = 1'b0;
          @(negedge clk_isp);
        end
      end
      s_axis_tdata  = in_beats[k][31:0];
      s_axis_tlast  = in_beats[k][32];
      s_axis_tuser  = in_beats[k][33];
      s_axis_tvalid = 1'b1;
      while (!s_axis_tready) begin
        @(negedge clk_isp);
      end
      accept_cycle[accepted] = cycle;
      accepted++;
      @(negedge clk_isp);
      if (bist_at != 0 && k == in_count - 1 && accepted == in_count) begin
        k = -1;
      end
    end
    s_axis_tvalid = 1'b0;

    timeout = cycle + 200000;
    while (received < out_count && cycle < timeout) begin
      @(posedge clk_isp);
    end
    repeat (200) @(posedge clk_isp);

    if (gaps == 0 && in_count >= 8 * width) begin
      per_pixel = real'(accept_cycle[6 * width] - accept_cycle[2 * width]) / real'(4 * width);
      $display("cycles a pixel, lines 2 to 6: %0.4f", per_pixel);
    end
    begin
      int expect_status;
      cfg_read(8'h09, status);
      $display("STATUS %h", status);
      if ($value$plusargs("status=%h", expect_status) && status != expect_status) begin
        $display("ERROR STATUS %h, expected %h", status, expect_status);
        errors++;
      end
    end
    if (filling && !status[3]) begin
      $display("ERROR alpha 0 fill without STATUS.BIST_ABORT");
      errors++;
    end
    if (received != out_count) begin
      $display("ERROR %0d output beats of %0d", received, out_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s: %0d beats", case_name, received);
    end else begin
      $display("FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
