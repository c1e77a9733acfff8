// Two register stages of the statistics pass-through; block holds the valid low
module mar_stats_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         block,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] data_q;
  logic         valid_q;

  always_ff @(posedge clk) begin
    data_q   <= in_data;
    out_data <= data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_q   <= in_valid;
      out_valid <= valid_q & ~block;
    end
  end

endmodule
