// Alpha port across a clk_isp reset, at the ports of mar2k_top, or of mar_top with
// +define+PORT_DUT=mar_top and +define+PORT_NO_SLICE (sources.py sets both from the
// design file). The specification (Alpha slice of the derivative) resets
// the slice's valids with isp_rst, so a reset ends every beat that the block holds:
//   1. after the power-up reset, m_axis_tvalid is 0, neither 1 nor unknown, while no
//      input has been sent;
//   2. a frame is sent with m_axis_tready low until the alpha stream stalls (in the
//      derivative the slice then holds a beat in its port register and one in its skid
//      register), and clk_isp is reset with both held;
//   3. after the reset m_axis_tvalid stays 0, first for STALLED_CYCLES with m_axis_tready
//      still low, where a held beat would be offered and kept, then for QUIET_CYCLES with
//      m_axis_tready high, with no input, since the frame was lost with the reset;
//   4. a new frame then brings output beats again, with m_axis_tready high.
// Registers start unknown, or at 0 in the Makefile's zero-start runs. Inputs change and
// ports are read after the falling edge of clk_isp.
`timescale 1ps/1ps

`ifndef PORT_DUT
`define PORT_DUT mar2k_top
`endif
`define PORT_TEXT(word) `"word`"

module tb_mar_port_reset;

  localparam int ISP_PERIOD = 943;
  localparam int QUIET_CYCLES = 300;
  localparam int STALLED_CYCLES = 20;
  localparam int POWER_UP_CYCLES = 50;
  // output of the first row needs some rows of input (about three at 2,048 pixels)
  localparam int FILL_LIMIT = 40_000;
  localparam int FILL_CYCLES = 100_000;
  localparam int STALL_CYCLES = 20;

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
  logic [255:0] stats_out_data;
  logic         stats_out_valid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tdo;
  logic         tdo_en;
  logic [11:0]  scan_out;

  always #(ISP_PERIOD / 2) clk_isp = ~clk_isp;
  always #2000 clk_cfg = ~clk_cfg;
  always #10000 tck = ~tck;

  `PORT_DUT dut (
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
    .stats_in_data   (256'd0),
    .stats_in_valid  (1'b0),
    .stats_out_data  (stats_out_data),
    .stats_out_valid (stats_out_valid),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (8'd0),
    .cfg_wdata       (32'd0),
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

  int errors = 0;
  int line_pixels;
  longint cycle = 0;

  always @(posedge clk_isp)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic isp_cycles(input int count);
    repeat (count) @(negedge clk_isp);
  endtask

  // m_axis_tvalid must read 0 in each of the next count cycles, which begin first cycles
  // after the reset
  task automatic expect_quiet(input int count, input int first, input string what);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_isp);
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("%s: m_axis_tvalid is %b in cycle %0d after the reset, with no input since",
                       what, m_axis_tvalid, first + i + 1));
        return;
      end
    end
  endtask

  // Sends beats of a frame of line_pixels columns until m_axis_tvalid has been high for
  // stall_cycles cycles in a row, or returns 0 after FILL_LIMIT beats or FILL_CYCLES cycles.
  task automatic send_until_output(input int stall_cycles, output bit seen);
    int sent = 0;
    int high = 0;
    int cycles = 0;
    seen = 1'b0;
    while (sent < FILL_LIMIT && cycles < FILL_CYCLES && !seen) begin
      s_axis_tdata  = $urandom;
      s_axis_tuser  = sent == 0;
      s_axis_tlast  = sent % line_pixels == line_pixels - 1;
      s_axis_tvalid = 1'b1;
      @(posedge clk_isp);
      if (s_axis_tready === 1'b1)
        sent++;
      cycles++;
      @(negedge clk_isp);
      high = m_axis_tvalid === 1'b1 ? high + 1 : 0;
      seen = high >= stall_cycles;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    $display("tb_mar_port_reset: %0d input beats sent, output %s", sent,
             seen ? "offered" : "not offered");
  endtask

  initial begin
    bit seen;
    line_pixels = dut.LINE_PIXELS;
    $display("tb_mar_port_reset: %s, lines of %0d pixels", `PORT_TEXT(`PORT_DUT), line_pixels);

    // 1. power-up reset of all three domains
    isp_cycles(20);
    trst_n = 1'b1;
    cfg_rst_n = 1'b1;
    isp_cycles(2);
    isp_rst_n = 1'b1;
    expect_quiet(POWER_UP_CYCLES, 0, "after the power-up reset");

    // 2. stall the alpha stream and reset clk_isp with beats held
    send_until_output(STALL_CYCLES, seen);
    if (!seen)
      fail("no alpha beat offered to the stalled port");
`ifndef PORT_NO_SLICE
    // the derivative's slice is full, so the reset finds a beat in its skid register
    if (dut.g_alpha_slice.u_alpha_slice.skid_valid !== 1'b1 ||
        dut.g_alpha_slice.u_alpha_slice.valid_q !== 1'b1)
      fail("the alpha slice does not hold two beats before the reset");
`endif
    isp_rst_n = 1'b0;
    isp_cycles(8);
    isp_rst_n = 1'b1;

    // 3. nothing is offered after the reset, first with the port still stalled, so that a
    // held beat cannot leave unseen, then with the port ready
    expect_quiet(STALLED_CYCLES, 0,
                 "after a clk_isp reset with the alpha stream stalled, m_axis_tready low");
    m_axis_tready = 1'b1;
    expect_quiet(QUIET_CYCLES, STALLED_CYCLES,
                 "after a clk_isp reset with the alpha stream stalled, m_axis_tready high");

    // 4. a new frame brings output again
    send_until_output(1, seen);
    if (!seen)
      fail("no alpha beat after the reset and a new frame");

    if (errors == 0)
      $display("tb_mar_port_reset: PASS");
    else
      $display("tb_mar_port_reset: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
