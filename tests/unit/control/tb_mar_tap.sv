// Test access port bench
`timescale 1ns/1ps

module tb_mar_tap;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_TEST_MODE   = 4'b0100;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  // interface document, Test access port: version 2, part 0x4D41, manufacturer 0, bit 0 one
  localparam logic [31:0] IDCODE_VALUE   = 32'h24D4_1001;
  localparam logic [3:0]  IDCODE_VERSION = 4'h2;
  localparam logic [15:0] IDCODE_PART    = 16'h4D41;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic bist_run;
  logic test_mode;
  logic bist_done = 1'b0;
  logic [7:0] bist_fail = 8'd0;
  logic [63:0] bist_fail_addr = 64'd0;

  // The chip retimes tdo and tdo_en on the falling edge; the tester drives tms and tdi
  // after that edge and samples the retimed tdo at the rising one.
  logic tdo_pin;
  logic tdo_en_pin;

  always_ff @(negedge tck) begin
    tdo_pin    <= tdo;
    tdo_en_pin <= tdo_en;
  end

  int errors = 0;

  always #10 tck = ~tck;

  mar_tap u_tap (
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

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $realtime, what);
    end
  endtask

  // One tck cycle: drive after the falling edge, sample at the rising edge.
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value, output bit enabled);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo_pin;
    enabled = tdo_en_pin;
    #1;
  endtask

  task automatic move(input bit tms_value);
    bit unused_tdo;
    bit unused_enabled;
    clock(tms_value, 1'b0, unused_tdo, unused_enabled);
    check(!unused_enabled, "tdo_en high outside a shift state");
  endtask

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle through a shift of length bits back to Run-Test/Idle.
  task automatic scan(input bit instruction_scan, input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    bit out_bit;
    bit enabled;
    data_out = '0;
    move(1'b1);
    if (instruction_scan) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], out_bit, enabled);
      data_out[i] = out_bit;
      check(enabled, $sformatf("tdo_en low at shift bit %0d", i));
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [127:0] captured;
    scan(1'b1, 4, {124'd0, code}, captured);
    check(captured[3:0] == 4'b0001, $sformatf("IR captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic read_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  logic [127:0] captured;
  logic [127:0] pattern;
  logic [72:0] status_expected;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    #35;
    trst_n = 1'b1;
    move(1'b0);

    // IDCODE is the reset instruction
    read_data(32, '0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
    check(captured[0] == 1'b1 && captured[11:1] == 11'd0, $sformatf("IDCODE bit 0 / manufacturer %h", captured[11:0]));
    check(captured[27:12] == IDCODE_PART, $sformatf("IDCODE part number %h", captured[27:12]));
    check(captured[31:28] == IDCODE_VERSION, $sformatf("IDCODE version %h", captured[31:28]));
    load_instruction(IR_IDCODE);
    read_data(40, 128'hA5, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h after loading it", captured[31:0]));
    check(captured[39:32] == 8'hA5, "tdi did not follow IDCODE out");

    // BYPASS: one bit of delay, capturing 0
    pattern = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    load_instruction(IR_BYPASS);
    read_data(64, pattern, captured);
    check(captured[63:0] == {pattern[62:0], 1'b0}, $sformatf("BYPASS gave %h", captured[63:0]));
    // every code that is not listed selects BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code inside {1, 2, 3, 4, 15}) begin
        continue;
      end
      load_instruction(4'(code));
      read_data(16, pattern >> code, captured);
      check(captured[15:0] == {pattern[code +: 15], 1'b0},
            $sformatf("unused code %b does not select BYPASS (%h)", 4'(code), captured[15:0]));
    end

    // BIST_CTRL and TEST_MODE
    load_instruction(IR_BIST_CTRL);
    read_data(1, 128'd1, captured);
    check(captured[0] == 1'b0, "BIST_CTRL captured 1 after reset");
    check(bist_run, "BIST run bit not set at Update-DR");
    read_data(1, 128'd1, captured);
    check(captured[0] == 1'b1, "BIST_CTRL does not capture the run bit");
    load_instruction(IR_TEST_MODE);
    check(bist_run, "run bit changed with the instruction");
    read_data(1, 128'd1, captured);
    check(test_mode && captured[0] == 1'b0, "test mode not set");
    read_data(1, 128'd0, captured);
    check(!test_mode && captured[0] == 1'b1, "test mode not cleared or not captured");

    // BIST_STATUS: zeros until done
    bist_fail = 8'b1010_0101;
    bist_fail_addr = 64'hF7E6_D5C4_B3A2_9180;
    load_instruction(IR_BIST_STATUS);
    read_data(73, '0, captured);
    check(captured[72:0] == '0, $sformatf("BIST_STATUS %h while done is low", captured[72:0]));
    bist_done = 1'b1;
    repeat (3) @(posedge tck);
    read_data(73, '0, captured);
    status_expected = {bist_fail_addr, bist_fail, 1'b1};
    check(captured[72:0] == status_expected, $sformatf("BIST_STATUS %h, expected %h", captured[72:0], status_expected));
    // the test protocol's example: u_guide1 (k = 2) first fails at 0x5A, so bit 3 reads 1
    // and bits 25 to 32 read 0x5A
    bist_done = 1'b0;
    repeat (3) @(posedge tck);
    bist_fail = 8'b0000_0100;
    bist_fail_addr = 64'h0000_0000_005A_0000;
    bist_done = 1'b1;
    repeat (3) @(posedge tck);
    read_data(73, '0, captured);
    check(captured[0] == 1'b1 && captured[3] == 1'b1 && captured[32:25] == 8'h5A,
          $sformatf("BIST_STATUS example reads %h", captured[72:0]));
    check((captured[72:0] & ~73'h1_FE00_0009) == '0, $sformatf("BIST_STATUS example has other bits set: %h", captured[72:0]));
    // done low again: the whole register reads 0
    bist_done = 1'b0;
    repeat (3) @(posedge tck);
    read_data(73, '0, captured);
    check(captured[72:0] == '0, $sformatf("BIST_STATUS %h after done fell", captured[72:0]));
    // set the run bit again, so that trst_n below has one to clear
    load_instruction(IR_BIST_CTRL);
    read_data(1, 128'd1, captured);
    check(bist_run, "BIST run bit not set");

    // trst_n in a shift clears the controller, the instruction and both bits
    move(1'b1);
    move(1'b0);
    move(1'b0);
    #3;
    trst_n = 1'b0;
    #25;
    check(!bist_run && !test_mode && !tdo_en && !tdo, "trst_n did not clear the TAP");
    trst_n = 1'b1;
    move(1'b0);
    read_data(32, '0, captured);
    check(captured[31:0] == IDCODE_VALUE, "instruction after trst_n is not IDCODE");

    // five tms ones clear both bits too
    load_instruction(IR_BIST_CTRL);
    read_data(1, 128'd1, captured);
    load_instruction(IR_TEST_MODE);
    read_data(1, 128'd1, captured);
    check(test_mode && bist_run, "test mode or run bit not set");
    reset_by_tms();
    check(!test_mode && !bist_run, "Test-Logic-Reset kept test mode");
    read_data(32, '0, captured);
    check(captured[31:0] == IDCODE_VALUE, "instruction after Test-Logic-Reset is not IDCODE");

    // Pause-DR and Exit2-DR keep the shift going
    load_instruction(IR_BYPASS);
    begin
      bit out_bit;
      bit enabled;
      logic [3:0] bits_out;
      move(1'b1);
      move(1'b0);
      move(1'b0);
      clock(1'b0, 1'b1, out_bit, enabled);
      bits_out[0] = out_bit;
      clock(1'b1, 1'b0, out_bit, enabled);
      bits_out[1] = out_bit;
      move(1'b0);
      move(1'b0);
      move(1'b1);
      move(1'b0);
      clock(1'b0, 1'b1, out_bit, enabled);
      bits_out[2] = out_bit;
      clock(1'b1, 1'b0, out_bit, enabled);
      bits_out[3] = out_bit;
      move(1'b1);
      move(1'b0);
      check(bits_out == 4'b1010, $sformatf("BYPASS through Pause-DR gave %b", bits_out));
    end

    if (errors == 0) begin
      $display("tb_mar_tap: PASS");
      $finish;
    end else begin
      $display("tb_mar_tap: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("ERROR: time-out");
    $display("tb_mar_tap: FAIL");
    $fatal(1);
  end

endmodule
