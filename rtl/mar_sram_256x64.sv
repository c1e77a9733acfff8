// fakeram_256x64 with BIST mux, input registers and a clock-gated read register.
// A request registered at one edge reaches the macro at the next, and a read's word
// is loaded into the read register one edge later, which then holds it until the next
// read. The address and write-data registers load only at the edge that registers a
// request. The read register must not load after an idle edge, because the macro
// drives X on rd_out after an edge with ce_in low.
module mar_sram_256x64 (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         bist_sel,
  input  logic         f_ce,
  input  logic         f_load,
  input  logic         f_we,
  input  logic [7:0]   f_addr,
  input  logic [63:0]  f_wdata,
  input  logic         b_ce,
  input  logic         b_we,
  input  logic [7:0]   b_addr,
  input  logic [63:0]  b_wdata,
  output logic [63:0]  rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [63:0]  wdata_q;
  logic         macro_ce;
  logic [63:0]  macro_rdata;
  logic         load;
  logic         load_clk;
  logic         read_done;
  logic         read_clk;

  // enables
  // These load at every edge, because they must fall again after the access.
  always_ff @(posedge clk) begin
    ce_q <= bist_sel ? b_ce : f_ce;
    we_q <= bist_sel ? b_we : f_we;
  end

  // address and write data
  // The gate opens in every access phase (f_load) rather than on the request itself,
  // which comes too late from the address compares. A load in a phase without a
  // request is harmless, since ce_q is low at the next edge.
  assign load = bist_sel ? b_ce : f_load;

  mar_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (load),
    .test_se (scan_enable),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    addr_q  <= bist_sel ? b_addr  : f_addr;
    wdata_q <= bist_sel ? b_wdata : f_wdata;
  end

  // The enable is gated after its register, which shifts scan data.
  assign macro_ce = ce_q & ~scan_enable;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // read register
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~we_q;
  end

  mar_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .test_se (scan_enable),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
