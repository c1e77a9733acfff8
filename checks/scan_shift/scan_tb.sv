// Scan shift testbench for the stitched netlist of the block (MAR_DUT)
`timescale 1ns/1ps

module scan_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
`ifdef SCAN_MARGIN
  localparam int MARGIN = `SCAN_MARGIN;
`else
  localparam int MARGIN = 32;
`endif

  logic         clk_isp = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         tck = 1'b0;
  logic         isp_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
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
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  `MAR_DUT dut (.*);

  `include "scan_chains.svh"

  int checks = 0;
  int failures = 0;
  int x_captured = 0;
  int handshake_cycles = 0;
  int handshake_high [4] = '{0, 0, 0, 0};
  bit clocked = 1'b0;
  logic captured [CHAINS][MAX_LENGTH];

  // Patterns from 100 on give the flop at position j bit (seed - 100) of j, so that a set of
  // them tells every position of a chain apart and any misordered element shows.
  function automatic logic pattern_bit(int seed, int chain, int index);
    logic [31:0] state;
    int          position;
    if (seed >= 100) begin
      position = MAX_LENGTH + MARGIN - 1 - index;
      return position >= 0 ? position[seed - 100] : 1'b0;
    end
    state = seed * 32'h9E37_79B1 + chain * 32'h85EB_CA77 + index * 32'hC2B2_AE3D;
    state ^= state >> 16;
    state *= 32'h85EB_CA6B;
    state ^= state >> 13;
    state *= 32'hC2B2_AE35;
    state ^= state >> 16;
    return state[0];
  endfunction

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) $display("scan shift mismatch: %s", what);
    end
  endtask

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_seen);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_seen = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  // Instruction, then a 1-bit data register; returns the bit shifted out of it.
  task automatic tap_write(input logic [3:0] instruction, input logic value, output logic captured_bit);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, instruction[bit_index], ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, value, captured_bit);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // One scan clock cycle: inputs apply at the falling edge, outputs are read just before the
  // rising edge, and only the named clocks pulse.
  task automatic scan_cycle(input logic [11:0] data_in, input bit pulse_isp, input bit pulse_cfg,
                            output logic [11:0] data_out);
    logic [3:0] handshake;
    scan_in = data_in;
    #(SCAN_PERIOD / 2 - 1.0);
    data_out = scan_out;
    // Registered handshake outputs go low at the first clock edge after test mode is set.
    handshake = {m_axis_tvalid, s_axis_tready, cfg_ack, stats_out_valid};
    if (clocked && handshake !== 4'b0000) begin
      handshake_cycles++;
      foreach (handshake_high[signal])
        if (handshake[3 - signal] !== 1'b0) handshake_high[signal]++;
      if (handshake_cycles == 1)
        $display("scan shift mismatch: at %0t m_axis_tvalid, s_axis_tready, cfg_ack, stats_out_valid are %b",
                 $time, handshake);
    end
    #1.0;
    clk_isp = pulse_isp;
    clk_cfg = pulse_cfg;
    #(SCAN_PERIOD / 2);
    clk_isp = 1'b0;
    clk_cfg = 1'b0;
    clocked = 1'b1;
  endtask

  // Shifts pattern `seed` in for MAX_LENGTH + MARGIN cycles. The first `length` bits out of
  // each chain are the state left by the last capture (from_state), the rest the pattern.
  task automatic shift(input int seed, input bit from_state);
    logic [11:0] data_in;
    logic [11:0] data_out;
    logic        expected;
    int          chain_length;
    for (int cycle = 0; cycle < MAX_LENGTH + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) data_in[chain] = pattern_bit(seed, chain, cycle);
      scan_cycle(data_in, 1'b1, 1'b1, data_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_length = length[chain];
        if (cycle >= chain_length) begin
          expected = pattern_bit(seed, chain, cycle - chain_length) ^ flop_parity[chain][chain_length - 1];
          check(data_out[chain] === expected,
                $sformatf("pattern %0d chain %0d cycle %0d: scan_out %b, expected %b", seed, chain, cycle,
                          data_out[chain], expected));
        end else if (from_state) begin
          expected = captured[chain][chain_length - 1 - cycle]
                     ^ flop_parity[chain][chain_length - 1] ^ flop_parity[chain][chain_length - 1 - cycle];
          if (expected !== 1'bx)
            check(data_out[chain] === expected,
                  $sformatf("unload chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                            data_out[chain], expected));
        end
      end
    end
  endtask

  // Every flop against the pattern shifted in last.
  task automatic check_loaded(input int seed);
    logic expected;
    int   wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++) begin
        expected = pattern_bit(seed, chain, MAX_LENGTH + MARGIN - 1 - position) ^ flop_parity[chain][position];
        if (probe[chain][position] !== expected) begin
          wrong++;
          if (wrong <= 5)
            $display("scan shift mismatch: pattern %0d, chain %0d position %0d holds %b, expected %b",
                     seed, chain, position, probe[chain][position], expected);
        end
      end
    check(wrong == 0, $sformatf("pattern %0d: %0d flops hold the wrong bit after the load", seed, wrong));
  endtask

  // One capture cycle with a single clock. Flops of the other clock must hold, and no flop may
  // capture X but the read registers behind the macros.
  task automatic capture(input bit on_isp, input int seed);
    logic [11:0] ignored;
    logic        expected;
    int          held_wrong = 0;
    int          unknown = 0;
    int          exempt_unknown = 0;
    scan_en = 1'b0;
    scan_cycle('0, on_isp, !on_isp, ignored);
    scan_en = 1'b1;
    #1.0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++) begin
        captured[chain][position] = probe[chain][position];
        if (on_cfg[chain][position] == on_isp) begin
          expected = pattern_bit(seed, chain, MAX_LENGTH + MARGIN - 1 - position) ^ flop_parity[chain][position];
          if (probe[chain][position] !== expected) held_wrong++;
        end else if ($isunknown(probe[chain][position])) begin
          if (exempt[chain][position]) begin
            exempt_unknown++;
          end else begin
            unknown++;
            if (unknown <= 5)
              $display("scan shift mismatch: chain %0d position %0d captured X on %s", chain, position,
                       on_isp ? "clk_isp" : "clk_cfg");
          end
        end
      end
    x_captured += exempt_unknown;
    $display("scan shift: capture on %s, %0d flops of the other clock changed, %0d captured X (%0d more in read registers)",
             on_isp ? "clk_isp" : "clk_cfg", held_wrong, unknown, exempt_unknown);
    check(held_wrong == 0, $sformatf("%0d flops changed without their clock", held_wrong));
    check(unknown == 0, $sformatf("%0d flops captured X", unknown));
  endtask

  initial begin
    logic captured_bit;
    logic ignored;
    load_chain_data();

    // test mode through the TAP, read back by a second scan of the register
    #(TCK_PERIOD);
    trst_n = 1'b1;
    for (int step = 0; step < 5; step++) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_write(4'b0100, 1'b1, captured_bit);
    tap_write(4'b0100, 1'b1, captured_bit);
    check(captured_bit === 1'b1, $sformatf("TEST_MODE reads back %b", captured_bit));
    $display("scan shift: test mode set through the TAP at %0t", $time);

    // flush and load, capture on each clock in turn, unload
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift(1, 1'b0);
    check_loaded(1);
    $display("scan shift: flush of pattern 1 done at %0t, %0d checks, %0d failures", $time, checks, failures);
    capture(1'b1, 1);
    shift(2, 1'b1);
    check_loaded(2);
    capture(1'b0, 2);
    shift(3, 1'b1);
    check_loaded(3);
    for (int bit_index = 0; bit_index < $clog2(MAX_LENGTH); bit_index++) begin
      shift(100 + bit_index, 1'b0);
      check_loaded(100 + bit_index);
    end
    $display("scan shift: %0d position patterns checked the order of every chain", $clog2(MAX_LENGTH));

    // Test mode must keep every handshake output low while the chains are in use.
    $display("scan shift: handshake outputs not low in %0d scan cycles (m_axis_tvalid %0d, s_axis_tready %0d, cfg_ack %0d, stats_out_valid %0d)",
             handshake_cycles, handshake_high[0], handshake_high[1], handshake_high[2], handshake_high[3]);
    check(handshake_cycles == 0, $sformatf("handshake outputs not low in %0d scan cycles", handshake_cycles));
    $display("scan shift: %0d chains, %0d checks, %0d failures, %0d read-register bits captured X", CHAINS,
             checks, failures, x_captured);
    if (failures != 0) begin
      $display("scan shift: FAIL");
      $error("scan shift failed");
    end else begin
      $display("scan shift: pass");
    end
    $finish;
  end

endmodule
