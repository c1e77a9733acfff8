// BIST comparator of one macro: fail bit and first failing address
module mar_bist_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             cmp_en,
  input  logic [7:0]       cmp_addr,
  input  logic             cmp_expect,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail,
  output logic [7:0]       fail_addr
);

  logic mismatch;

  assign mismatch = cmp_en & (rdata != {WIDTH{cmp_expect}});

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail      <= 1'b0;
      fail_addr <= 8'd0;
    end else if (mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= cmp_addr;
    end
  end

endmodule
