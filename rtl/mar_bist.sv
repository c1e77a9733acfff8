// March C- sequencer for all eight macros, one operation a cycle:
// up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
// A rising edge of the synchronized run request starts a run and a falling one aborts
// it. Every read is passed to the collars three cycles after its request, when the
// wrappers' read registers hold the word, and done rises once the last compare is made.
module mar_bist (
  input  logic       clk,
  input  logic       rst,
  input  logic       run_request,
  output logic       bist_active,
  output logic       done,
  output logic       bist_sel,
  output logic       b_ce,
  output logic       b_we,
  output logic [7:0] b_addr,
  output logic       b_wbit,
  output logic       collar_start,
  output logic       cmp_en,
  output logic [7:0] cmp_addr,
  output logic       cmp_expect
);

  logic       run_sync;
  logic       run_prev;
  logic       start;
  logic       abort;
  logic       marching;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       single_op;
  logic       down;
  logic       next_down;
  logic       last_address;
  logic       op_write;
  logic       op_value;
  logic       drained;
  logic       read_stage1;
  logic       read_stage2;
  logic [7:0] addr_stage1;
  logic [7:0] addr_stage2;
  logic       expect_stage1;
  logic       expect_stage2;

  // run request
  mar_sync u_run_sync (
    .clk (clk),
    .d   (run_request),
    .q   (run_sync)
  );

  // Loaded during reset too, so that no reset is taken for a rising edge.
  always_ff @(posedge clk) begin
    run_prev <= run_sync;
  end

  assign start = run_sync & ~run_prev;
  assign abort = ~run_sync & bist_sel;

  // element decode
  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign next_down    = (element == 3'd2) | (element == 3'd3);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign op_write     = (element == 3'd0) | second_op;
  assign op_value     = ((element == 3'd2) | (element == 3'd4)) ^ second_op;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      marching  <= 1'b0;
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (start) begin
      marching  <= 1'b1;
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (abort) begin
      marching <= 1'b0;
    end else if (marching) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          marching <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_down ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // memory request
  always_ff @(posedge clk) begin
    if (rst) begin
      b_ce <= 1'b0;
    end else begin
      b_ce <= marching & ~start & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    b_we   <= op_write;
    b_addr <= address;
    b_wbit <= op_value;
  end

  // compare pipeline, matched to the wrappers' two edges of read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      cmp_en      <= 1'b0;
    end else begin
      read_stage1 <= b_ce & ~b_we;
      read_stage2 <= read_stage1;
      cmp_en      <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    addr_stage1   <= b_addr;
    addr_stage2   <= addr_stage1;
    cmp_addr      <= addr_stage2;
    expect_stage1 <= b_wbit;
    expect_stage2 <= expect_stage1;
    cmp_expect    <= expect_stage2;
  end

  // run state
  // bist_sel is the run's own state register: it selects the BIST requests in every
  // wrapper from the start until the last compare, and the datapath stops meanwhile.
  assign drained = ~marching & ~b_ce & ~read_stage1 & ~read_stage2 & ~cmp_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel     <= 1'b0;
      done         <= 1'b0;
      collar_start <= 1'b0;
    end else begin
      collar_start <= start;
      if (start) begin
        bist_sel <= 1'b1;
        done     <= 1'b0;
      end else if (abort) begin
        bist_sel <= 1'b0;
      end else if (bist_sel && drained) begin
        bist_sel <= 1'b0;
        done     <= 1'b1;
      end else if (!run_sync) begin
        done <= 1'b0;
      end
    end
  end

  assign bist_active = bist_sel;

endmodule
