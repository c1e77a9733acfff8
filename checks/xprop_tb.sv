// Control outputs of the block (MAR_DUT) known after each reset, from an unknown start
`timescale 1ns/1ps

module xprop_tb;

  // clocks
  logic clk_isp = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  always #0.4715 clk_isp = ~clk_isp;
  always #2.0 clk_cfg = ~clk_cfg;
  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // ports at their idle values
  logic isp_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo, tdo_en;
  wire s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, stats_out_valid, cfg_ack;
  wire [7:0] m_axis_tdata;
  wire [255:0] stats_out_data;
  wire [31:0] cfg_rdata;
  wire [11:0] scan_out;

  `MAR_DUT dut (
    .clk_isp(clk_isp), .isp_rst_n(isp_rst_n), .clk_cfg(clk_cfg), .cfg_rst_n(cfg_rst_n),
    .tck(tck), .trst_n(trst_n),
    .s_axis_tdata(32'h0), .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready),
    .s_axis_tuser(1'b0), .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1),
    .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .stats_in_data(256'h0), .stats_in_valid(1'b0),
    .stats_out_data(stats_out_data), .stats_out_valid(stats_out_valid),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(8'h0), .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .scan_en(1'b0), .scan_in(12'h0), .scan_out(scan_out)
  );

  // monitors, each from the end of its domain's first reset
  bit isp_watch = 1'b0;
  bit cfg_watch = 1'b0;
  bit tck_watch = 1'b0;
  int unknowns = 0;
  int tdo_samples = 0;
  string phase = "power-up";
  int count [string];
  realtime first [string];
  realtime last [string];

  function automatic void unknown(string name, logic value);
    unknowns++;
    if (!count.exists(name)) begin
      count[name] = 0;
      first[name] = $realtime;
      $display("xprop: %s is %b at %0.1f ns, in the %s phase", name, value, $realtime, phase);
    end
    count[name]++;
    last[name] = $realtime;
  endfunction

  always @(negedge clk_isp)
    if (isp_watch) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", m_axis_tuser);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(stats_out_valid)) unknown("stats_out_valid", stats_out_valid);
    end

  always @(negedge clk_cfg)
    if (cfg_watch && $isunknown(cfg_ack)) unknown("cfg_ack", cfg_ack);

  always @(negedge tck)
    if (tck_watch) begin
      if ($isunknown(tdo_en)) unknown("tdo_en", tdo_en);
      if (tdo_en === 1'b1) begin
        tdo_samples++;
        if ($isunknown(tdo)) unknown("tdo", tdo);
      end
    end

  // resets for their minimum length, released away from a clock edge
  task automatic isp_reset();
    isp_rst_n = 1'b0;
    repeat (8) @(posedge clk_isp);
    #0.2 isp_rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge clk_cfg);
    #1.0 cfg_rst_n = 1'b1;
  endtask

  task automatic tap_reset();
    @(negedge tck);
    #2.0 trst_n = 1'b0;
    #20.0 trst_n = 1'b1;
  endtask

  // IDCODE read from Test-Logic-Reset, which drives tdo_en high for 32 bits
  task automatic read_idcode();
    logic [5:0] moves = 6'b001000;
    for (int i = 0; i < 6; i++) begin
      @(negedge tck);
      tms = moves[5 - i];
    end
    for (int i = 0; i < 32; i++) begin
      @(negedge tck);
      tms = (i == 31);
    end
    repeat (2) @(negedge tck) tms = 1'b1;
    repeat (5) @(negedge tck);
  endtask

  initial begin
    // At power-up both resets are held together for the longer minimum length, as the
    // interface requires, because each domain samples the other's handshake levels.
    fork
      begin
        isp_rst_n = 1'b0;
        repeat (8) @(posedge clk_cfg);
        @(posedge clk_isp);
        #0.2 isp_rst_n = 1'b1;
        isp_watch = 1'b1;
      end
      begin
        cfg_reset();
        cfg_watch = 1'b1;
      end
      begin
        #20.0 trst_n = 1'b1;
        tck_watch = 1'b1;
      end
    join
    repeat (400) @(posedge clk_isp);
    read_idcode();

    phase = "isp_rst_n";
    isp_reset();
    repeat (400) @(posedge clk_isp);

    phase = "cfg_rst_n";
    cfg_reset();
    repeat (400) @(posedge clk_isp);

    phase = "trst_n";
    tap_reset();
    read_idcode();
    repeat (100) @(posedge clk_isp);

    foreach (count[name])
      $display("xprop: %s unknown in %0d samples from %0.1f to %0.1f ns", name, count[name], first[name], last[name]);
    $display("xprop: %0d unknown samples, tdo sampled %0d times while enabled", unknowns, tdo_samples);
    if (tdo_samples < 60)
      $error("xprop: FAIL, tdo_en was high for %0d tck cycles, expected at least 60", tdo_samples);
    else if (unknowns != 0)
      $error("xprop: FAIL");
    else
      $display("xprop: PASS");
    $finish;
  end

endmodule
