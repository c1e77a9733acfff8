// Reads ID over the register port and IDCODE through the TAP on a netlist of the block (MAR_DUT),
// and compares them with +expect_id and +expect_idcode (hexadecimal).
`timescale 1ns/1ps

module revision_netlist_tb;

  logic clk_isp = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  always #0.4715 clk_isp = ~clk_isp;
  always #2.0 clk_cfg = ~clk_cfg;
  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  logic isp_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic cfg_req = 1'b0;
  logic [7:0] cfg_addr = 8'h0;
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
    .cfg_req(cfg_req), .cfg_write(1'b0), .cfg_addr(cfg_addr), .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .scan_en(1'b0), .scan_in(12'h0), .scan_out(scan_out)
  );

  logic tdo_retimed = 1'b0;
  always @(negedge tck) tdo_retimed <= tdo;

  task automatic tap_step(input logic tms_value, output logic sample);
    @(negedge tck);
    tms = tms_value;
    tdi = 1'b0;
    @(posedge tck);
    sample = tdo_retimed;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int cycles;
    @(negedge clk_cfg);
    cfg_addr = address;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      value = cfg_rdata;
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 50);
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    if (cycles >= 50) value = 'x;
  endtask

  initial begin
    logic [31:0] id, idcode, expect_id, expect_idcode;
    logic sample;
    int errors;

    errors = 0;
    if (!$value$plusargs("expect_id=%h", expect_id) || !$value$plusargs("expect_idcode=%h", expect_idcode)) begin
      $display("revision_netlist: +expect_id and +expect_idcode are required");
      $fatal(1);
    end

    // both resets held together for more than 8 clk_cfg cycles, as the interface asks
    repeat (12) @(posedge clk_cfg);
    isp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    repeat (8) @(posedge clk_cfg);

    read_register(8'h00, id);

    // after a TAP reset the instruction is IDCODE: Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    tap_step(1'b0, sample);
    tap_step(1'b1, sample);
    tap_step(1'b0, sample);
    tap_step(1'b0, sample);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, sample);
      idcode[i] = sample;
    end
    tap_step(1'b1, sample);
    tap_step(1'b0, sample);

    $display("revision_netlist: ID %08h (expected %08h), IDCODE %08h (expected %08h)", id, expect_id, idcode, expect_idcode);
    if (id !== expect_id) errors++;
    if (idcode !== expect_idcode) errors++;
    if (errors == 0) $display("revision_netlist: PASS");
    else $error("revision_netlist: FAIL");
    $finish;
  end

endmodule
