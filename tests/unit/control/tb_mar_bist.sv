// BIST of all eight macros through their wrappers and collars
`timescale 1ps/1ps

module tb_mar_bist;

  localparam int MACROS = 8;
  localparam int CYCLE_LIMIT = 20000;
  // test protocol, March C-: 10 x 256 operations, one a cycle; the synchronizer, the
  // edge detector and the compare pipeline add a few cycles ("about 2,600" in the
  // interface document)
  localparam int MARCH_OPS = 2560;
  localparam int RUN_CYCLES_MAX = 2600;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic run_request = 1'b0;

  logic       bist_active;
  logic       done;
  logic       bist_sel;
  logic       b_ce;
  logic       b_we;
  logic [7:0] b_addr;
  logic       b_wbit;
  logic       collar_start;
  logic       cmp_en;
  logic [7:0] cmp_addr;
  logic       cmp_expect;

  logic [127:0] rdata_wide [1:7];
  logic [31:0]  rdata_band;
  logic collar_clk;
  logic [MACROS-1:0] fail;
  logic [8*MACROS-1:0] fail_addr;

  // functional port, shared by every wrapper
  logic         f_ce = 1'b0;
  logic         f_load = 1'b0;
  logic         f_we = 1'b0;
  logic [7:0]   f_addr = 8'd0;
  logic [127:0] f_wdata = 128'd0;
  logic         scan_enable = 1'b0;

  int errors = 0;
  string fault_macro;
  int fault_addr = -1;
  int expect_macro = -1;
  string names [MACROS] = '{"u_band_hist", "u_guide0", "u_guide1", "u_guide2",
                            "u_coef0", "u_coef1", "u_coef2", "u_coef3"};

  always #472 clk = ~clk;
  always #10000 tck = ~tck;

  // the run bit comes from a tck register, as from the TAP
  logic run_bit = 1'b0;
  always_ff @(posedge tck) run_request <= run_bit;

  mar_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  mar_bist u_bist (
    .clk          (clk),
    .rst          (rst),
    .run_request  (run_request),
    .bist_active  (bist_active),
    .done         (done),
    .bist_sel     (bist_sel),
    .b_ce         (b_ce),
    .b_we         (b_we),
    .b_addr       (b_addr),
    .b_wbit       (b_wbit),
    .collar_start (collar_start),
    .cmp_en       (cmp_en),
    .cmp_addr     (cmp_addr),
    .cmp_expect   (cmp_expect)
  );

  // The collars' clock gate, as mar_top has it: the results change only in reset, at a
  // BIST start and under a compare.
  mar_clock_gate u_collar_gate (
    .clk     (clk),
    .enable  (rst | collar_start | cmp_en),
    .test_se (scan_enable),
    .gclk    (collar_clk)
  );

  // macros in the order of BIST_STATUS: u_band_hist, u_guide0..2, u_coef0..3
  mar_sram_256x32 u_band_hist (
    .clk         (clk),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (f_ce),
    .f_load      (f_load),
    .f_we        (f_we),
    .f_addr      (f_addr),
    .f_wdata     (f_wdata[31:0]),
    .b_ce        (b_ce),
    .b_we        (b_we),
    .b_addr      (b_addr),
    .b_wdata     ({32{b_wbit}}),
    .rdata       (rdata_band)
  );

  mar_bist_collar #(
    .WIDTH (32)
  ) u_collar_band_hist (
    .clk        (collar_clk),
    .rst        (rst),
    .start      (collar_start),
    .cmp_en     (cmp_en),
    .cmp_addr   (cmp_addr),
    .cmp_expect (cmp_expect),
    .rdata      (rdata_band),
    .fail       (fail[0]),
    .fail_addr  (fail_addr[7:0])
  );

  `define WIDE_MACRO(NAME, INDEX) \
    mar_sram_256x128 NAME ( \
      .clk (clk), .scan_enable (scan_enable), .bist_sel (bist_sel), \
      .f_ce (f_ce), .f_load (f_load), .f_we (f_we), .f_addr (f_addr), .f_wdata (f_wdata), \
      .b_ce (b_ce), .b_we (b_we), .b_addr (b_addr), .b_wdata ({128{b_wbit}}), \
      .rdata (rdata_wide[INDEX])); \
    mar_bist_collar #(.WIDTH (128)) u_collar_``NAME ( \
      .clk (collar_clk), .rst (rst), .start (collar_start), .cmp_en (cmp_en), \
      .cmp_addr (cmp_addr), .cmp_expect (cmp_expect), .rdata (rdata_wide[INDEX]), \
      .fail (fail[INDEX]), .fail_addr (fail_addr[8*INDEX +: 8]));

  `WIDE_MACRO(u_guide0, 1)
  `WIDE_MACRO(u_guide1, 2)
  `WIDE_MACRO(u_guide2, 3)
  `WIDE_MACRO(u_coef0, 4)
  `WIDE_MACRO(u_coef1, 5)
  `WIDE_MACRO(u_coef2, 6)
  `WIDE_MACRO(u_coef3, 7)

  // checks
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, what);
    end
  endtask

  // March C- as the test protocol gives it: M0 up w0; M1 up r0, w1; M2 up r1, w0;
  // M3 down r0, w1; M4 down r1, w0; M5 up r0. Each entry is {write, value, address};
  // for a read the value is the background that the read expects.
  logic [9:0] march [MARCH_OPS];

  initial begin
    int n;
    n = 0;
    for (int a = 0; a < 256; a++) march[n++] = {1'b1, 1'b0, 8'(a)};
    for (int a = 0; a < 256; a++) begin march[n++] = {1'b0, 1'b0, 8'(a)}; march[n++] = {1'b1, 1'b1, 8'(a)}; end
    for (int a = 0; a < 256; a++) begin march[n++] = {1'b0, 1'b1, 8'(a)}; march[n++] = {1'b1, 1'b0, 8'(a)}; end
    for (int a = 255; a >= 0; a--) begin march[n++] = {1'b0, 1'b0, 8'(a)}; march[n++] = {1'b1, 1'b1, 8'(a)}; end
    for (int a = 255; a >= 0; a--) begin march[n++] = {1'b0, 1'b1, 8'(a)}; march[n++] = {1'b1, 1'b0, 8'(a)}; end
    for (int a = 0; a < 256; a++) march[n++] = {1'b0, 1'b0, 8'(a)};
  end

  // Operation monitor: every cycle with b_ce high is the next operation of the march,
  // with no gap from the first to the last, and every read reaches the collars as a
  // compare three edges after its request (two edges of wrapper latency and the
  // compare edge), with its address and background. Off while the bench aborts a run.
  bit monitor_on = 1'b0;
  int op_count = 0;
  int compare_count = 0;
  int cycle = 0;
  int march_errors = 0;
  logic bist_sel_before = 1'b0;
  int read_due [$];
  logic [8:0] read_data [$];

  task automatic march_error(input string what);
    march_errors++;
    if (march_errors <= 5) begin
      check(1'b0, what);
    end else begin
      errors++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (bist_sel && !bist_sel_before) begin
      op_count = 0;
      compare_count = 0;
      read_due.delete();
      read_data.delete();
    end
    bist_sel_before = bist_sel;
    if (!monitor_on) begin
      read_due.delete();
      read_data.delete();
    end else begin
      if (b_ce === 1'b1) begin
        if (!bist_sel) begin
          march_error("b_ce without bist_sel");
        end else if (op_count >= MARCH_OPS) begin
          march_error($sformatf("operation %0d beyond the march", op_count));
        end else if ({b_we, b_we ? b_wbit : 1'b0, b_addr} !== {march[op_count][9], march[op_count][9] & march[op_count][8], march[op_count][7:0]}) begin
          march_error($sformatf("operation %0d: we %b, data %b, address %0d; expected we %b, data %b, address %0d",
                                op_count, b_we, b_wbit, b_addr, march[op_count][9], march[op_count][8], march[op_count][7:0]));
        end else if (!b_we) begin
          read_due.push_back(cycle + 3);
          read_data.push_back(march[op_count][8:0]);
        end
        op_count++;
      end else if (b_ce !== 1'b0) begin
        march_error($sformatf("b_ce is %b", b_ce));
      end else if (bist_sel && op_count > 0 && op_count < MARCH_OPS) begin
        march_error($sformatf("gap in the march after operation %0d", op_count));
      end
      if (cmp_en === 1'b1) begin
        if (read_due.size() == 0) begin
          march_error("compare without a read");
        end else begin
          if (read_due[0] != cycle || {cmp_expect, cmp_addr} !== read_data[0]) begin
            march_error($sformatf("compare %0d: cycle %0d, expect %b, address %0d; read due in cycle %0d, expect %b, address %0d",
                                  compare_count, cycle, cmp_expect, cmp_addr, read_due[0], read_data[0][8], read_data[0][7:0]));
          end
          void'(read_due.pop_front());
          void'(read_data.pop_front());
        end
        // the word that each collar compares: known, the background, and bit 0 at 1
        // only in the faulty macro at its fault address
        for (int k = 0; k < MACROS; k++) begin
          logic [127:0] word;
          logic [127:0] expected;
          int bits;
          bits = k == 0 ? 32 : 128;
          word = k == 0 ? {96'd0, rdata_band} : rdata_wide[k];
          expected = {128{cmp_expect}} >> (128 - bits);
          if (k == expect_macro && cmp_addr == 8'(fault_addr)) begin
            expected[0] = 1'b1;
          end
          if (word !== expected) begin
            march_error($sformatf("compare %0d: %s word %h at address %0d, expected %h",
                                  compare_count, names[k], word, cmp_addr, expected));
          end
        end
        compare_count++;
      end else if (read_due.size() > 0 && read_due[0] <= cycle) begin
        march_error($sformatf("no compare in cycle %0d for a read", cycle));
        void'(read_due.pop_front());
        void'(read_data.pop_front());
      end
    end
  end

  // results of a finished run: only the expected macro fails, at its first failing
  // address; a macro that passed reads address 0
  task automatic check_results(input int expect_macro, input int fault_addr, input string when);
    for (int k = 0; k < MACROS; k++) begin
      if (k == expect_macro) begin
        check(fail[k] === 1'b1, $sformatf("%s: %s did not fail", when, names[k]));
        check(fail_addr[8*k +: 8] === 8'(fault_addr),
              $sformatf("%s: first failing address %0d of %s, expected %0d", when, fail_addr[8*k +: 8], names[k], fault_addr));
      end else begin
        check(fail[k] === 1'b0, $sformatf("%s: %s failed", when, names[k]));
        check(fail_addr[8*k +: 8] === 8'd0, $sformatf("%s: %s passed with address %0d", when, names[k], fail_addr[8*k +: 8]));
      end
    end
  endtask

  task automatic isp_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits for done and gives the clk_isp cycles from the start (bist_active rising).
  task automatic wait_done(output int cycles);
    cycles = 0;
    while (!bist_active && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    check(bist_active, "run did not start");
    cycles = 0;
    while (!done && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // One request on the functional port, presented for one cycle after an edge.
  task automatic functional_access(input bit write, input logic [7:0] addr, input logic [127:0] wdata);
    @(posedge clk);
    #1;
    f_ce = 1'b1;
    f_load = 1'b1;
    f_we = write;
    f_addr = addr;
    f_wdata = wdata;
    @(posedge clk);
    #1;
    f_ce = 1'b0;
    f_load = 1'b0;
    f_we = 1'b0;
  endtask

  // A load without a request (f_load high, f_ce low), as mar_top gives in every access
  // phase: harmless.
  task automatic load_only(input logic [7:0] addr, input logic [127:0] wdata);
    @(posedge clk);
    #1;
    f_load = 1'b1;
    f_we = 1'b1;
    f_addr = addr;
    f_wdata = wdata;
    @(posedge clk);
    #1;
    f_load = 1'b0;
    f_we = 1'b0;
  endtask

  task automatic set_run(input bit value);
    @(negedge tck);
    run_bit = value;
  endtask

  int cycles;
  int active_cycles;

  // Memory start: unknown (the models' X), or with +mem_start=random or +mem_start=ones
  // every word random from the seed or all ones, as the BIST check on the netlist starts
  // (test protocol, Checks).
  string mem_start;

  `define FILL_MACRO(NAME, BITS) \
    for (int a = 0; a < 256; a++) begin \
      NAME.u_macro.mem[a] = mem_start == "ones" ? {BITS{1'b1}} \
                            : BITS'({$urandom, $urandom, $urandom, $urandom}); \
    end

  initial begin
    if ($value$plusargs("mem_start=%s", mem_start)) begin
      check(mem_start == "random" || mem_start == "ones", {"+mem_start=", mem_start, " is neither random nor ones"});
      `FILL_MACRO(u_band_hist, 32)
      `FILL_MACRO(u_guide0, 128)
      `FILL_MACRO(u_guide1, 128)
      `FILL_MACRO(u_guide2, 128)
      `FILL_MACRO(u_coef0, 128)
      `FILL_MACRO(u_coef1, 128)
      `FILL_MACRO(u_coef2, 128)
      `FILL_MACRO(u_coef3, 128)
      $display("memory start: %s, u_guide0 word 0 %h", mem_start, u_guide0.u_macro.mem[0]);
    end
  end

  // With +mar_fault_macro=NAME and +mar_fault_addr=N, only that macro may fail, with
  // N as its first failing address.
  initial begin
    expect_macro = -1;
    fault_addr = -1;
    if ($value$plusargs("mar_fault_macro=%s", fault_macro)) begin
      void'($value$plusargs("mar_fault_addr=%d", fault_addr));
      foreach (names[k]) begin
        if (names[k] == fault_macro) begin
          expect_macro = k;
        end
      end
      if (expect_macro < 0) begin
        $display("ERROR: +mar_fault_macro=%s names no macro of this bench", fault_macro);
        $display("tb_mar_bist: FAIL");
        $fatal(1);
      end
    end

    // reset with the run bit high: no run may start
    run_bit = 1'b1;
    isp_cycles(3);
    repeat (2) @(posedge tck);
    isp_cycles(10);
    rst_n = 1'b1;
    isp_cycles(100);
    check(!bist_active && !done, "a reset with the run bit high started a run");

    // full run
    monitor_on = 1'b1;
    set_run(1'b0);
    repeat (3) @(posedge tck);
    set_run(1'b1);
    wait_done(cycles);
    active_cycles = cycles;
    check(done, "run did not finish");
    check(active_cycles >= MARCH_OPS && active_cycles <= RUN_CYCLES_MAX,
          $sformatf("run of %0d cycles, expected %0d to %0d", active_cycles, MARCH_OPS, RUN_CYCLES_MAX));
    check(!bist_active, "bist_active still high after done");
    check(op_count == MARCH_OPS && compare_count == 1280,
          $sformatf("run made %0d operations and %0d compares, expected %0d and 1280", op_count, compare_count, MARCH_OPS));
    $display("BIST run: %0d clk_isp cycles from start to done, %0d operations, %0d compares",
             active_cycles, op_count, compare_count);
    check_results(expect_macro, fault_addr, "first run");
    if (expect_macro >= 0) begin
      $display("fault in %s at %0d: fail bits %b, first failing address %0d", fault_macro,
               fault_addr, fail, fail_addr[8*expect_macro +: 8]);
    end

    // results hold while the run bit stays high, and done falls with it
    isp_cycles(200);
    check(done, "done fell while the run bit was high");
    set_run(1'b0);
    repeat (2) @(posedge tck);
    check(!done, "done still high after the run bit fell");
    check_results(expect_macro, fault_addr, "after the run bit fell");

    // abort in the middle
    set_run(1'b1);
    wait (bist_active);
    isp_cycles(1000);
    monitor_on = 1'b0;
    set_run(1'b0);
    repeat (2) @(posedge tck);
    check(!bist_active, "abort did not stop the run");
    check(!done, "done after an abort");
    isp_cycles(5);
    check(b_ce === 1'b0 && bist_sel === 1'b0, "memory requests after an abort");

    // functional port after the run: a read's word arrives two edges after the request
    // and holds through idle edges and writes; scan_enable keeps the macro idle
    functional_access(1'b1, 8'd10, 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
    functional_access(1'b1, 8'd11, ~128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
    functional_access(1'b0, 8'd10, '0);
    @(posedge clk);
    #1;
    check(rdata_wide[4] != 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978, "read data one edge after the request");
    @(posedge clk);
    #1;
    check(rdata_wide[4] === 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978, "read data not there two edges after the request");
    check(rdata_band === 32'h4B5A_6978, "256x32 read data not there two edges after the request");
    for (int k = 0; k < 20; k++) begin
      if (k == 5) begin
        functional_access(1'b1, 8'd12, 128'd5);
      end else begin
        @(posedge clk);
        #1;
      end
      check(rdata_wide[4] === 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978 && rdata_band === 32'h4B5A_6978,
            $sformatf("read data did not hold (cycle %0d)", k));
    end
    scan_enable = 1'b1;
    functional_access(1'b1, 8'd10, 128'd0);
    isp_cycles(2);
    #1;
    scan_enable = 1'b0;
    functional_access(1'b0, 8'd10, '0);
    isp_cycles(2);
    #1;
    check(rdata_wide[4] === 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978, "write went through with scan_enable high");
    functional_access(1'b0, 8'd11, '0);
    isp_cycles(2);
    #1;
    check(rdata_wide[7] === ~128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978, "second word read back wrong");
    // loads without a request change neither the read data nor the memory
    load_only(8'd10, 128'hDEAD_BEEF);
    load_only(8'd11, 128'hDEAD_BEEF);
    isp_cycles(3);
    #1;
    check(rdata_wide[7] === ~128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978, "read data changed by a load without a request");
    functional_access(1'b0, 8'd10, '0);
    isp_cycles(2);
    #1;
    check(rdata_wide[4] === 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978 && rdata_band === 32'h4B5A_6978,
          "a load without a request wrote the memory");

    // a clk_isp reset after a finished run clears the results and starts nothing
    monitor_on = 1'b1;
    set_run(1'b1);
    wait_done(cycles);
    check(done, "second run did not finish");
    check(cycles == active_cycles, $sformatf("second run took %0d cycles, first %0d", cycles, active_cycles));
    check(op_count == MARCH_OPS && compare_count == 1280, "second run did not make the whole march");
    check_results(expect_macro, fault_addr, "second run");
    rst_n = 1'b0;
    isp_cycles(10);
    rst_n = 1'b1;
    isp_cycles(300);
    check(!bist_active && !done && fail === '0 && fail_addr === '0, "a clk_isp reset after a finished run left a run or results");

    if (errors == 0) begin
      $display("tb_mar_bist: PASS");
      $finish;
    end else begin
      $display("tb_mar_bist: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  // timeout
  initial begin
    #200ms;
    $display("ERROR: time-out");
    $display("tb_mar_bist: FAIL");
    $fatal(1);
  end

endmodule
