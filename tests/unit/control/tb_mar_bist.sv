// BIST of all eight macros through their wrappers and collars
`timescale 1ps/1ps

module tb_mar_bist;

  localparam int MACROS = 8;
  localparam int CYCLE_LIMIT = 20000;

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
  logic [MACROS-1:0] fail;
  logic [8*MACROS-1:0] fail_addr;

  // functional port, shared by every wrapper
  logic         f_ce = 1'b0;
  logic         f_we = 1'b0;
  logic [7:0]   f_addr = 8'd0;
  logic [127:0] f_wdata = 128'd0;
  logic         scan_enable = 1'b0;

  int errors = 0;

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

  // macros in the order of BIST_STATUS: u_band_hist, u_guide0..2, u_coef0..3
  mar_sram_256x32 u_band_hist (
    .clk         (clk),
    .scan_enable (scan_enable),
    .bist_sel    (bist_sel),
    .f_ce        (f_ce),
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
    .clk        (clk),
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
      .f_ce (f_ce), .f_we (f_we), .f_addr (f_addr), .f_wdata (f_wdata), \
      .b_ce (b_ce), .b_we (b_we), .b_addr (b_addr), .b_wdata ({128{b_wbit}}), \
      .rdata (rdata_wide[INDEX])); \
    mar_bist_collar #(.WIDTH (128)) u_collar_``NAME ( \
      .clk (clk), .rst (rst), .start (collar_start), .cmp_en (cmp_en), \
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
    f_we = write;
    f_addr = addr;
    f_wdata = wdata;
    @(posedge clk);
    #1;
    f_ce = 1'b0;
    f_we = 1'b0;
  endtask

  task automatic set_run(input bit value);
    @(negedge tck);
    run_bit = value;
  endtask

  string fault_macro;
  int fault_addr;
  int expect_macro;
  int cycles;
  int active_cycles;
  string names [MACROS] = '{"u_band_hist", "u_guide0", "u_guide1", "u_guide2",
                            "u_coef0", "u_coef1", "u_coef2", "u_coef3"};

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
    set_run(1'b0);
    repeat (3) @(posedge tck);
    set_run(1'b1);
    wait_done(cycles);
    active_cycles = cycles;
    check(done, "run did not finish");
    check(active_cycles < CYCLE_LIMIT, "run too long");
    check(!bist_active, "bist_active still high after done");
    $display("BIST run: %0d clk_isp cycles from start to done", active_cycles);
    if (expect_macro < 0) begin
      check(fail == '0, $sformatf("fail bits %b on fault-free macros", fail));
    end else begin
      check(fail == MACROS'(1) << expect_macro,
            $sformatf("fail bits %b, expected only %s", fail, fault_macro));
      check(fail_addr[8*expect_macro +: 8] == 8'(fault_addr),
            $sformatf("first failing address %0d, expected %0d",
                      fail_addr[8*expect_macro +: 8], fault_addr));
      $display("fault in %s at %0d: fail bits %b, first failing address %0d", fault_macro,
               fault_addr, fail, fail_addr[8*expect_macro +: 8]);
    end

    // results hold while the run bit stays high, and done falls with it
    isp_cycles(200);
    check(done, "done fell while the run bit was high");
    set_run(1'b0);
    repeat (2) @(posedge tck);
    check(!done, "done still high after the run bit fell");
    check(expect_macro < 0 ? fail == '0 : fail[expect_macro], "results changed after the run bit fell");

    // abort in the middle
    set_run(1'b1);
    wait (bist_active);
    isp_cycles(1000);
    set_run(1'b0);
    repeat (2) @(posedge tck);
    check(!bist_active, "abort did not stop the run");
    check(!done, "done after an abort");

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

    // a clk_isp reset after a finished run clears the results and starts nothing
    set_run(1'b1);
    wait_done(cycles);
    check(done, "second run did not finish");
    check(cycles == active_cycles, $sformatf("second run took %0d cycles, first %0d", cycles, active_cycles));
    rst_n = 1'b0;
    isp_cycles(10);
    rst_n = 1'b1;
    isp_cycles(300);
    check(!bist_active && !done && fail == '0, "a clk_isp reset after a finished run left a run or results");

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
