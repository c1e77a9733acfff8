// Register port and set crossing bench
`timescale 1ps/1ps

module tb_mar_regs;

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

  // the block's SOLVE_CYCLES, and ID as the interface document gives it for release 1.3:
  // block code 0x4D41, version 0x03, SOLVE_CYCLES in [3:0]
  localparam int         SOLVE_CYCLES      = 8;
  localparam logic [31:0] ID_VALUE         = 32'h4D41_0308;

  logic clk_cfg = 1'b0;
  logic clk_isp = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic isp_rst_n = 1'b0;
  logic cfg_rst;
  logic isp_rst;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;

  logic        isp_set_valid;
  logic        isp_set_new;
  logic [10:0] isp_width;
  logic [10:0] isp_height;
  logic [7:0]  isp_threshold;
  logic [15:0] isp_epsilon;
  logic [6:0]  isp_alpha_core;
  logic        isp_bypass;
  logic [3:0]  isp_event = 4'd0;

  int errors = 0;
  int sets_received = 0;

  // clk_cfg 4 ns, clk_isp 943 ps, with no common phase; the seed gives clk_isp's phase
  int isp_phase;
  always #2000 clk_cfg = ~clk_cfg;
  initial begin
    isp_phase = 1 + $urandom % 943;
    $display("clk_isp phase %0d ps", isp_phase);
    #(isp_phase);
    forever #472 clk_isp = ~clk_isp;
  end

  mar_reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  mar_reset_sync u_isp_reset_sync (
    .clk         (clk_isp),
    .rst_n_async (isp_rst_n),
    .rst         (isp_rst)
  );

  mar_regs #(
    .SOLVE_CYCLES (SOLVE_CYCLES)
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
    .isp_set_valid (isp_set_valid),
    .isp_set_new   (isp_set_new),
    .isp_width     (isp_width),
    .isp_height    (isp_height),
    .isp_threshold (isp_threshold),
    .isp_epsilon   (isp_epsilon),
    .isp_alpha_core(isp_alpha_core),
    .isp_bypass    (isp_bypass),
    .isp_event     (isp_event)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $realtime, what);
    end
  endtask

  // port monitors
  logic ack_before = 1'b0;
  logic read_before = 1'b0;

  always @(negedge clk_cfg) begin
    if (cfg_ack && ack_before) begin
      check(1'b0, "cfg_ack high two cycles in a row");
    end
    if (!test_mode && cfg_rdata != 32'd0 && !(cfg_ack && cfg_req && !cfg_write)) begin
      check(1'b0, $sformatf("cfg_rdata %h outside a read's acknowledge", cfg_rdata));
    end
    ack_before = cfg_ack;
  end

  // clk_isp monitors: the set changes only with isp_set_new, which lasts one cycle
  logic [53:0] set_before;
  logic new_before = 1'b0;
  logic rst_before = 1'b1;

  always @(negedge clk_isp) begin
    if (isp_rst) begin
      check(!(isp_set_new === 1'b1 && rst_before === 1'b1), "isp_set_new in a clk_isp reset");
    end else if (isp_set_new) begin
      sets_received++;
      check(!new_before, "isp_set_new longer than one cycle");
      check(isp_set_valid, "isp_set_new without isp_set_valid");
    end else if (isp_set_valid) begin
      check({isp_width, isp_height, isp_threshold, isp_epsilon, isp_alpha_core, isp_bypass} === set_before,
            "received set changed without isp_set_new");
    end
    set_before = {isp_width, isp_height, isp_threshold, isp_epsilon, isp_alpha_core, isp_bypass};
    new_before = isp_set_new;
    rst_before = isp_rst;
  end

  // Requests start just after a clk_cfg edge; cycles counts the request's cycles up to
  // and including the one with cfg_ack.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < 200);
    rdata = cfg_rdata;
    check(cfg_ack, $sformatf("no cfg_ack for address %h", addr));
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int cycles;
    access(1'b1, addr, wdata, unused, cycles);
    check(cycles == 2, $sformatf("write to %h acknowledged in cycle %0d", addr, cycles));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    int cycles;
    access(1'b0, addr, 32'd0, rdata, cycles);
    check(cycles == 2, $sformatf("read of %h acknowledged in cycle %0d", addr, cycles));
    check(rdata == value, $sformatf("register %h reads %h, expected %h", addr, rdata, value));
  endtask

  task automatic commit(output int cycles);
    logic [31:0] unused;
    access(1'b1, ADDR_COMMIT, 32'd1, unused, cycles);
    check(cycles >= 6 && cycles <= 20, $sformatf("COMMIT acknowledged in cycle %0d", cycles));
  endtask

  // the received set: size, threshold, epsilon, ALPHA_CORE and CONTROL.BYPASS
  task automatic expect_isp_set(input logic [10:0] width, input logic [10:0] height,
                                input logic [7:0] threshold, input logic [15:0] epsilon,
                                input logic [6:0] core, input logic bypass);
    check(isp_set_valid, "no set in clk_isp");
    check(isp_width === width && isp_height === height && isp_threshold === threshold && isp_epsilon === epsilon
          && isp_alpha_core === core && isp_bypass === bypass,
          $sformatf("clk_isp set %0d x %0d, %0d, %0d, core %0d, bypass %b; expected %0d x %0d, %0d, %0d, core %0d, bypass %b",
                    isp_width, isp_height, isp_threshold, isp_epsilon, isp_alpha_core, isp_bypass,
                    width, height, threshold, epsilon, core, bypass));
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #1;
  endtask

  task automatic isp_reset(input int cycles);
    @(posedge clk_isp);
    #1;
    isp_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_isp);
    #1;
    isp_rst_n = 1'b1;
  endtask

  task automatic raise_event(input logic [3:0] bits);
    @(posedge clk_isp);
    #1;
    isp_event = bits;
    @(posedge clk_isp);
    #1;
    isp_event = 4'd0;
  endtask

  task automatic wait_set(input int sets_before);
    int waited = 0;
    while (sets_received == sets_before && waited < 200) begin
      @(posedge clk_cfg);
      waited++;
    end
    check(sets_received > sets_before, "no set arrived in clk_isp");
    #1;
  endtask

  int cycles;
  int sets_before;
  int ack_count;
  logic [31:0] rdata;

  always @(posedge clk_cfg) begin
    if (cfg_ack) begin
      ack_count++;
    end
  end

  // the set that the datapath holds, as the bench expects it
  logic [10:0] set_width;
  logic [10:0] set_height;
  logic [7:0]  set_threshold;
  logic [15:0] set_epsilon;
  logic [6:0]  set_core;
  logic        set_bypass;

  task automatic expect_current_set();
    expect_isp_set(set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    ack_count = 0;

    // Both resets together: the datapath has no set and asks for the committed one.
    #20000;
    isp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_cycles(1);
    check(!isp_set_valid, "set valid without a transfer");
    sets_received = 0;
    wait_set(0);
    expect_isp_set(11'd1024, 11'd768, 8'd128, 16'd64, 7'd0, 1'b0);

    // reset values and unused addresses
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_FRAME_WIDTH, 32'd1024);
    expect_register(ADDR_FRAME_HEIGHT, 32'd768);
    expect_register(ADDR_THRESHOLD, 32'd128);
    expect_register(ADDR_EPSILON, 32'd64);
    expect_register(ADDR_COMMIT, 32'd0);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_COMMITTED, {11'd768, 11'd1024, 2'd0, 8'd128});
    expect_register(ADDR_ALPHA_CORE, 32'd0);
    expect_register(ADDR_CONTROL, 32'd0);
    expect_register(8'h01, 32'd0);
    expect_register(8'h02, 32'd0);
    expect_register(8'h03, 32'd0);
    expect_register(8'h0D, 32'd0);
    expect_register(8'h0F, 32'd0);
    expect_register(8'h10, 32'd0);
    expect_register(8'h44, 32'd0);
    expect_register(8'h8C, 32'd0);
    expect_register(8'hFF, 32'd0);

    // writes and clamps
    write_register(ADDR_FRAME_WIDTH, 32'd640);
    expect_register(ADDR_FRAME_WIDTH, 32'd640);
    write_register(ADDR_FRAME_WIDTH, 32'd7);
    expect_register(ADDR_FRAME_WIDTH, 32'd8);
    write_register(ADDR_FRAME_WIDTH, 32'd1025);
    expect_register(ADDR_FRAME_WIDTH, 32'd1024);
    write_register(ADDR_FRAME_WIDTH, 32'h0001_0010);
    expect_register(ADDR_FRAME_WIDTH, 32'd1024);
    write_register(ADDR_FRAME_WIDTH, 32'd8);
    expect_register(ADDR_FRAME_WIDTH, 32'd8);
    write_register(ADDR_FRAME_HEIGHT, 32'd0);
    expect_register(ADDR_FRAME_HEIGHT, 32'd8);
    write_register(ADDR_FRAME_HEIGHT, 32'd2048);
    expect_register(ADDR_FRAME_HEIGHT, 32'd2047);
    write_register(ADDR_FRAME_HEIGHT, 32'd2047);
    expect_register(ADDR_FRAME_HEIGHT, 32'd2047);
    write_register(ADDR_THRESHOLD, 32'h0000_01FE);
    expect_register(ADDR_THRESHOLD, 32'h0000_00FE);
    write_register(ADDR_EPSILON, 32'd15);
    expect_register(ADDR_EPSILON, 32'd16);
    write_register(ADDR_EPSILON, 32'h0001_2345);
    expect_register(ADDR_EPSILON, 32'h0000_FFFF);
    write_register(ADDR_EPSILON, 32'd1000);
    expect_register(ADDR_EPSILON, 32'd1000);
    // ALPHA_CORE: 0 to 127, writes above clamped to 127
    write_register(ADDR_ALPHA_CORE, 32'd127);
    expect_register(ADDR_ALPHA_CORE, 32'd127);
    write_register(ADDR_ALPHA_CORE, 32'd5);
    expect_register(ADDR_ALPHA_CORE, 32'd5);
    write_register(ADDR_ALPHA_CORE, 32'd128);
    expect_register(ADDR_ALPHA_CORE, 32'd127);
    write_register(ADDR_ALPHA_CORE, 32'h8000_0003);
    expect_register(ADDR_ALPHA_CORE, 32'd127);
    write_register(ADDR_ALPHA_CORE, 32'd0);
    expect_register(ADDR_ALPHA_CORE, 32'd0);
    // CONTROL: bit 0 BYPASS, writes to bits [31:1] ignored, unused bits read 0
    write_register(ADDR_CONTROL, 32'd1);
    expect_register(ADDR_CONTROL, 32'd1);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'd0);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'd1);
    write_register(ADDR_CONTROL, 32'h8000_0000);
    expect_register(ADDR_CONTROL, 32'd0);
    write_register(ADDR_CONTROL, 32'h0000_0002);
    expect_register(ADDR_CONTROL, 32'd0);
    // the register file alone: nothing reached the datapath or the committed set
    expect_isp_set(11'd1024, 11'd768, 8'd128, 16'd64, 7'd0, 1'b0);
    expect_register(ADDR_COMMITTED, {11'd768, 11'd1024, 2'd0, 8'd128});

    // read-only and unused addresses ignore writes
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_COMMITTED, 32'hFFFF_FFFF);
    write_register(8'h0D, 32'hFFFF_FFFF);
    write_register(8'h01, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_COMMITTED, {11'd768, 11'd1024, 2'd0, 8'd128});
    expect_register(8'h0D, 32'd0);
    expect_register(8'h01, 32'd0);
    expect_register(ADDR_CONTROL, 32'd0);

    // back-to-back requests: each acknowledged in its second cycle
    write_register(ADDR_FRAME_WIDTH, 32'd640);
    write_register(ADDR_FRAME_HEIGHT, 32'd480);
    write_register(ADDR_THRESHOLD, 32'd100);
    write_register(ADDR_ALPHA_CORE, 32'd10);
    write_register(ADDR_CONTROL, 32'd1);
    expect_register(ADDR_FRAME_WIDTH, 32'd640);

    // COMMIT sends the whole register file, c and BYPASS included; COMMITTED does not
    // show c and BYPASS
    sets_before = sets_received;
    commit(cycles);
    $display("COMMIT acknowledged in cycle %0d of its request", cycles);
    check(sets_received == sets_before + 1, "COMMIT did not deliver exactly one set");
    {set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass} =
        {11'd640, 11'd480, 8'd100, 16'd1000, 7'd10, 1'b1};
    expect_current_set();
    expect_register(ADDR_COMMITTED, {11'd480, 11'd640, 2'd0, 8'd100});
    expect_register(ADDR_CONTROL, 32'd1);

    // writes without COMMIT do not reach the datapath
    write_register(ADDR_CONTROL, 32'd0);
    write_register(ADDR_ALPHA_CORE, 32'd3);
    cfg_cycles(30);
    expect_current_set();
    expect_register(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_ALPHA_CORE, 32'd3);

    // status: sticky, W1C, about four cycles from the event
    raise_event(4'b0101);
    cfg_cycles(6);
    expect_register(ADDR_STATUS, 32'b0101);
    raise_event(4'b1000);
    cfg_cycles(6);
    expect_register(ADDR_STATUS, 32'b1101);
    write_register(ADDR_STATUS, 32'b0001);
    expect_register(ADDR_STATUS, 32'b1100);
    raise_event(4'b0010);
    raise_event(4'b0010);
    cfg_cycles(8);
    expect_register(ADDR_STATUS, 32'b1110);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'd0);

    // An event in the cycle of its clearing write sets the bit again. The synchronized
    // event is forced into the write's first cycle, where the write is taken, and held
    // at zero for one more cycle because a released register keeps the forced value.
    fork
      write_register(ADDR_STATUS, 32'b0100);
      begin
        force u_regs.event_cfg = 4'b0100;
        @(posedge clk_cfg);
        #1;
        force u_regs.event_cfg = 4'b0000;
        @(posedge clk_cfg);
        #1;
        release u_regs.event_cfg;
      end
    join
    cfg_cycles(6);
    expect_register(ADDR_STATUS, 32'b0100);
    write_register(ADDR_STATUS, 32'b0100);
    expect_register(ADDR_STATUS, 32'd0);

    // clk_isp reset: the set is sent again from the committed copy, never from the
    // register file (which now holds CONTROL 0 and c 3), and the events' toggles
    // returning to zero set no status bit
    raise_event(4'b1011);
    cfg_cycles(6);
    write_register(ADDR_STATUS, 32'hF);
    write_register(ADDR_FRAME_WIDTH, 32'd320);
    write_register(ADDR_THRESHOLD, 32'd7);
    sets_before = sets_received;
    isp_reset(10);
    check(!isp_set_valid, "set still valid after a clk_isp reset");
    wait_set(sets_before);
    expect_current_set();
    cfg_cycles(10);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_FRAME_WIDTH, 32'd320);

    // reads and writes are served during a clk_isp reset, COMMIT waits for the datapath
    fork
      isp_reset(40);
      begin
        cfg_cycles(2);
        expect_register(ADDR_FRAME_WIDTH, 32'd320);
        write_register(ADDR_FRAME_HEIGHT, 32'd240);
        commit(cycles);
        $display("COMMIT during a clk_isp reset acknowledged in cycle %0d", cycles);
      end
    join
    cfg_cycles(4);
    {set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass} =
        {11'd320, 11'd240, 8'd7, 16'd1000, 7'd3, 1'b0};
    expect_current_set();

    // clk_isp reset in the middle of a COMMIT: the crossing completes or restarts
    for (int delay = 1; delay <= 16; delay++) begin
      write_register(ADDR_THRESHOLD, 32'(delay));
      write_register(ADDR_ALPHA_CORE, 32'(delay + 20));
      write_register(ADDR_CONTROL, 32'(delay % 2));
      fork
        commit(cycles);
        begin
          repeat (delay) @(posedge clk_isp);
          isp_reset(9);
        end
      join
      cfg_cycles(12);
      {set_threshold, set_core, set_bypass} = {8'(delay), 7'(delay + 20), 1'(delay % 2)};
      expect_current_set();
    end

    // clk_cfg reset in the middle of a COMMIT: no acknowledge, the datapath keeps a
    // whole set (the old one or the new one, c and BYPASS included), the registers and
    // the committed set return to their defaults, and the next COMMIT works
    for (int delay = 1; delay <= 5; delay++) begin
      logic [53:0] old_set;
      logic [53:0] new_set;
      logic [53:0] got_set;
      old_set = {set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass};
      write_register(ADDR_FRAME_WIDTH, 32'd100 + 32'(delay));
      write_register(ADDR_ALPHA_CORE, 32'd50 + 32'(delay));
      write_register(ADDR_CONTROL, 32'(~set_bypass));
      new_set = {11'd100 + 11'(delay), set_height, set_threshold, set_epsilon, 7'd50 + 7'(delay), ~set_bypass};
      cfg_req = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = ADDR_COMMIT;
      ack_count = 0;
      cfg_cycles(delay);
      cfg_rst_n = 1'b0;
      cfg_cycles(1);
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_cycles(9);
      cfg_rst_n = 1'b1;
      cfg_cycles(30);
      check(ack_count == 0, $sformatf("COMMIT acknowledged across a clk_cfg reset (cycle %0d)", delay));
      got_set = {isp_width, isp_height, isp_threshold, isp_epsilon, isp_alpha_core, isp_bypass};
      check(isp_set_valid && (got_set === old_set || got_set === new_set),
            $sformatf("clk_isp set %h after a clk_cfg reset in cycle %0d; expected %h or %h",
                      got_set, delay, old_set, new_set));
      $display("clk_cfg reset in cycle %0d of a COMMIT: clk_isp kept width %0d, core %0d, bypass %b",
               delay, isp_width, isp_alpha_core, isp_bypass);
      {set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass} = got_set;
      expect_register(ADDR_FRAME_WIDTH, 32'd1024);
      expect_register(ADDR_FRAME_HEIGHT, 32'd768);
      expect_register(ADDR_THRESHOLD, 32'd128);
      expect_register(ADDR_EPSILON, 32'd64);
      expect_register(ADDR_ALPHA_CORE, 32'd0);
      expect_register(ADDR_CONTROL, 32'd0);
      expect_register(ADDR_COMMITTED, {11'd768, 11'd1024, 2'd0, 8'd128});
      // the datapath keeps its set through further clk_cfg cycles
      cfg_cycles(20);
      expect_current_set();
      if (delay % 2 == 1) begin
        // a clk_isp reset brings the committed defaults, BYPASS cleared
        sets_before = sets_received;
        isp_reset(9);
        wait_set(sets_before);
        {set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass} =
            {11'd1024, 11'd768, 8'd128, 16'd64, 7'd0, 1'b0};
        expect_current_set();
      end
      write_register(ADDR_FRAME_HEIGHT, 32'd240);
      write_register(ADDR_FRAME_WIDTH, 32'd320);
      write_register(ADDR_CONTROL, 32'(delay % 2));
      commit(cycles);
      {set_width, set_height, set_threshold, set_epsilon, set_core, set_bypass} =
          {11'd320, 11'd240, 8'd128, 16'd64, 7'd0, 1'(delay % 2)};
      expect_current_set();
    end

    // a request held through a clk_cfg reset is served after it
    cfg_req = 1'b1;
    cfg_addr = ADDR_FRAME_WIDTH;
    ack_count = 0;
    cfg_cycles(1);
    cfg_rst_n = 1'b0;
    cfg_cycles(3);
    ack_count = 0;
    cfg_cycles(7);
    check(ack_count == 0, "cfg_ack after the third edge of a clk_cfg reset");
    cfg_rst_n = 1'b1;
    cfg_cycles(1);
    do @(negedge clk_cfg); while (!cfg_ack);
    check(cfg_rdata == 32'd1024, "request held through a clk_cfg reset read wrong data");
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;

    // test mode holds cfg_ack low
    test_mode = 1'b1;
    cfg_req = 1'b1;
    ack_count = 0;
    cfg_cycles(10);
    check(ack_count == 0, "cfg_ack in test mode");
    cfg_req = 1'b0;
    test_mode = 1'b0;
    cfg_cycles(4);
    expect_register(ADDR_ID, ID_VALUE);
    expect_current_set();

    if (errors == 0) begin
      $display("tb_mar_regs: PASS");
      $finish;
    end else begin
      $display("tb_mar_regs: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #10ms;
    $display("ERROR: time-out");
    $display("tb_mar_regs: FAIL");
    $fatal(1);
  end

endmodule
