// March C- through the TAP on a netlist of the block (MAR_DUT), from a chosen memory start
`timescale 1ns/1ps

module bist_netlist_tb;

  // clocks
  logic clk_isp = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  // clk_isp of the 1.06 GHz grade unless +isp_period_ns gives another
  real isp_half_ns = 0.4715;
  initial begin
    real period_ns;
    if ($value$plusargs("isp_period_ns=%f", period_ns)) isp_half_ns = period_ns / 2.0;
  end
  always #(isp_half_ns) clk_isp = ~clk_isp;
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

  longint isp_cycle = 0;
  always @(posedge clk_isp) isp_cycle <= isp_cycle + 1;

  // memory start, written by the script for the macros it found in the netlist, with
  // FILL_BITS the widest word among them
  int memory_start = 0;
  int unsigned fill_seed = 1;

  `include "memory_fill.svh"

  function automatic logic [FILL_BITS-1:0] fill_word();
    logic [FILL_BITS-1:0] word;
    for (int k = 0; k < FILL_BITS / 32; k++) begin
      fill_seed ^= fill_seed << 13;
      fill_seed ^= fill_seed >> 17;
      fill_seed ^= fill_seed << 5;
      word[32 * k +: 32] = fill_seed;
    end
    return memory_start == 1 ? '1 : word;
  endfunction

  // tdo is retimed on the falling edge of tck, as on the chip
  logic tdo_retimed = 1'b0;
  always @(negedge tck) tdo_retimed <= tdo;

  // Every TCK period is written to the file named by +tap_log, so that the test protocol's
  // sequence table is made from what this bench applies.
  int tap_log = 0;
  string tap_phase = "reset";

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic sample);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    sample = tdo_retimed;
    if (tap_log != 0)
      $fdisplay(tap_log, "%b %b %b %0d %s", tms_value, tdi_value, sample, isp_cycle, tap_phase);
  endtask

  task automatic tap_move(input logic tms_value);
    logic sample;
    tap_step(tms_value, 1'b0, sample);
  endtask

  // both scans start and end in Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic sample;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], sample);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  longint capture_cycle, update_cycle;

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic sample;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    capture_cycle = isp_cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
    end
    tap_move(1'b1);
    update_cycle = isp_cycle;
    tap_move(1'b0);
  endtask

  localparam int CYCLE_LIMIT = 20000;

  initial begin
    logic [127:0] data;
    longint start_cycle, cycles;
    bit done;
    int errors;
    string tap_log_path;

    errors = 0;
    void'($value$plusargs("memory_start=%d", memory_start));
    void'($value$plusargs("fill_seed=%d", fill_seed));
    if ($value$plusargs("tap_log=%s", tap_log_path)) begin
      tap_log = $fopen(tap_log_path, "w");
      if (tap_log == 0) begin
        $display("bist_netlist: cannot write %s", tap_log_path);
        errors++;
      end else begin
        $fdisplay(tap_log, "# tms tdi tdo clk_isp_cycle phase");
      end
    end

    // resets, each longer than its minimum
    #100.0;
    cfg_rst_n = 1'b1;
    isp_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge clk_isp);
    fill_memories();

    // run bit, then poll done alone
    tap_phase = "reset";
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);
    tap_phase = "instruction BIST_CTRL";
    tap_ir(4'b0010);
    tap_phase = "run bit";
    tap_dr(1, 128'h1, data);
    start_cycle = update_cycle;
    tap_phase = "instruction BIST_STATUS";
    tap_ir(4'b0011);
    done = 1'b0;
    tap_phase = "poll";
    while (!done && capture_cycle - start_cycle < CYCLE_LIMIT + 2000) begin
      tap_dr(1, '0, data);
      if (data[0] === 1'b1)
        done = 1'b1;
      else if (data[0] !== 1'b0) begin
        $display("bist_netlist: done reads %b", data[0]);
        errors++;
      end
    end
    cycles = capture_cycle - start_cycle;
    if (!done) begin
      $display("bist_netlist: no done within %0d clk_isp cycles", cycles);
      errors++;
    end

    // whole status
    tap_phase = "read";
    tap_dr(73, '0, data);
    $display("bist_netlist: BIST_STATUS %019h", data[72:0]);
    $display("bist_netlist: cycles %0d", cycles);
    if (data[0] !== 1'b1) begin
      $display("bist_netlist: done is %b in the full read", data[0]);
      errors++;
    end
    if (data[8:1] !== 8'h00) begin
      $display("bist_netlist: fail bits %b", data[8:1]);
      for (int k = 0; k < 8; k++)
        if (data[1 + k] !== 1'b0)
          $display("bist_netlist: macro %0d first failing address %0d", k, data[9 + 8 * k +: 8]);
      errors++;
    end
    if (done && cycles >= CYCLE_LIMIT) begin
      $display("bist_netlist: %0d cycles, the limit is under %0d", cycles, CYCLE_LIMIT);
      errors++;
    end

    if (tap_log != 0)
      $fclose(tap_log);
    if (errors == 0)
      $display("bist_netlist: PASS");
    else
      $error("bist_netlist: FAIL");
    $finish;
  end

  initial begin
    #2_000_000.0;
    $error("bist_netlist: watchdog");
    $finish;
  end

endmodule
